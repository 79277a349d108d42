..  ==========================================================================
..  021_grade_attempt_1.rst
..  1.25 GHz grade: first layout attempt
..  ==========================================================================

=============================================
Run 021: 1.25 GHz grade, first layout attempt
=============================================

1. Cause and measure
====================

The baseline (run 020) misses by 131.6 ps, and its worst classes are the
CRC error counter, the ack decoders' state and resend queues, and the
acknowledge bitmap. All of them run through logic that release 1.1
synthesized for 941 ps. The counter is worst, because ECO 1 copied its cone
into the released layout, where its cells sit among locked neighbours. The
first measure of the plan is therefore synthesis at the grade's period and a
new layout of the whole block. Everything else was kept as in release 1.1:
the outline, the macro columns, the tree and its settings, the repairs and
their margins. The one change to the floorplan is that the pins are copied
from the final DEF of release 1.1 instead of being placed by edge.

Synthesis at 800 ps gave 43,079 cells (8,741 registers) and 8,212.3 um2
against 42,085 cells and 8,154.4 um2 at 941 ps, and met its own estimate of
the clock with 0 ps to spare. It took 14% of the cells in SLVT, which the
repair after global placement gave back to LVT wherever the slack allowed.

2. Stages
=========

The figures below are the flow's own (``make fast-final``), at SS in
``func_a``. Up to detailed placement the clocks are ideal, and from the tree
on they are propagated on placement estimates, global routes and, from the
routed stage on, extracted parasitics.

=================  ==========  ===========  ==========  ==========  =============
Stage              Setup (ps)  Hold (ps)    Cells       SLVT share  Utilization
=================  ==========  ===========  ==========  ==========  =============
3_1_place          +38.0                    51,972      1.53%       55.02%
3_3_detail_place   +15.2                    51,982      1.53%       55.02%
4_3_cts_repair     +19.1       +3.1         53,905      1.64%       56.09%
5_1_global_route   +18.2       +3.2         54,884      1.79%       56.50%
5_3_eco            +24.7       +3.5         54,884      1.79%       56.50%
5_4_eco_scan       +24.7       +6.5         55,210      1.78%       56.62%
6_final            +24.7       +6.5         55,210      1.78%       56.62%
=================  ==========  ===========  ==========  ==========  =============

The tree stage opened at −53.8 ps and global routing at −152.1 ps, before
their repairs. Global routing started with 5,927 tracks of overflow, was
clear after seven extra passes, and its tightest area reached 111% (release
1.0: 112%). Detailed routing ended with no violation and no antenna fault.
No stage came near the utilization stop of 59%.

3. Path classes
===============

Each class is given as failing endpoints, worst slack in ps and TNS in ns.
Endpoints with 50 ps or more of slack are not listed, so "over +50" means
that the class has at least that much.

===============================  ====================  =============  ========  ========
Class                            Baseline (run 020)    3_3 placement  4_3 tree  6_final
===============================  ====================  =============  ========  ========
window minimum-offset reduction  7, −37.1, −0.25       0, +25.5       0, +39.0  0, +47.7
window base mask                 1, −0.2, −0.00        over +50       over +50  over +50
window head slot                 7, −42.3, −0.25       0, +28.7       0, +27.9  0, +32.3
window, other registers          1, −32.7, −0.03       over +50       over +50  over +50
acknowledge bitmap               34, −80.2, −0.67      0, +40.5       0, +32.3  over +50
decoder queues                   1,935, −90.9, −76.08  0, +25.1       0, +19.1  0, +29.1
decoder state                    207, −97.1, −10.68    0, +17.7       0, +39.3  0, +24.7
CRC error counter                16, −131.6, −1.52     over +50       over +50  over +50
other port counters              15, −17.1, −0.13      over +50       over +50  over +50
ring to port crossing            3, −48.7, −0.09       over +50       over +50  over +50
resend arbiter                   29, −77.2, −1.31      0, +33.0       0, +35.5  0, +36.6
ingress                          4, −32.6, −0.08       0, +15.2       over +50  over +50
egress                           10, −40.2, −0.27      0, +30.4       0, +37.5  0, +47.8
all                              2,269, −131.6         0, +15.2       0, +19.1  0, +24.7
===============================  ====================  =============  ========  ========

