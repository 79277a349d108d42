# ============================================================================
# spare.tcl
# Spare-cell clusters placed on a grid over the core
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 3_1_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc dbu_of {um} { return [expr {round($um * $::dbu)}] }
proc um_of {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Each macro with its halo, and the strip in front of its signal pins
set keepouts {}
set pin_depth [dbu_of $spare_pin_keepout]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                           [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {![llength $pins]} {
            set pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        } else {
            lassign $pins x0 y0 x1 y1
            set pins [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                           [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
        }
    }
    lassign $pins x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $pin_depth}] [expr {$y0 - $pin_depth}] \
                           [expr {$x1 + $pin_depth}] [expr {$y1 + $pin_depth}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spare: [llength $keepouts] keep-outs from macros, their pins and placement blockages"

# ----------------------------------------------------------------------------
# Rows and their blocked spans
# ----------------------------------------------------------------------------

# Rows are cut around the macros, so each level of the core holds one or
# more row segments. Fixed cells (taps) and keep-outs block spans of a
# level. Clusters take two adjacent levels, addressed by the lower one.
set levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lmap y [lsort -integer [dict keys $levels]] { list $y [dict get $levels $y] }]
set row_y0 [lindex $rows 0 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set blocked [dict create]
proc block_span {y0 y1 x0 x1} {
    global blocked rows row_y0 row_height
    set first [expr {max(0, ($y0 - $row_y0) / $row_height)}]
    set last  [expr {min([llength $rows] - 1, ($y1 - 1 - $row_y0) / $row_height)}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend blocked $index [list $x0 $x1]
    }
}
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    block_span $y0 $y1 $x0 $x1
}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    block_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

proc span_free {index x0 x1} {
    global blocked rows
    if {$index < 0 || $index >= [llength $rows]} { return 0 }
    set inside 0
    foreach segment [lindex $rows $index 1] {
        lassign $segment row_x0 row_x1
        if {$x0 >= $row_x0 && $x1 <= $row_x1} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {![dict exists $blocked $index]} { return 1 }
    foreach span [dict get $blocked $index] {
        lassign $span b0 b1
        if {$x0 < $b1 && $b0 < $x1} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Registers by unit
# ----------------------------------------------------------------------------

# Register names keep their units. The clock mux and the synchronizers are
# outside the reserve.
proc unit_of {name} {
    foreach {pattern unit} {
        u_control.gen_decoder*     decoder
        u_control.u_bitmap.*       bitmap
        u_control.u_window.*       window
        u_control.u_arbiter.*      arbiter
        u_control.*                control
        u_ingress.*                ingress
        u_store.*                  store
        u_egress.*                 egress
        u_port_regs.*              port_regs
        u_ring_node.*              ring_node
    } {
        if {[string match $pattern $name]} { return $unit }
    }
    return ""
}

set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^S?DFF?H} [[$inst getMaster] getName]]} continue
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} continue
    set box [$inst getBBox]
    set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
    if {$unit eq "decoder"} {
        regexp {gen_decoder\\?\[(\d+)} [$inst getName] -> number
        lappend entry $number
    }
    lappend registers $entry
}
puts "spare: [llength $registers] registers of the reserve's units"

proc centroid {entries} {
    set x 0.0
    set y 0.0
    foreach entry $entries {
        set x [expr {$x + [lindex $entry 0]}]
        set y [expr {$y + [lindex $entry 1]}]
    }
    return [list [expr {round($x / [llength $entries])}] [expr {round($y / [llength $entries])}]]
}

# The unit with most registers within half a pitch, else that of the nearest
proc unit_near {x y} {
    global registers spare_pitch
    set radius [dbu_of [expr {$spare_pitch / 2.0}]]
    set count [dict create]
    set nearest ""
    set best 1e18
    foreach entry $registers {
        lassign $entry rx ry unit
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$distance < $radius} { dict incr count $unit }
        if {$distance < $best} {
            set best $distance
            set nearest $unit
        }
    }
    if {![dict size $count]} { return $nearest }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Columns stand in the free spans between macro columns, one in the middle
