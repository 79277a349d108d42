# ============================================================================
# eco1_repair.tcl
# Routed repair of ECO 1 with the released cells locked
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
set mode   $::env(ECO_MODE)
set input  $::env(ECO_FROM)
set output $::env(ECO_TO)

set ::clock_tree_built 1
load_stage $input $mode $timing_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules $kit/rcx_patterns.rules

extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# ----------------------------------------------------------------------------
# Repair with the released cells locked
# ----------------------------------------------------------------------------

# The released cells keep their places: only the patch's cells and the
# buffers that repair adds may move. The patch stage lists them.
set channel [open $build_dir/5_5_eco1_released.txt]
set released [split [string trim [read $channel]] "\n"]
close $channel
set locked {}
foreach name $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: released cell $name is gone"
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $name
    }
}
puts "eco: [llength $locked] released cells locked"

# Locked tie cells would keep their places but lose their loads to new ties,
# which the released netlist does not have, so repair leaves them alone.
set held_ties {}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_ties $inst
    }
}

run_hook routed_repair

foreach inst $held_ties {
    $inst setDoNotTouch 0
}

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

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
