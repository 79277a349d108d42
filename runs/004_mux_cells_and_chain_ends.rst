..  ==========================================================================
..  004_mux_cells_and_chain_ends.rst
..  Clock mux cells held and scan chain ends moved north
..  ==========================================================================

=====================================================
Runs 004 and 005: clock mux cells and scan chain ends
=====================================================

1. Findings
===========

Two faults were read from the placed design of run 003.

The timing repair had resized and swapped one of the hand-placed clock mux
cells. The B branch gate came out as a smaller LVT cell, against the SLVT
that the insertion budget of 350 ps needs::

    u_clock_mux.u_gate_a.u_icg ICGx2_ASAP7_75t_SL
    u_clock_mux.u_gate_b.u_icg ICGx1_ASAP7_75t_L

The worst paths of ``func_b`` were the scan outputs (``scan_out[7]`` at
+312.1 ps), ahead of every path inside the port domain. Each chain ran from
north to south through its stripe, so its last flop lay up to 150 um from
its scan output on the north edge, and the output buffer beside that flop
drove the whole wire.

2. Fixes
========

Run 004 sets ``set_dont_touch`` in the floorplan stage on every cell of the
clock mux wrappers and on every clock-gate cell, found by name pattern, and
the synthesis script keeps the same cells. The scan outputs became worse
with the new placement (+251.6 ps).

Run 005 orders each chain down the west half of its stripe and back up the
east half, so both of its ends lie near the scan pins.

3. Figures
==========

The figures of the three runs are given below.

=======================  =============  =============  ==================
Figure                   Run 003        Run 004        Run 005
=======================  =============  =============  ==================
func_a WNS               +30.2 ps       +41.9 ps       +42.2 ps
func_b WNS               +312.1 ps      +251.6 ps      +341.2 ps
Worst path in func_b     scan_out[7]    scan_out[7]    window reduction
Hold, ideal clocks       +9.2 ps        +9.2 ps        +11.0 ps
B branch gate            ICGx1, LVT     ICGx2, SLVT    ICGx2, SLVT
=======================  =============  =============  ==================

The cell count and area of run 004 were not read before run 005 replaced
its database. The ring chain still ends in the ring node near the south
edge, and its output is the slowest scan output (+232.7 ps in ``func_a``).
