# ============================================================================
# eco1_patch.tcl
# Functional patch of ECO 1 on the released layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)

# The released database lies in another folder
set ::clock_tree_built 1
set build_dir [file dirname $start]
load_stage [file rootname [file tail $start]] $layout_mode $timing_corners
set build_dir $::env(BUILD_DIR)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

remove_fillers
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}
global_route -start_incremental
source $patch

# Only the new cells move: every released cell is locked while they are
# placed, repaired and legalized, and placed again afterwards.
set locked {}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $released [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# The released cells that the patch kept, for the repair stages
set channel [open $build_dir/5_5_eco1_released.txt w]
puts $channel [join [lsort $locked] "\n"]
close $channel

# Locked tie cells would keep their places but lose their loads to new ties,
# which the released netlist does not have, so repair leaves them alone.
set held_ties {}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_ties $inst
    }
}

global_placement -incremental -density $eco_density
detailed_placement

# Clock leaves of the new flops. Each takes the leaf of the nearest released
# flop of its clock whose leaf has fewer than eco_leaf_limit new flops, so
# that no leaf's slew grows by much; the patch's own choice, by estimated
# places, had put up to 16 on one leaf.
set sinks {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend sinks [list $x $y [[$clock_pin getNet] getName]]
}
set new_flops 0
set leaf_count {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set clock [[$clock_pin getNet] getName]
    if {![regexp {_([a-z]+_clk)$} $clock -> domain]} {
        error "eco: [$inst getName] is on $clock, which is no clock leaf"
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach sink $sinks {
        lassign $sink sx sy net
        if {![string match clknet_leaf_*_$domain $net]} continue
        if {[dict exists $leaf_count $net] && [dict get $leaf_count $net] >= $eco_leaf_limit} continue
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "eco: no clock leaf of $domain left for [$inst getName]" }
    set net [lindex $best 1]
    dict incr leaf_count $net
    if {$net ne $clock} {
        $clock_pin disconnect
        $clock_pin connect [$block findNet $net]
        lappend eco_touched $clock $net
    }
    incr new_flops
}
puts "eco: $new_flops new flops on [dict size $leaf_count] clock leaves"

# Repair on placement estimates before routing
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin_global -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

foreach inst $held_ties {
    $inst setDoNotTouch 0
}
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Nets of cells that repair added or resized are routed again too
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend eco_touched [$net getName] }
    }
}

# Wires of nets whose pins changed are routed again
set rewired 0
foreach name [lsort -unique $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: [llength [lsort -unique $eco_touched]] nets touched, $rewired of them had wires"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and check
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/5_5_eco1_patch_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/5_5_eco1_patch_antenna.rpt
run_hook check_wiring

set rules $kit/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_5_eco1_patch
