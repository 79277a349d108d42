# ============================================================================
# path_table.tcl
# Setup endpoints near or over the limit, for the path classes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set mode  $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
set out   $::env(REPORT_OUT)

# Parasitics as the stage has them: extracted where routed, else estimated
set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
load_stage $stage $mode [expr {$::clock_tree_built ? $timing_corners : "slow"}]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set spef_file $build_dir/${stage}_[lindex $timing_corners 0].spef
if {[file exists $spef_file]} {
    foreach corner $timing_corners {
        read_spef -corner $corner $build_dir/${stage}_$corner.spef
    }
} elseif {[string match 5_1_* $stage]} {
    error "path table: the global routes of $stage are not saved, so its wires cannot be estimated again"
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# One line an endpoint within 50 ps of failing: slack, startpoint, endpoint,
# levels of logic
# Endpoints within 50 ps are listed unless a wider bound is asked for, as
# for the slack of every class.
set bound [expr {[info exists ::env(REPORT_SLACK_MAX)] ? $::env(REPORT_SLACK_MAX) : 50.0}]
set channel [open $out w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set levels [expr {[llength [get_property $path points]] / 2}]
    puts $channel [format "%.2f %s %s %d" $slack $start $end $levels]
    if {$slack < 0.0} { incr count }
}
close $channel
puts [format "path table %s %s: %d failing endpoints, wns %.1f ps" $mode $stage $count [worst_slack -max]]

# Loops on one register
foreach {name pattern} {
    "CRC error counter" u_port_regs.u_crc_error_count.count*
    "window base mask"  u_control.u_window.base_mask*
} {
    set cells [get_cells $pattern]
    set path [lindex [find_timing_paths -path_delay max -from $cells -to $cells] 0]
    if {$path eq ""} {
        error "path table: no path from $pattern to itself"
    }
    puts [format "path loop %s %s: %+.1f ps, %d levels, %s to %s" $mode $name [get_property $path slack] \
        [expr {[llength [get_property $path points]] / 2}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
