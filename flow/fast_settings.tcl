# ============================================================================
# fast_settings.tcl
# Layout settings of the 1.25 GHz grade by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set constraint_dir constraints/fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The grade drops into the place of release 1.1, so its pins are copied.
set pin_template   build/eco1/6_final.def

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Release 1.1 routes at 56.8%. About 370 um2 more cell area, hold buffers
# included, keeps the grade within the band of 3 points around 56%.
set utilization_stop 0.59
