# ============================================================================
# views.tcl
# Abstract, netlist, timing models and constraints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set views_dir $build_dir/views
set work_dir  $build_dir/views_work
file mkdir $views_dir $work_dir

# Lines of a LEF abstract: those up to OBS, the obstructions by layer in the
# order written, and those from the end of OBS on
proc obstruction_lines {lef} {
    set channel [open $lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set start [lsearch -exact [lmap line $lines {string trim $line}] OBS]
    if {$start < 0} { error "$lef has no OBS section" }
    set layers {}
    for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        set words [string trim $line]
        if {$words eq "END"} {
            return [list [lrange $lines 0 $start] $layers [lrange $lines $index end]]
        }
        if {[regexp {^LAYER (\S+) ;$} $words -> layer]} continue
        dict lappend layers $layer $line
    }
    error "$lef ends inside its OBS section"
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$::env(VIEW_KIND) eq "abstract"} {
    read_libraries
    read_db $build_dir/6_final.odb
    write_verilog -remove_cells $fill_cells $views_dir/$design_name.v

    # The signal layers are closed over the whole block. The supply layers
    # are closed only at the block's own straps, taken from a detailed
    # abstract, so that the top can take its grid and wires across the
    # block between them.
    write_abstract_lef -bloat_occupied_layers $work_dir/abstract_closed.lef
    write_abstract_lef $work_dir/abstract_detailed.lef
    lassign [obstruction_lines $work_dir/abstract_closed.lef] head closed tail
    lassign [obstruction_lines $work_dir/abstract_detailed.lef] -> detailed

    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {[$die dx] / double($units)}]
    set height [expr {[$die dy] / double($units)}]
    foreach layer $supply_layers {
        set rects [dict get $closed $layer]
        if {[llength $rects] != 1 || ![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [lindex $rects 0] -> x0 y0 x1 y1]
            || $x0 != 0 || $y0 != 0 || abs($x1 - $width) > 0.001 || abs($y1 - $height) > 0.001} {
            error "abstract: $layer is not one full-area obstruction"
        }
        if {![dict exists $detailed $layer]} {
            error "abstract: the detailed abstract has no $layer shapes"
        }
        dict set closed $layer [dict get $detailed $layer]
        puts "abstract: $layer obstructed at [llength [dict get $detailed $layer]] shapes"
    }

    set channel [open $views_dir/$design_name.lef w]
    puts $channel [join $head "\n"]
    dict for {layer rects} $closed {
        puts $channel "    LAYER $layer ;"
        puts $channel [join $rects "\n"]
    }
    puts -nonewline $channel [join $tail "\n"]
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one mode at one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output and hides
# hold misses at the top.
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/6_final.odb

# The partner's driver is left out of the model, which would otherwise
# count its delay into every input arc. The constraints are copied without
# set_driving_cell for that, outside the views, since the copies still
# source the budget helper of the sign-off installation.
set sdc_dir $work_dir/sdc_${mode}_$corner
file mkdir $sdc_dir
foreach source [glob $project_dir/constraints/*.sdc $project_dir/constraints/*/*.sdc] {
    set copy $sdc_dir/[string range $source [string length $project_dir/constraints/] end]
    file mkdir [file dirname $copy]
    set text [read [set channel [open $source]]]
    close $channel
    set channel [open $copy w]
    puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
    close $channel
}

set ::clock_tree_built 1
read_sdc $sdc_dir/[string range $constraint_dir [string length constraints] end]/$mode.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
read_spef $build_dir/6_final_$corner.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name \
    $views_dir/${design_name}_${mode}_$corner.lib
# The constraints go out without the drivers too, since the top's own
# cells drive the ports. write_sdc resolves the budgets to numbers.
if {$corner eq [lindex $timing_corners 0]} {
    write_sdc $views_dir/${design_name}_$mode.sdc
}

# ----------------------------------------------------------------------------
# Ports whose paths reach the macros
# ----------------------------------------------------------------------------

# The macro has a typical view only, so a port figure whose path starts or
# ends at a macro data pin is an estimate. Clock pins are left out, since
# the tree only loads them.
set inputs {}
set outputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *]] {
    if {[regsub {\[\d+\]$} [get_property $pin name] {}] in $macro_clock_pins} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
}
set starts [get_fanin -to $inputs -startpoints_only]
set ends [get_fanout -from $outputs -endpoints_only]
if {![llength $starts] || ![llength $ends]} {
    error "macro paths: [llength $inputs] data inputs with [llength $starts] startpoints,\
        [llength $outputs] data outputs with [llength $ends] endpoints"
}
set macro_ports {}
foreach pin $starts {
    if {[get_property $pin is_port]} { lappend macro_ports "input [get_full_name $pin]" }
}
foreach pin $ends {
    if {[get_property $pin is_port]} { lappend macro_ports "output [get_full_name $pin]" }
}
set channel [open $build_dir/reports/views_macro_ports_${mode}_$corner.txt w]
puts $channel "macro_ports [llength $macro_ports]"
puts $channel [join [lsort -dictionary $macro_ports] "\n"]
close $channel
puts "macro paths: [llength $starts] startpoints and [llength $ends] endpoints, [llength $macro_ports] of them ports"
