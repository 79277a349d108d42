# ============================================================================
# eco2_patch.tcl
# REJ rewiring onto spare cells of release 1.3
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)

# The released database lies in another folder
set ::clock_tree_built 1
set build_dir [file dirname $start]
load_stage [file rootname [file tail $start]] $layout_mode $timing_corners
set build_dir $::env(BUILD_DIR)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# Spare gates and tie nets are dont_touch in release 1.3. A gate taken into
# use is released for the edit and held again afterwards.
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco2: no net $name"
    }
    return $net
}

proc eco2_use_spare {cell output inputs} {
    set block [ord::get_db_block]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "eco2: no spare cell $cell"
    }
    $inst setDoNotTouch 0
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq "NULL" || ![string match spare_*_tie_lo [$old getName]]} {
            error "eco2: $cell/$pin is not on its cluster's tie net"
        }
        if {[$old getName] eq $source} continue
        $old setDoNotTouch 0
        $iterm disconnect
        $iterm connect [find_net $source]
        $old setDoNotTouch 1
    }
    set net [$block findNet $output]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $output]
    }
    set out [$inst findITerm Y]
    if {[$out getNet] ne "NULL"} {
        error "eco2: the output of $cell is already connected"
    }
    $out connect $net
    $inst setDoNotTouch 1
}

proc eco2_move_pin {cell pin target} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        error "eco2: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $target]
}

source $patch

# The changed nets lose their wiring, which the routing stage lays again.
set unwired 0
foreach name $eco2_changed_nets {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco2: [llength $eco2_changed_nets] nets changed, $unwired of them unwired"

# The routing stage reads the list from a file of its own.
set channel [open $build_dir/reports/nets_changed.txt w]
puts $channel [join $eco2_changed_nets "\n"]
close $channel

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage 5_5_eco2_patch
write_verilog -remove_cells $fill_cells $build_dir/5_5_eco2_patch.v
