# ============================================================================
# route.tcl
# Global route, repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 4_3_cts_repair $layout_mode $timing_corners
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock layers
# ----------------------------------------------------------------------------

# The routing layers of clocks alone leave most clock wire on M2 to M4, so
# every net of the trees is held to M5 to M7 by name. Only the ways into
# the register pins go lower.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
run_hook clock_layers
puts "route: [llength $clock_nets] clock nets held to [join $clock_layers -]"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -verbose -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin_global -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 5_1_global_route

# Detailed routing starts only from a route that nearly meets setup.
if {[worst_slack -max] < -$route_slack_floor} {
    error "route: setup misses by [format %.1f [expr {-[worst_slack -max]}]] ps on global routes, so detailed routing is not started"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/5_2_antenna.rpt
run_hook check_wiring

save_stage 5_2_route
