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
