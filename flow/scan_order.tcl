# ============================================================================
# scan_order.tcl
# Scan chain order and ring node shift clock
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 4_1_cts scan_shift

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Ring node clock in scan shift
# ----------------------------------------------------------------------------

# In shift, scan_clk reaches the ring node through the ring clock select
# and the port registers through the scan branch gate and the port tree,
# which is far longer. A delay chain on the select's scan_clk input brings
# the ring node's arrival up to the mean of the port registers, so that the
# ring to port paths need no hold buffers. ring_clk does not pass it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port_pins [register_clock_pins port_clk]
set port_names [dict create]
foreach pin $port_pins { dict set port_names [get_full_name $pin] 1 }
set ring_pins {}
foreach pin [register_clock_pins scan_clk] {
    if {![dict exists $port_names [get_full_name $pin]]} { lappend ring_pins $pin }
}
set port_mean [mean_arrival $port_pins]
set ring_mean [mean_arrival $ring_pins]
puts [format "scan: shift clock at the port registers %.1f ps, ring node %.1f ps (%d registers)" \
    $port_mean $ring_mean [llength $ring_pins]]

# The select is a kept cell, so it is released while the chain grows.
set select [get_cells u_clock_mux.u_ring_clock_select.u_select]
set select_pin [get_pins -of_objects $select -filter "lib_pin_name == A1"]
lassign [[$block findInst [get_full_name $select]] getLocation] select_x select_y
unset_dont_touch $select
set stages 0
set step 0.0
while {$port_mean - $ring_mean > max($step / 2.0, 5.0)} {
    set gap [expr {$port_mean - $ring_mean}]
    insert_buffer -buffer_cell $ring_delay_buffer -load_pins $select_pin \
        -location [list [expr {double($select_x) / $dbu}] [expr {double($select_y) / $dbu}]] \
        -buffer_name ring_scan_delay_$stages -net_name ring_scan_delay_$stages
    estimate_parasitics -placement
    set ring_mean [mean_arrival $ring_pins]
    set step [expr {$gap - ($port_mean - $ring_mean)}]
    if {$step <= 0} {
        error "scan: a delay stage on the ring scan clock added no delay"
    }
    incr stages
}
set_dont_touch [get_cells ring_scan_delay_*]
set_dont_touch $select
puts [format "scan: %d delay stages, ring node %.1f ps against the port registers %.1f ps" \
    $stages $ring_mean $port_mean]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Repair may have put buffers or inverter pairs into a link. They are passed
# through here and taken out once their link is stitched anew.
proc chain_of {index} {
    global block passed
    set net [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    set chain {}
    set head ""
    while {1} {
        set next ""
        set nets [list $net]
        while {[llength $nets] && $next eq ""} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                    if {$head eq ""} { set head $net }
                } elseif {[$inst getName] eq "scan_out_buffer_$index"} {
                    return [list $head $chain]
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    lappend passed $inst
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            error "scan: chain $index ends at net [$net getName] without its scan output"
        }
        lappend chain $next
        set net [[$next findITerm QN] getNet]
    }
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

# Consecutive flops on different leaves see the skew between them on a bare
# QN to SI wire, and each such link needs hold buffers. Flops of one leaf
# are kept together, and the leaves follow in the mean order of their flops
# in the placed chain, which snakes from the scan pins and back. The last
# flop stays last, since it was chosen to be no synchronizer stage.
proc order_by_leaf {chain} {
    set last [lindex $chain end]
    set position 0
    set leaves [dict create]
    foreach inst [lrange $chain 0 end-1] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend leaves $leaf [list $inst $position]
        incr position
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set sum 0.0
        foreach member $members { set sum [expr {$sum + [lindex $member 1]}] }
        lappend ranked [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach item [lsort -real -index 0 $ranked] {
        foreach member [lindex $item 1] { lappend order [lindex $member 0] }
    }
    lappend order $last
    return $order
}

proc leaf_changes {chain} {
    set changes 0
    set previous ""
    foreach inst $chain {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr changes }
        set previous $leaf
    }
    return $changes
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set index 0
set before 0
set after 0
set passed {}
while {[$block findInst scan_in_buffer_$index] ne "NULL"} {
    lassign [chain_of $index] head chain
    set order [order_by_leaf $chain]
    if {[llength $order] != [llength $chain] || [lsort $order] ne [lsort $chain]} {
        error "scan: chain $index lost or gained flops in the new order"
    }
    incr before [leaf_changes $chain]
    incr after [leaf_changes $order]

    foreach inst $chain {
        [$inst findITerm SI] disconnect
    }
    set previous $head
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_buffer [$block findInst scan_out_buffer_$index]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    puts "scan: chain $index has [llength $order] flops, [leaf_changes $chain] leaf changes before and [leaf_changes $order] after"
    incr index
}
if {$index != $scan_port_chains + 1} {
    error "scan: $index chains found, [expr {$scan_port_chains + 1}] expected"
}
puts "scan: $before leaf changes along the chains before and $after after"

# Buffers of the old links that now drive nothing
set removed 1
set dropped 0
while {$removed} {
    set removed 0
    set kept {}
    foreach inst $passed {
        set out [[$inst findITerm Y] getNet]
        set loads 0
        if {$out ne "NULL"} {
            foreach iterm [$out getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            incr loads [llength [$out getBTerms]]
        }
        if {$loads == 0} {
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
            odb::dbInst_destroy $inst
            incr removed
            incr dropped
        } else {
            lappend kept $inst
        }
    }
    set passed $kept
}
puts "scan: $dropped buffers of the old links removed"

# ----------------------------------------------------------------------------
# Repair of the new nets
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
save_stage 4_2_scan_order
