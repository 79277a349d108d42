# ============================================================================
# rtb64_settings.tcl
# Layout settings of the 64-slot derivative, release 1.5
# ============================================================================

# The derivative carries release 1.3's spare-cell reserve, so it starts from
# those settings and returns to the full-rate constraints and its own pins.
source [file join [file dirname [info script]] spare_settings.tcl]

set design_name    rtb64

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set macro_lef      $kit/lef/fakeregfile_64x64.lef
set macro_lib      $lib_dir/fakeregfile_64x64.lib
set macro_master   fakeregfile_64x64

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set constraint_dir constraints

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die from the first synthesis, release 1.0's growth to routing, the reserve
# and the macros at 56% (scripts/rtb64_outline.py)
set die_width        105.138
set die_height       145.800
set core_margin      1.08

# Macro columns of 4, 3 and 3, west to east, stacked from the north edge
set column_sizes     {4 3 3}
set column_x         {28.0 48.5 69.0}
set macro_orient     MY
set macro_gap_y      2.16
set macro_halo       1.08
set pin_channel      6.0

# Pins by interface prefix, at least 0.192 um apart on each layer: four M4
# tracks or three M6 tracks on the east and west edges.
set pin_template     ""
set pin_pitch        0.192

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set m5_pitch         4.32
set m5_offset        0.90
set m8_pitch         5.0
set m8_offset        2.5
set mesh_pitch       10.0
set mesh_offset      5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set utilization_stop ""

# ----------------------------------------------------------------------------
# Spare-cell clusters
# ----------------------------------------------------------------------------

# The west forwarded clock's pin lies near the south-west corner here, where
# the grid alone leaves its buffer short of a second cluster.
set spare_pin_cells  {port_clk_west}
