# ============================================================================
# report_timing.tcl
# Placed timing and congestion of one mode
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set mode  $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
load_stage $stage $mode
check_endpoints $mode

estimate_parasitics -placement
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "timing %s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $mode $wns $tns $hold]

report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion is read from a global route of the placed design, which is
# not saved. The clock and scan enable nets have no tree yet and are left out.
if {$mode eq $layout_mode} {
    global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
        -congestion_report_file $build_dir/reports/congestion.rpt
}