# of a span up to twice the column reach wide. Rows run over the whole core
# height, the outer ones at its edges, so that a cell at an edge or corner
# finds its second cluster in the next row.
set pitch [dbu_of $spare_row_pitch]
set inset [dbu_of 1.5]
set free_x [list [list [$core xMin] [$core xMax]]]
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    set next {}
    foreach span $free_x {
        lassign $span f0 f1
        if {$x1 <= $f0 || $x0 >= $f1} {
            lappend next $span
            continue
        }
        if {$x0 > $f0} { lappend next [list $f0 $x0] }
        if {$x1 < $f1} { lappend next [list $x1 $f1] }
    }
    set free_x $next
}

proc columns_of {low high} {
    global spare_column_reach
    set count [expr {int(ceil(double($high - $low) / [dbu_of [expr {2.0 * $spare_column_reach}]]))}]
    set places {}
    for {set i 0} {$i < $count} {incr i} {
        lappend places [expr {round($low + ($i + 0.5) * ($high - $low) / $count)}]
    }
    return $places
}

proc rows_of {low high} {
    global pitch inset
    set low [expr {$low + $inset}]
    set high [expr {$high - $inset}]
    set count [expr {int(ceil(double($high - $low) / $pitch))}]
    set places {}
    for {set i 0} {$i <= $count} {incr i} {
        lappend places [expr {round($low + double($i) * ($high - $low) / $count)}]
    }
    return $places
}

set columns {}
foreach span [lsort -integer -index 0 $free_x] {
    lappend columns {*}[columns_of {*}$span]
}
set grid_rows [rows_of [$core yMin] [$core yMax]]
puts [format "spare: grid of %d columns at %s um and %d rows %.1f um apart" [llength $columns] \
    [join [lmap x $columns { format %.1f [um_of $x] }] ", "] [llength $grid_rows] \
    [um_of [expr {[lindex $grid_rows 1] - [lindex $grid_rows 0]}]]]

# ----------------------------------------------------------------------------
# Extra clusters
# ----------------------------------------------------------------------------

# One more at each ack decoder's registers, one at the bitmap's and one at
# the window's. The ring node gets two on ring_clk, one at each half of its
# registers, so that every ring register has two within reach.
set points {}
set decoders [dict create]
set by_unit [dict create]
foreach entry $registers {
    set unit [lindex $entry 2]
    dict lappend by_unit $unit $entry
    if {$unit eq "decoder"} { dict lappend decoders [lindex $entry 3] $entry }
}
foreach number [lsort -integer [dict keys $decoders]] {
    lappend points [list {*}[centroid [dict get $decoders $number]] "decoder $number" decoder port_clk]
}
foreach unit {bitmap window} {
    lappend points [list {*}[centroid [dict get $by_unit $unit]] $unit $unit port_clk]
}
set ring [dict get $by_unit ring_node]
set along [expr {[lindex [lsort -integer -index 0 $ring] end 0] - [lindex [lsort -integer -index 0 $ring] 0 0] >= \
                 [lindex [lsort -integer -index 1 $ring] end 1] - [lindex [lsort -integer -index 1 $ring] 0 1] ? 0 : 1}]
set ring [lsort -integer -index $along $ring]
set half [expr {[llength $ring] / 2}]
foreach part [list [lrange $ring 0 [expr {$half - 1}]] [lrange $ring $half end]] {
    lappend points [list {*}[centroid $part] ring ring_node ring_clk]
}

# A grid point next to an extra cluster is left out, since the extra
# cluster serves its cells.
set grid {}
set near [dbu_of $spare_extra_merge]
foreach y $grid_rows {
    foreach x $columns {
        set taken 0
        foreach point $points {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $near} { set taken 1 }
        }
        if {!$taken} { lappend grid [list $x $y grid [unit_near $x $y] port_clk] }
    }
}
puts "spare: [llength $grid] grid points and [llength $points] extra clusters"
set points [concat $grid $points]

# ----------------------------------------------------------------------------
# Cluster placement
# ----------------------------------------------------------------------------

