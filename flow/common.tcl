# ============================================================================
# common.tcl
# Libraries, constraints and stage checkpoints
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A variant of the layout, such as a speed grade, overrides some settings.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file join $project_dir flow $::env(FLOW_VARIANT)_settings.tcl]
}

# Steps that need the router's own commands are kept apart, in hook files
# that the make include names.
proc run_hook {name} {
    set file [file join [expr {[info exists ::env(HOOK_DIR)] ? $::env(HOOK_DIR) : ""}] $name.tcl]
    if {![file exists $file]} {
        error "hook $name: no file $file (HOOK_DIR)"
    }
    uplevel #0 [list source $file]
}

# Stages up to placement time the slow corner alone. From the clock tree on,
# each corner gets both thresholds and the macro, whose one view serves both.
proc read_libraries {{corners slow}} {
    global tech_lef cell_lefs macro_lef lib_dir macro_lib corner_views
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef

    set several [expr {[llength $corners] > 1}]
    if {$several} { define_corners {*}$corners }
    foreach corner $corners {
        set view [dict get $corner_views $corner]
        set scope [expr {$several ? [list -corner $corner] : {}}]
        # LVT first, so that it sets the units (ps, fF)
        foreach vt {LVT SLVT} {
            foreach group {INVBUF SIMPLE AO OA} {
                read_liberty {*}$scope [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${view}_nldm_*.lib.gz]
            }
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
        }
        read_liberty {*}$scope $macro_lib
    }
}

# A constraint that names nothing is an error, not a warning.
proc read_constraints {mode} {
    global project_dir constraint_dir
    with_output_to_variable messages {
        read_sdc $project_dir/$constraint_dir/$mode.sdc
    }
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages line]} {
        error "constraints of $mode name an object that does not exist: $line"
    }
}

# Every endpoint must be timed. The timer also lists endpoints that only a
# set_max_delay from an unclocked input bounds, so an endpoint counts as
# open only while its slack is infinite. Scan inputs stay unwired from the
# swap to the stitch, and the forwarded clock outputs are the source pins of
# their own generated clocks, so neither counts.
proc check_endpoints {mode} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints
    }
    set open {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} continue
        if {$name in {port_clk_west port_clk_east}} continue
        set slash [string last / $name]
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$slash > 0 && $inst ne "NULL" && [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet] eq "NULL"} continue
        set object [get_pins -quiet $name]
        if {$object eq ""} { set object [get_ports -quiet $name] }
        if {$object ne "" && [get_property $object slack_max] ne "INF"} continue
        lappend open $name
    }
    if {[llength $open]} {
        error "$mode has [llength $open] unconstrained endpoints, first [lrange $open 0 9]"
    }
    puts "endpoints: every endpoint of $mode is constrained"
}

proc load_stage {stage {mode ""} {corners slow}} {
    global build_dir layout_mode kit dont_use signal_layers clock_layers
    if {$mode eq ""} { set mode $layout_mode }
    read_libraries $corners
    read_db $build_dir/$stage.odb
    read_constraints $mode
    set_dont_use $dont_use
    source $kit/setRC.tcl

    # Clock nets are routed on M5 to M7, so they are estimated as M5 wire
    # rather than the kit's default, which is about three times as resistive.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Each stage reports its SLVT share and utilization. A variant with an area
# budget stops at the first stage that exceeds it.
proc save_stage {stage} {
    global build_dir utilization_stop fill_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $fill_cells} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set core [$block getCoreArea]
    set utilization [expr {$area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
    puts [format "stage %s: %d cells, %d SLVT (%.2f%%), area %.1f um2, utilization %.2f%%" \
        $stage $cells $slvt [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * $utilization}]]
    if {$utilization_stop ne "" && $utilization > $utilization_stop} {
        error [format "stage %s: utilization %.2f%% is over the budget of %.0f%%" \
            $stage [expr {100.0 * $utilization}] [expr {100.0 * $utilization_stop}]]
    }
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Macros must sit inside the core, on the site grid, unturned and apart.
proc check_macros {} {
    global macro_orient
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {[$inst getOrient] ne $macro_orient} { lappend faults "$name is [$inst getOrient]" }
        if {![$inst isFixed]} { lappend faults "$name is not fixed" }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {($x0 - [$core xMin]) % $site_width} { lappend faults "$name is off the site grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} {
        error "illegal macro placement: [join $faults {; }]"
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# Every supply pin of every instance must be on its net.
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, first [lrange $open 0 9]"
    }
    puts "supply: every supply pin is connected"
}

# Mean late arrival at clock pins; an unclocked pin is an error.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {clock} {
    return [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter "is_clock"]
}
