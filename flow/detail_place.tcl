# ============================================================================
# detail_place.tcl
# Legal placement and its checks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 3_2_scan_stitch
check_endpoints $layout_mode

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
save_stage 3_3_detail_place
