# ============================================================================
# views.tcl
# Abstract, netlist, timing models and constraints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set views_dir $build_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$::env(VIEW_KIND) eq "abstract"} {
    read_libraries
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    write_verilog -remove_cells $fill_cells $views_dir/$design_name.v
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one mode at one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output and hides
# hold misses at the top.
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/6_final.odb

# The partner's driver is left out of the model, which would otherwise
# count its delay into every input arc. The constraints are copied without
# set_driving_cell for that.
set sdc_dir $views_dir/sdc_${mode}_$corner
file mkdir $sdc_dir
foreach source [glob $project_dir/constraints/*.sdc] {
    set text [read [set channel [open $source]]]
    close $channel
    set channel [open $sdc_dir/[file tail $source] w]
    puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
    close $channel
}

set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
read_spef $build_dir/6_final_$corner.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name \
    $views_dir/${design_name}_${mode}_$corner.lib
# The constraints go out without the drivers too, since the top's own
# cells drive the ports.
if {$corner eq [lindex $timing_corners 0]} {
    write_sdc $views_dir/${design_name}_$mode.sdc
}
