# ============================================================================
# eco2_settings.tcl
# Settings of the REJ metal-only change, release 1.4
# ============================================================================

# Release 1.4 is release 1.3 rewired, so it keeps every setting of it.
source [file join [file dirname [info script]] spare_settings.tcl]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Rounds of the detailed router on the changed nets alone
set eco2_route_iterations 64
