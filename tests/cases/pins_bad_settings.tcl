# ============================================================================
# pins_bad_settings.tcl
# Derivative's settings with a pin pitch too wide
# ============================================================================

source [file join [file dirname [info script]] .. .. flow rtb64_settings.tcl]

# At 0.384 um the east edge has 2 x 369 places for its 862 pins.
set pin_pitch 0.384
