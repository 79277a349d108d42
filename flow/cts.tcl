# ============================================================================
# cts.tcl
# One port clock tree, macro clocks and repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 3_3_detail_place $layout_mode $timing_corners
check_endpoints $layout_mode

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc output_net {cell} {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    return [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a macro tree of their own, which
# arrives far ahead of the registers. Their clock pins are taken off now and
# hung on the register tree once it stands.
set taken_off 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        [$inst findITerm $pin] disconnect
        incr taken_off
    }
}
puts "cts: $taken_off macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# PLL pins and forwarded clocks
# ----------------------------------------------------------------------------

source $project_dir/constraints/clock_mux.sdc
set port_clock_net [output_net $mux_root]
set ring_clock_net [output_net [get_cells u_clock_mux.u_ring_clock_select.u_select]]

# Each PLL pin drives its branch gate alone. The mux flops, spread over
# the south edge, hang on a buffer of their own, so that their wire does
# not slow the edge into the gate.
foreach clock {pll_a_clk pll_b_clk} {
    set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    set flops [lsearch -all -inline -not -glob [lmap pin $loads { get_full_name $pin }] *u_icg/CLK]
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [get_pins $flops] \
        -buffer_name ${clock}_flops -net_name ${clock}_flops
}

# The west forwarded clock sat on the mux root net itself. It gets a buffer
# like the east one, so the tree balances both with the registers.
set west [$block findBTerm port_clk_west]
set west_net [odb::dbNet_create $block port_clk_west_out]
$west disconnect
$west connect $west_net
set west_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_buffer] port_clk_west_buffer]
[$west_buffer findITerm A] connect $port_clock_net
[$west_buffer findITerm Y] connect $west_net
set west_pin [[lindex [$west getBPins] 0] getBBox]
$west_buffer setLocation [expr {[$west_pin xMax] + 2 * $dbu}] [$west_pin yMin]
$west_buffer setPlacementStatus PLACED

# The root net kept the forwarded port's name from synthesis. A netlist
# written from the layout would then join it to the port, so it is renamed.
$port_clock_net rename port_clk

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Trees are built on the mux root and the ring clock select alone, so the
# branch gates stay on the PLL pins and the mux adds no buffer ahead of
# the port clock.
clock_tree_synthesis \
    -clk_nets [list [$port_clock_net getName] [$ring_clock_net getName]] \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro gets a leaf buffer of its own beside its clock pins, fed from
# the net that feeds the nearest register leaf. The two clock pins load it
# with 50 fF, as much as a full register leaf, so it is a size larger.
proc register_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            foreach load [$out getITerms] {
                if {[regexp {^S?DF} [[[$load getInst] getMaster] getName]]} {
                    lappend leaves [list $inst $net]
                    break
                }
            }
            lappend nets $out
        }
    }
    return $leaves
}

set leaves [register_leaves $port_clock_net]
set macro_buffers {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x 0
    set y 0
    foreach pin $macro_clock_pins {
        lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
        incr x [expr {$pin_x / [llength $macro_clock_pins]}]
        incr y [expr {$pin_y / [llength $macro_clock_pins]}]
    }
    set box [$inst getBBox]
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
        set x [expr {[$box xMax] + $halo + $dbu}]
    } else {
        set x [expr {[$box xMin] - $halo - 2 * $dbu}]
    }

    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf buffer net
        lassign [$buffer getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }

    foreach pin $macro_clock_pins {
        [$inst findITerm $pin] connect $best
    }
    set name [regsub -all {[^A-Za-z0-9]+} [get_full_name [get_cells [$inst getName]]] _]
    insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [get_pins [lmap pin $macro_clock_pins { string cat [$inst getName] / $pin }]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    puts [format "cts: %s clocked from %s, %.1f um from its leaf" [$inst getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
    set clock_net [[$inst findITerm [lindex $macro_clock_pins 0]] getNet]
    lappend macro_buffers [list $inst [[$clock_net getFirstOutput] getInst] $best]
}
detailed_placement

# ----------------------------------------------------------------------------
# Macro clocks against the register mean
# ----------------------------------------------------------------------------

# A macro buffer hangs on the net above a register leaf, and its wire and
# load make the macro late against the registers. Each macro takes the tap
# net and buffer size whose arrival at the slow corner comes nearest the
# mean register arrival. The net one level higher is a tap too, and the
# sizes are those of the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_mean [mean_arrival [register_clock_pins port_clk]]
puts [format "cts: mean register arrival %.1f ps at the slow corner" $register_mean]

foreach item $macro_buffers {
    lassign $item macro buffer leaf_net
    set clock_pins [get_pins [lmap pin $macro_clock_pins { string cat [$macro getName] / $pin }]]
    set taps [list $leaf_net]
    set driver [$leaf_net getFirstOutput]
    if {$driver ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend taps [$input getNet] }
    }
    set best {}
    foreach tap $taps {
        foreach size $clock_buffers {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $tap
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set arrival [mean_arrival $clock_pins]
            set gap [expr {abs($arrival - $register_mean)}]
            if {![llength $best] || $gap < [lindex $best 0]} {
                set best [list $gap $tap $size $arrival]
            }
        }
    }
    lassign $best gap tap size arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    $buffer swapMaster [[ord::get_db] findMaster $size]
    puts [format "cts: %s on %s through %s, %.1f ps against the mean %.1f ps" \
        [$macro getName] [$tap getName] $size $arrival $register_mean]
}
set_dont_touch [get_cells [lmap item $macro_buffers { [lindex $item 1] getName }]]
detailed_placement
estimate_parasitics -placement

check_placement -verbose
report_design_area
save_stage 4_1_cts