The two loops on one register were timed on their own. The CRC error
counter's loop has +178.3 ps over 15 cells (``count[0]`` to ``count[11]``),
against −131.6 ps over 20 cells in release 1.1, and the window base mask's
loop has +128.8 ps against +75.4 ps. The worst path of the final layout runs
from ``gen_decoder[2].u_decoder.queue_slot[5]`` through the resend arbiter's
choice to the count of decoder 6 (24 levels, +24.7 ps).

4. Layout
=========

The picture of the grade (``doc/layout_fast.png``) was compared with that of
release 1.1. The units sit where they sat: ingress to the west, the store's
read registers and egress to the east, and the ack decoders, the bitmap and
the window in the south half, with the port registers at the south-west.
The ten macros stand exactly where release 1.1 has them (same origins and
orientation in both final DEFs), since the data flow gave no reason to move
them. The counter now lies inside the port registers, where in release 1.1 its
cells were spread through the decoders by the ECO. Global routing's
tightest area lies between the middle macro column and the decoders
(52.4, 44.5 um), as crowded as release 1.0's at the west column.

5. Measures not used
====================

Synthesis at the grade's period closed every class with at least 15 ps at
placement, so the later measures of the plan were not applied: no cluster
of the window and bitmap, no region for the counter, no SLVT beyond what
repair chose (1.78% of cells), no useful skew, and no further attempt. The
repair kept its released behaviour, which sizes cells across the design
for slack and area, not only on failing cones. The area stayed below that
of release 1.1 (9,648.4 against 9,683.8 um2 with taps and macros, 56.6%
against 56.8%), so the area budget was not drawn on.

6. Sign-off and own checks
==========================

The whole sign-off of the grade was run on this layout with ``--record``
(``signoff run signoff/rtb_fast.toml -j 8 --record``, commit c31363f, 25 min
44 s). It gave ``SIGNOFF PASS rtb-fast: 29 passed``, with every goal met,
and wrote the grade's figures to ``runs/signoff.csv``. The excerpt is
``runs/021_signoff_excerpt.txt``. Its main figures are given below.

==============================  =====================================================
Figure                          Value
==============================  =====================================================
period_ns (``pll_a_clk``)       0.800, goal 0.800 or less
setup slack, ``func_a``         +33.6 ps SS, +204.0 ps TT, +250.4 ps FF
setup slack, ``func_b``         +335.2 ps SS, +419.0 ps TT, +465.4 ps FF
hold slack                      +5.9 ps (FF, ``scan_shift``), +7.5 ps (FF,
                                ``func_a``), +27.1 ps (SS)
frozen ports, pin order, pins   0 changes against release 1.1
and outline
workload power, TT              120.3 mW (release 1.1: 106.04 mW)
static IR drop                  1.46% VDD, 1.47% VSS (limit 3%)
clock slew, TT                  45.8 ps (limit 60 ps)
port skew, ``func_a`` SS        10.3 ps (limit 40 ps)
cell area                       6,708.6 um2 (release 1.1: 6,743.9 um2)
synthesized cells               43,069
mutants                         30 of 30 and 19 of 20 caught
coverage                        99.35% lines, 99.17% branches
==============================  =====================================================

The sign-off command reads the worst ``func_a`` path 8.9 ps better than the
flow's own report. Its worst path is a decoder's silence counter
(``gen_decoder[3].u_decoder.silence[1]`` to ``silence[0]``). One mutant of
the grade's control draw survived, bit 2 of the uncorrectable error counter
inverted (``rtb_port_counter.sv``, line 21), and is listed in the README.

``make fast-own-checks`` passed: SLVT share 1.93%, insertion 241.4 ps
(``func_a``) and 243.1 ps (``func_b``) at SS with a skew of 35.4 ps, gate A
enable setup 638.4 ps and hold 43.4 ps at the worst corner, layout targets
on the placed and final layouts, four-state reset on RTL and netlist, scan
shift through all nine chains, equivalence of the final netlist, and the
LEF pins equal to those of release 1.1 (1,515 signal pins, 2 supply pins).
