# ============================================================================
# synth.tcl
# Synthesis of the retention buffer at the slow corner
# ============================================================================

# Inputs
set kit        $::env(PLATFORM_DIR)
set out        $::env(SYNTH_DIR)
set netlist    $::env(SYNTH_NETLIST)
set sdc        $::env(SYNTH_SDC)
set rtl_files  $::env(RTL_FILES)
set threads    $::env(THREADS)
file mkdir $out

# The derivative names its own top and macro; the releases take the defaults.
set top        rtb
set macro      fakeregfile_128x64
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} { set top $::env(SYNTH_TOP) }
if {[info exists ::env(SYNTH_MACRO)] && $::env(SYNTH_MACRO) ne ""} { set macro $::env(SYNTH_MACRO) }

# Libraries
# LVT comes first so that it sets the units (ps, fF) and the register cells.
set lib_dir $kit/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/$macro.lib

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $kit/lef/$macro.lef

# Barred cells
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
# The fractional-drive cells (xp, x1p) are free, since the router reaches
# their pins.
set_dont_use {DFFHQx4* DFFLQx4* SDF*}

# Design rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Sources
read_rtl -top $top {*}$rtl_files
link_design $top

# Kept instances
# The clock mux and the clock-gate wrappers hold hand-placed library cells
# that synthesis must not merge or resize.
set_dont_touch [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_*" u_clock_mux.*]
set_dont_touch [get_cells -quiet -filter "ref_name =~ ICG*" *]

# Constraints
# A grade's constraints also source the released ones a folder above theirs.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc

# Build
# A resynthesis after a small RTL change builds its operators like an
# earlier run, so that the new netlist can be proved against that run's
# layout (SYNTH_LIKE names that run's choices).
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort medium -stages $out/stages -removed $out/removed.tsv {*}$like

# Results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_choices > $out/choices.txt
write_register_record $out/registers.tsv
write_netlist $netlist
