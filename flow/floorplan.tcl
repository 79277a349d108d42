# ============================================================================
# floorplan.tcl
# Outline, macro columns, pins, taps and tracks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $design_name
read_constraints $layout_mode
check_endpoints $layout_mode
set_dont_use $dont_use

# The mux cells are SLVT for the insertion budget, so repair must neither
# resize nor swap them.
set_dont_touch [get_cells $kept_cells]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[ord::get_db] findMaster $tap_master]
set site_width  [expr {double([[$site getSite] getWidth]) / $dbu}]
set row_height  [expr {double([[$site getSite] getHeight]) / $dbu}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros [$inst getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macros [lsort -dictionary $macros]

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

# The macro columns must fit the fixed core.
set macro_master_obj [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {double([$macro_master_obj getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_obj getHeight]) / $dbu}]
set column_height [expr {[tcl::mathfunc::max {*}$column_sizes] * ($macro_height + $macro_gap_y) + $macro_gap_y}]
set column_width  [expr {[lindex $column_x end] + $macro_width + 2 * $pin_channel}]
if {$core_height < $column_height || $core_width < $column_width} {
    error "floorplan: the macro columns need $column_width x $column_height um, the core is $core_width x $core_height um"
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, aspect %.3f, synthesized utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_height / $core_width}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

source $kit/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------

# Macros are taken in index order and stacked from the north edge of each
# column, so the shorter columns leave the south edge to the clock mux and
# the ring node.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set next 0
foreach count $column_sizes x $column_x {
    set x [expr {$core_x0 + round($x / $site_width) * $site_width}]
    set y [expr {$core_y1 - $macro_gap_y}]
    for {set i 0} {$i < $count} {incr i} {
        set y [expr {$y - $macro_height}]
        set y_row [expr {$core_margin + floor(($y - $core_margin) / $row_height) * $row_height}]
        place_macro -macro_name [lindex $macros $next] -location [list $x $y_row] -orientation $macro_orient
        incr next
        set y [expr {$y_row - $macro_gap_y}]
    }
}
if {$next != [llength $macros]} {
    error "floorplan: [llength $macros] macros found, columns hold $next"
}

# Halos of the macros, written into the database so that later stages and
# the floorplan check can read them.
set halo [expr {round($macro_halo * $dbu)}]
foreach name $macros {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}
check_macros

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A variant that must drop into the place of a released layout takes each
# signal pin's layer, shape and place from that layout's DEF.
if {$pin_template ne ""} {
    set template $project_dir/$pin_template
    set tech [ord::get_db_tech]
    set channel [open $template]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "pins: $template has no PINS section"
    }
    set copied 0
    foreach {-> name layer x0 y0 x1 y1 x y orient} [regexp -all -inline \
            {\n    - (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;} $section] {
        if {$orient ne "N"} { error "pins: $name is placed $orient in $template" }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: $name of $template is no port of this design" }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr signal_ports
        if {![llength [$bterm getBPins]]} { error "pins: port [$bterm getName] has no pin in $template" }
    }
    if {$copied != $signal_ports} {
        error "pins: $copied pins copied from $template for $signal_ports ports"
    }
    puts "pins: $copied pins copied from $template"
} else {
    set sided {}
    foreach {side patterns} $pin_sides {
        set ports {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend ports [get_name $port]
            }
        }
        set region $side:*
        if {$side eq "bottom"} {
            lassign $south_pin_span first last
            set region [format "bottom:%.2f-%.2f" [expr {$first * $die_width}] [expr {$last * $die_width}]]
        }
        set_io_pin_constraint -pin_names $ports -region $region
        lappend sided {*}$ports
    }
    foreach port [get_ports *] {
        if {[get_name $port] ni $sided} {
            error "pins: port [get_name $port] belongs to no edge"
        }
    }
    # Where the settings give a pin pitch, each edge's pins are held to the
    # places that the pitch leaves on its layers' tracks before they are placed.
    set pitch_args {}
    if {$pin_pitch ne ""} {
        set tech [ord::get_db_tech]
        foreach {side patterns} $pin_sides {
            set count [llength [get_ports $patterns]]
            if {$side in {left right}} {
                set layers $pin_layers_horizontal
                set length [expr {$die_height - 4.0}]
            } else {
                set layers $pin_layers_vertical
                set length [expr {$die_width - 4.0}]
                if {$side eq "bottom"} {
                    set length [expr {([lindex $south_pin_span 1] - [lindex $south_pin_span 0]) * $die_width - 4.0}]
                }
            }
            set places 0
            set notes {}
            foreach name $layers {
                set grid [$block findTrackGrid [$tech findLayer $name]]
                set lines [expr {$side in {left right} ? [$grid getGridY] : [$grid getGridX]}]
                set track [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
                set steps [expr {$pin_pitch / $track}]
                if {abs($steps - round($steps)) > 1e-6} {
                    error "pins: pitch $pin_pitch um is no whole number of $name tracks ($track um)"
                }
                set layer_places [expr {int(floor($length / $pin_pitch))}]
                incr places $layer_places
                lappend notes [format "%s %d places (%d tracks of %.3f um)" $name $layer_places [expr {round($steps)}] $track]
            }
            puts [format "pins: %-6s %4d pins, %5d places at %.3f um: %s" $side $count $places $pin_pitch [join $notes ", "]]
            if {$count > $places} {
                error "pins: $count pins on the $side edge, but only $places places at $pin_pitch um"
            }
        }
        set pitch_args [list -min_distance $pin_pitch]
    }
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0 {*}$pitch_args
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 2_1_floorplan
