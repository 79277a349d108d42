# ============================================================================
# eco1_final.tcl
# Fill, final database and parasitics of ECO 1
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 5_7_eco1_repair_scan $layout_mode $timing_corners
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supply_pins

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
