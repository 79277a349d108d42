# ============================================================================
# scan_stitch.tcl
# Nine scan chains stitched by placed location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $stitch_from

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

proc scan_flops_of {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend names [get_full_name $cell]
        }
    }
    return $names
}
set port_flops [scan_flops_of port_clk]
set ring_flops [scan_flops_of ring_clk]

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
if {[llength $port_flops] + [llength $ring_flops] != $scan_total} {
    error "scan: [llength $port_flops] port and [llength $ring_flops] ring flops of $scan_total scan flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain snakes through rows of 5 um, down the west half of its stripe and
# back up the east half, so that both of its ends lie near the scan pins on
# the north edge.
proc snake_order {names} {
    global block dbu
    set keyed {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend keyed [list $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    set keyed [lsort -real -index 1 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set order {}
    foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {down up} {
        set rows {}
        foreach item $part {
            lassign $item name x y
            set row [expr {int($y / 5.0)}]
            lappend rows [list $name $row [expr {$row % 2 ? -$x : $x}]]
        }
        set rows [lsort -real -index 2 $rows]
        set rows [lsort -integer -index 1 [expr {$direction eq "down" ? "-decreasing" : "-increasing"}] $rows]
        lappend order {*}[lmap item $rows { lindex $item 0 }]
    }
    return $order
}

# The port domain is cut into vertical stripes of equal flop count.
proc stripe_split {names count} {
    global block dbu
    set keyed [lmap name $names {
        list $name [expr {double([[[$block findInst $name] getBBox] xMin]) / $dbu}]
    }]
    set keyed [lsort -real -index 1 $keyed]
    set stripes {}
    set size [expr {double([llength $keyed]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {int(round($i * $size))}]
        set last  [expr {int(round(($i + 1) * $size)) - 1}]
        lappend stripes [lmap item [lrange $keyed $first $last] { lindex $item 0 }]
    }
    return $stripes
}

# A flop fed from a register of another domain, or from an asynchronous or
# static input, is the first stage of a synchronizer and must not end a chain.
proc names_of {cells} {
    set names {}
    foreach cell $cells { dict set names [get_full_name $cell] 1 }
    return $names
}
set registers [names_of [all_registers -cells]]
set domains [dict create \
    port [names_of [all_registers -clock port_clk -cells]] \
    ring [names_of [all_registers -clock ring_clk -cells]]]

proc takes_foreign_data {name domain} {
    global registers domains
    set pin [get_pins -quiet $name/D]
    if {$pin eq ""} { return 0 }
    foreach source [get_fanin -to $pin -startpoints_only -flat] {
        set source_name [get_full_name $source]
        if {[llength [get_ports -quiet $source_name]]} {
            if {[string match ring_node_id* $source_name] || $source_name in {rate_sel mux_rst_n port_rst_n ring_rst_n}} {
                return 1
            }
            continue
        }
        set cell [get_full_name [get_cells -of_objects $source]]
        if {[dict exists $registers $cell] && ![dict exists $domains $domain $cell]} { return 1 }
    }
    return 0
}

proc safe_tail {chain domain} {
    if {![llength $chain]} {
        error "scan: the $domain domain has no scan flops for its chain"
    }
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        set name [lindex $chain $i]
        if {![takes_foreign_data $name $domain]} {
            return [concat [lreplace $chain $i $i] [list $name]]
        }
    }
    error "scan: every flop of a chain takes foreign data"
}

set chains {}
foreach stripe [stripe_split $port_flops $scan_port_chains] {
    lappend chains [safe_tail [snake_order $stripe] port]
}
lappend chains [safe_tail [snake_order $ring_flops] ring]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs off. Their old drivers are removed once
# nothing else reads them.
proc free_port_net {port} {
    global block
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} break
        set driver [lindex [$net getITerms] 0]
        odb::dbNet_destroy $net
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input_net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_net [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set net $input_net
    }
    return $bterm
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $in_net
    }

    # The scan inputs had no loads when the ports were buffered, so each
    # gets its own buffer at its pin here.
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    $in_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$in_buffer findITerm Y] connect $previous
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # Each scan output is driven by a buffer of its own next to the last flop.
    set scan_out [free_port_net "scan_out\[$index\]"]
    set last [$block findInst [lindex $chain end]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net

    puts "scan: chain $index has [llength $chain] flops, [lindex $chain 0] to [lindex $chain end]"
    incr index
}
global_connect

# ----------------------------------------------------------------------------
# Repair of the new nets
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

save_stage 3_2_scan_stitch
