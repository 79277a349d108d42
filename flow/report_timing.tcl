# ============================================================================
# report_timing.tcl
# Timing of one mode on a saved stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set mode  $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)

# The final layout is timed with its tree and parasitics at both corners,
# earlier ones with ideal clocks on placement estimates.
set spef_file $build_dir/${stage}_[lindex $timing_corners 0].spef
set routed [expr {[file exists $spef_file] || [string match 5_* $stage]}]
if {$routed} {
    set ::clock_tree_built 1
    load_stage $stage $mode $timing_corners
    set_propagated_clock [all_clocks]
    if {[file exists $spef_file]} {
        foreach corner $timing_corners {
            read_spef -corner $corner $build_dir/${stage}_$corner.spef
        }
    } else {
        extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
    }
} elseif {[string match 4_* $stage]} {
    set ::clock_tree_built 1
    load_stage $stage $mode $timing_corners
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    load_stage $stage $mode
    estimate_parasitics -placement
}
check_endpoints $mode

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "timing %s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $mode $wns $tns $hold]
if {$routed || [string match 4_* $stage]} {
    foreach corner $timing_corners {
        puts [format "timing %s %s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $mode $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner]]
    }
    report_clock_latency -digits 1
}

report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion is read from a global route of the placed design, which is
# not saved. The clock and scan enable nets have no tree yet and are left out.
if {$mode eq $layout_mode && !$routed} {
    global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
        -congestion_report_file $build_dir/reports/congestion.rpt
}
