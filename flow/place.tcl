# ============================================================================
# place.tcl
# Port buffers, global placement and repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_pdn
check_endpoints $layout_mode

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Inputs under case analysis in this mode get no buffer from buffer_ports,
# though they switch in scan shift, so they are buffered one by one.
foreach {port cell} [list scan_clk $clock_leaf_buffer scan_mode $port_buffer] {
    insert_buffer -buffer_cell $cell -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Later repairs may otherwise take a port buffer out where the port has
# slack, as the tree-stage repair did on port_rst_n (run 016).
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -verbose

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
save_stage 3_1_place
