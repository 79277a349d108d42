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
