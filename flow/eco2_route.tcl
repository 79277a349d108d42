# ============================================================================
# eco2_route.tcl
# Routing of the changed nets alone, in a scratch session
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The session starts from the patched DEF. Every net that the patch left
# alone, clock nets included, becomes a special net that holds its released
# shapes, so the router takes them as fixed and lays the changed nets around
# them. The routed changed nets are then spliced into the patched DEF.
read_libraries slow
read_def $build_dir/5_5_eco2_patch.def
set block [ord::get_db_block]

set changed {}
set channel [open $build_dir/reports/nets_changed.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set changed $name 1
}
close $channel

# ----------------------------------------------------------------------------
# Unchanged nets held as special nets
# ----------------------------------------------------------------------------

set held 0
set boxes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2 route: $held unchanged nets held with $boxes shapes"

# Nets that the router would lay: the changed ones with two pins or more.
# Any other unwired net with two pins is an error, since it would be routed
# anew beside the patch.
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {![dict exists $changed [$net getName]]} {
        error "eco2 route: net [$net getName] is unwired and not in the patch"
    }
    lappend routed [$net getName]
}
puts "eco2 route: [llength $routed] changed nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -]
global_route -verbose -congestion_report_file $build_dir/reports/5_6_congestion.rpt
detailed_route -output_drc $build_dir/reports/5_6_route_drc.rpt -droute_end_iter $eco2_route_iterations -verbose 1
check_antennas -report_file $build_dir/reports/5_6_antenna.rpt

# Only the changed nets carry regular wiring, so the scratch DEF's NETS
# section holds exactly what the splice takes.
write_def $build_dir/5_6_eco2_scratch.def
