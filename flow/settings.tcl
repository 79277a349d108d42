# ============================================================================
# settings.tcl
# Layout settings of rtb by stage
# ============================================================================

set design_name    rtb
set kit            $::env(PLATFORM_DIR)
set build_dir      $::env(BUILD_DIR)
file mkdir $build_dir/reports
set netlist        $::env(SYNTH_NETLIST)
set project_dir    [file normalize [file join [file dirname [info script]] ..]]

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

set lib_dir        $kit/lib/NLDM
set tech_lef       $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                         $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef      $kit/lef/fakeregfile_128x64.lef
set macro_lib      $lib_dir/fakeregfile_128x64.lib
set macro_master   fakeregfile_128x64
# Only the flops without a scan twin are barred. The fractional-drive cells,
# the kit's hold cells among them, route without a violation (run 016).
set dont_use       {DFFHQx4* DFFLQx4*}
set corner_views   {slow SS fast FF}
set timing_corners {slow fast}

# Hand-placed cells of the clock mux and the clock-gate wrappers
set kept_cells     {u_clock_mux.u_*.u_* *.u_icg}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set constraint_dir constraints
set layout_mode    func_a

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name        asap7sc7p5t
set utilization      0.56
set aspect_limit     1.40

# The outline is fixed at the die of the RTL freeze, which the outline
# section of the specification derives from the synthesized area.
set die_width        112.698
set die_height       156.330
set core_margin      1.08

# Macro columns, west to east; each column is filled from the north edge.
set column_sizes     {4 3 3}
set column_x         {30.0 52.0 74.0}
set macro_orient     MY
set macro_gap_y      2.16
set macro_halo       1.08
set pin_channel      6.0

# Pins by interface prefix, unless they are copied from a released layout
set pin_template     ""
set pin_sides {
    left    {fab_* port_clk_west}
    right   {ack_* eg_* port_clk_east}
    bottom  {ring_* pll_a_clk pll_b_clk ring_clk rate_sel mux_rst_n port_rst_n ring_rst_n}
    top     {scan_*}
}
# The clock, reset and ring pins take the middle of the south edge, so that
# the clock mux, which is the root of the one tree, sits near the centre.
set south_pin_span         {0.35 0.65}
# Least pin spacing on each layer, in um; empty leaves it to the placer.
set pin_pitch              ""
set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M5 M7}

set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Mux registers and every synchronizer stay off the chains
set scan_exclude     {u_clock_mux.* *reset_sync* *_sync.*}
set scan_port_chains 8

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_pitch         4.32
set m5_offset        0.90
# M8 straps stay under the 0.64 um width limit of the M6 pads in their via
# stacks from M5, so they are narrow and twice as dense as the M9 mesh. The
# M9 pitch of 10 um keeps the VSS drop at the west macro column under 3%.
set m8_width         0.544
set m8_pitch         5.0
set m8_offset        2.5
set mesh_width       1.6
set mesh_pitch       10.0
set mesh_offset      5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.65
set stitch_from      3_1_place
# Utilization over which a stage stops; empty for none
set utilization_stop ""
set port_buffer      BUFx2_ASAP7_75t_L
set signal_layers    {M2 M7}
set clock_layers     {M5 M7}
set supply_layers    {M8 M9}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                        BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer  BUFx4_ASAP7_75t_SL
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set ring_delay_buffer  BUFx2_ASAP7_75t_L
set clock_max_skew     30.0
set clock_max_slew     60.0
set macro_clock_pins   {rclk wclk}

# Hold margins by stage. The margins before routing cover the hold slack
# that 1 in 100 endpoints loses from the tree estimate to extraction, and
# the routed repair keeps only what separates the router's extraction from
# the sign-off one. The clock uncertainty of 8 ps comes on top of each.
set hold_margin_tree   3.0
set hold_margin_global 2.0
set hold_margin_routed 2.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Largest setup miss on global routes from which detailed routing starts
set route_slack_floor  20.0

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

set fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