# Two rows, the flops at the west end. Fast clusters take SLVT for half of
# their gates and one more buffer.
set layout_rows {
    {flop0 nand0 nor0 aoi22 xor inv0 tie}
    {flop1 nand1 nor1 oai22 inv1 buf0 buf1}
}
proc cluster_cells {kind} {
    global spare_cells spare_fast_slvt
    set cells {}
    foreach {role master} $spare_cells {
        if {$role eq "buf1" && $kind ne "fast"} continue
        if {$kind eq "fast" && $role in $spare_fast_slvt} {
            set master [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
        }
        dict set cells $role $master
    }
    return $cells
}

# Nearest pair of rows and site span, within a search window, that is free
proc find_spot {x y width} {
    global rows row_y0 row_height site_width spare_search
    set target_row [expr {max(0, min([llength $rows] - 2, ($y - $row_y0) / $row_height))}]
    set reach [dbu_of $spare_search]
    set best ""
    set best_cost 1e18
    for {set dr 0} {$dr * $row_height <= $reach} {incr dr} {
        foreach index [lsort -unique [list [expr {$target_row - $dr}] [expr {$target_row + $dr}]]] {
            if {$index < 0 || $index + 1 >= [llength $rows]} continue
            set dy [expr {abs([lindex $rows $index 0] + $row_height - $y)}]
            if {$dy >= $best_cost} continue
            set origin [lindex $rows $index 1 0 0]
            set x0 [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
            for {set step 0} {$step * $site_width <= $reach} {incr step} {
                foreach start [lsort -unique [list [expr {$x0 - $step * $site_width}] [expr {$x0 + $step * $site_width}]]] {
                    set cost [expr {hypot($start + $width / 2 - $x, $dy)}]
                    if {$cost >= $best_cost} continue
                    if {[span_free $index $start [expr {$start + $width}]] && \
                        [span_free [expr {$index + 1}] $start [expr {$start + $width}]]} {
                        set best [list $index $start]
                        set best_cost $cost
                    }
                }
            }
        }
    }
    return $best
}

set port_root [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ OR3*" u_clock_mux.*] -filter "direction == output"]]]
set ring_root [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells u_clock_mux.u_ring_clock_select.u_select] -filter "direction == output"]]]
set clock_nets [dict create port_clk [$block findNet $port_root] ring_clk [$block findNet $ring_root]]

# Scan enable of the nearest scan flop of the same clock
proc nearest_enable {x y clock} {
    global block clock_nets
    set best ""
    set best_distance 1e18
    foreach iterm [[dict get $clock_nets $clock] getITerms] {
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[$inst findITerm SE] getNet]
        }
    }
    if {$best eq "" || $best eq "NULL"} { error "spare: no scan enable near [um_of $x] [um_of $y] on $clock" }
    return $best
}

set clusters {}
proc place_cluster {x y reason unit clock} {
    global block db clusters layout_rows rows spare_fast_units
    set index [llength $clusters]
    set name [format spare_%02d $index]
    set kind [expr {$clock eq "ring_clk" ? "ring" : ($unit in $spare_fast_units ? "fast" : "plain")}]
    set cells [cluster_cells $kind]

    set width 0
    foreach line $layout_rows {
        set line_width 0
        foreach role $line {
            if {![dict exists $cells $role]} continue
            incr line_width [[$db findMaster [dict get $cells $role]] getWidth]
        }
        set width [expr {max($width, $line_width)}]
    }
    set spot [find_spot $x $y $width]
    if {$spot eq ""} {
        error [format "spare: no free spot for %s (%s) near %.1f %.1f um" $name $reason [um_of $x] [um_of $y]]
    }
    lassign $spot row_index start

    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    set enable [nearest_enable $x $y $clock]
    set clock_net [dict get $::clock_nets $clock]
    set placed {}
    foreach line $layout_rows offset {0 1} {
        lassign [lindex $rows [expr {$row_index + $offset}]] row_y segments
        set orient [expr {[lindex $segments 0 2] eq "R0" ? "R0" : "MX"}]
        set cursor $start
        foreach role $line {
            if {![dict exists $cells $role]} continue
            set master [$db findMaster [dict get $cells $role]]
            set inst [odb::dbInst_create $block $master ${name}_$role]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$role eq "tie"} { $iterm connect $tie_net }
                    continue
                }
                switch -- $pin {
                    CLK     { $iterm connect $clock_net }
                    SE      { $iterm connect $enable }
                    SI      {}
                    default { $iterm connect $tie_net }
                }
            }
            if {![string match flop* $role]} { $inst setDoNotTouch 1 }
            lappend placed $inst
        }
        ::block_span $row_y [expr {$row_y + $::row_height}] $start [expr {$start + $width}]
    }
    $tie_net setDoNotTouch 1
    set box_x [expr {$start + $width / 2}]
    set box_y [expr {[lindex $rows $row_index 0] + $::row_height}]
    lappend clusters [dict create name $name kind $kind unit $unit clock $clock reason $reason \
        x $box_x y $box_y cells $cells]
}

