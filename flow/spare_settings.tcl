# ============================================================================
# spare_settings.tcl
# Layout settings of the spare-cell reserve, release 1.3
# ============================================================================

# Release 1.3 is the grade with a reserve, so it starts from its settings.
source [file join [file dirname [info script]] fast_settings.tcl]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The clusters are placed after global placement, ahead of the stitch.
set stitch_from 3_1_spare

# ----------------------------------------------------------------------------
# Spare-cell clusters
# ----------------------------------------------------------------------------

# Every logic cell must have two clusters within the reach. A cell at the
# core's edge, up to 15 um from its column, finds the second in the next
# row, so rows stand at most sqrt(21.2^2 - 15^2) = 15 um apart.
set spare_reach        21.2
set spare_column_reach 15.0
set spare_row_pitch    15.0
set spare_pitch        21.2
set spare_extra_merge  11.0
set spare_reach_margin 1.0
set spare_fill_limit   12
set spare_pin_keepout  2.0
set spare_search       6.0
# Ports whose buffers the tree stage adds after the reserve is placed
set spare_pin_cells    {}

set spare_cells {
    flop0 SDFHx1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
    nand0 NAND2xp5_ASAP7_75t_L
    nand1 NAND2xp5_ASAP7_75t_L
    nor0  NOR2xp33_ASAP7_75t_L
    nor1  NOR2xp33_ASAP7_75t_L
    aoi22 AOI22xp5_ASAP7_75t_L
    oai22 OAI22xp5_ASAP7_75t_L
    xor   XOR2xp5_ASAP7_75t_L
    inv0  INVx1_ASAP7_75t_L
    inv1  INVx1_ASAP7_75t_L
    buf0  BUFx2_ASAP7_75t_L
    buf1  BUFx2_ASAP7_75t_L
    tie   TIELOx1_ASAP7_75t_L
}

# Clusters in the units that set the period hold half of their gates in
# SLVT, and one more buffer (buf1), since a metal-only fix can neither
# swap a threshold nor add a hold buffer.
set spare_fast_units {decoder bitmap window port_regs}
set spare_fast_slvt  {nand1 nor1 aoi22 xor inv1}
