# ============================================================================
# cts_repair.tcl
# Timing repair against the built clock tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
load_stage 4_2_scan_order $layout_mode $timing_corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin_tree -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
save_stage 4_3_cts_repair