foreach point $points {
    place_cluster {*}$point
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Every logic cell needs two clusters within the planned reach, a ring
# register two on ring_clk. Where the grid leaves a cell short, at the core
# corners or beside a macro, a cluster is added at that cell.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match spare_* [$inst getName]]} continue
    set name [$inst getName]
    set outside 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set outside 1 }
    }
    if {$outside} continue
    set box [$inst getBBox]
    set clock port_clk
    if {[string match u_ring_node.* $name] && [regexp {^S?DFF?H} [$master getName]]} { set clock ring_clk }
    lappend logic [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
}

# The tree stage later places a buffer beside each of these pins, so the
# pin stands in for that buffer.
foreach port $spare_pin_cells {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend logic [list ${port}_buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] port_clk]
}

proc second_distance {x y clock} {
    global clusters
    set first 1e18
    set second 1e18
    foreach cluster $clusters {
        if {$clock eq "ring_clk" && [dict get $cluster clock] ne "ring_clk"} continue
        set distance [expr {hypot([dict get $cluster x] - $x, [dict get $cluster y] - $y)}]
        if {$distance < $first} {
            set second $first
            set first $distance
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    return $second
}

proc reach_table {} {
    global logic
    set distances {}
    set worst {}
    set worst_distance 0
    foreach cell $logic {
        lassign $cell name x y clock
        set distance [second_distance $x $y $clock]
        lappend distances $distance
        if {$distance > $worst_distance} {
            set worst_distance $distance
            set worst $cell
        }
    }
    set distances [lsort -real $distances]
    set p95 [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]]
    return [list $worst_distance $p95 $worst]
}

set limit [dbu_of [expr {$spare_reach - $spare_reach_margin}]]
set added 0
while {1} {
    lassign [reach_table] worst p95 cell
    puts [format "spare: %d clusters, second-nearest cluster at most %.1f um, 95th percentile %.1f um" \
        [llength $clusters] [um_of $worst] [um_of $p95]]
    if {$worst <= $limit} break
    if {$added >= $spare_fill_limit} {
        error [format "spare: %s is %.1f um from its second cluster after %d added clusters" \
            [lindex $cell 0] [um_of $worst] $added]
    }
    lassign $cell name x y clock
    place_cluster $x $y "reach of $name" [expr {$clock eq "ring_clk" ? "ring_node" : [unit_near $x $y]}] $clock
    incr added
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

global_connect
set units [dict create]
set cell_count 0
set slvt 0
foreach cluster $clusters {
    dict incr units [dict get $cluster unit]
    dict for {role master} [dict get $cluster cells] {
        incr cell_count
        if {[string match *_SL $master]} { incr slvt }
    }
}
puts "spare: [llength $clusters] clusters, $cell_count cells, $slvt SLVT, $added added for reach"
dict for {unit count} $units {
    puts [format "spare:   %-10s %2d clusters" $unit $count]
}

set plan [open $build_dir/reports/spare_plan.json w]
puts $plan "{"
puts $plan [format {  "pitch_um": %.3f, "reach_um": %.3f,} $spare_pitch $spare_reach]
puts $plan "  \"clusters\": \["
set last [expr {[llength $clusters] - 1}]
set number 0
foreach cluster $clusters {
    set cells [join [lmap {role master} [dict get $cluster cells] { format {"%s": "%s"} $role $master }] ", "]
    puts $plan [format {    {"name": "%s", "kind": "%s", "unit": "%s", "clock": "%s", "reason": "%s", "x_um": %.3f, "y_um": %.3f, "cells": {%s}}%s} \
        [dict get $cluster name] [dict get $cluster kind] [dict get $cluster unit] [dict get $cluster clock] \
        [string map {\\ \\\\ \" \\\"} [dict get $cluster reason]] [um_of [dict get $cluster x]] [um_of [dict get $cluster y]] $cells \
        [expr {$number < $last ? "," : ""}]]
    incr number
}
puts $plan "  \]"
puts $plan "}"
close $plan

save_stage 3_1_spare
