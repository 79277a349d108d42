# ============================================================================
# pdn.tcl
# Rails, macro straps and the upper mesh
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_scan_replace

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# M5 straps run over the macros too, where they cross the macro supply pins.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays of the upper stacks break the cut spacing rules of
# V6 and V8, so their cuts are set apart by hand.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

define_pdn_grid -macro -cells $macro_master -name macros -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which the grid check refuses.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn
