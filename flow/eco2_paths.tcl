# ============================================================================
# eco2_paths.tcl
# Slack through the REJ patch points, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set stage  $::env(PATHS_STAGE)

# One corner a session, as the sign-off command times them, so the fast
# corner's hold is not read with slow delays.
set ::clock_tree_built 1
load_stage $stage $mode $corner
set_propagated_clock [all_clocks]
read_spef $build_dir/${stage}_$corner.spef

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set side  [expr {$corner eq "slow" ? "max" : "min"}]

# Output pins of the gates whose inputs the patch moves, and of the spare
# gates that it uses
set channel [open $::env(PATHS_CELLS)]
set cells [split [string trim [read $channel]] "\n"]
close $channel

foreach cell $cells {
    set instance [get_cells -quiet $cell]
    if {$instance eq ""} {
        error "eco2 paths: no cell $cell"
    }
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        set slack [get_property $pin slack_$side]
        puts "path $mode $corner $check [get_full_name $pin] $slack"
    }
}
puts [format "worst %s %s %s %.1f" $mode $corner $check [worst_slack -$side]]
