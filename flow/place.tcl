# ============================================================================
# place.tcl
# Port buffers, global placement and repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_pdn
check_endpoints $layout_mode

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# Inputs under case analysis in this mode get no buffer from buffer_ports,
# though they switch in scan shift, so they are buffered one by one.
foreach {port cell} [list scan_clk $clock_leaf_buffer scan_mode $port_buffer] {
    insert_buffer -buffer_cell $cell -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -verbose

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
save_stage 3_1_place
