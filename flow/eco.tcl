# ============================================================================
# eco.tcl
# Repair on extracted parasitics of the routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set mode   $::env(ECO_MODE)
set input  $::env(ECO_FROM)
set output $::env(ECO_TO)

set ::clock_tree_built 1
load_stage $input $mode $timing_corners
set_propagated_clock [all_clocks]

set rules $kit/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Extracted timing before repair
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# ----------------------------------------------------------------------------
# Repair, reroute and extract
# ----------------------------------------------------------------------------

# The functional mode runs first. Scan shift follows for the hold of the
# ring to port paths, which are crossings with no hold check in the
# functional modes but share scan_clk in shift.
run_hook routed_repair

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_placement -verbose
check_antennas -report_file $build_dir/reports/${output}_antenna.rpt
run_hook check_wiring
detailed_route -check_only -output_drc $build_dir/reports/${output}_drc.rpt
report_design_area

save_stage $output
