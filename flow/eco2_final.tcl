# ============================================================================
# eco2_final.tcl
# Final database and parasitics of release 1.4
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

# The spliced DEF is the layout: release 1.3's cells, fill and wiring, with
# the changed nets routed anew.
read_libraries $timing_corners
read_def $build_dir/5_6_eco2_route.def
read_constraints $layout_mode
set_dont_use $dont_use
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# A database read from DEF lists the supply pins first, while release 1.3's
# lists them after the signal pins, and the abstract writes its pins in that
# order. The supply pins are made again, unchanged, so that they come last
# and the abstract stays that of release 1.3.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    set kind [$bterm getSigType]
    set direction [$bterm getIoType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $kind
    $bterm setIoType $direction
    if {$special} { $bterm setSpecial }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
    }
}

check_placement -verbose
check_macros
check_supply_pins
run_hook check_wiring

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

save_stage 6_final
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner $timing_corners {
    write_spef $build_dir/6_final_$corner.spef
}

read_spef $build_dir/6_final_[lindex $timing_corners 0].spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
