..  ==========================================================================
..  027_derivative_layout.rst
..  Release 1.5: the 64-slot derivative from patch to sign-off
..  ==========================================================================

============================================
Run 027: release 1.5, the 64-slot derivative
============================================

1. Sources
==========

``eco/rtb64.patch`` applies to a copy of release 1.4's patched sources with
the released counters and REJ benches. It derives every slot width from
``SLOTS``, adds the 64 x 64 wrapper and macro model, and makes the three
benches take ``SLOTS`` as a parameter. At 128 slots the patched RTL was
proved equal to release 1.4's (``make rtb64-equiv-rtl``):

.. code-block:: text

   equiv_slots: PASS, rtb at SLOTS = 128, 33392 compared points proven (200 s)

A copy with one bitmap clear bit inverted left 1 of 33,392 points unproven,
the injected bit, and the script exited 1. The sign-off's first run of the
derivative failed its design check, since the description still listed the
128 x 64 wrapper and with it a macro that the 64-slot store never
elaborates. The generator now lists only the wrapper of the slot count.

2. Synthesis and outline
========================

Synthesis at 941 ps with release 1.1's constraints and recorded operator
choices gave 35,107 cells, 7,435 of them registers, and 4,590.5 um2 of cell
area, against 42,085, 8,741 and 5,402.5 um2 for release 1.1. The outline
followed from it (``make rtb64-outline``):

.. code-block:: text

   rtb64_outline: release 1.0 growth 27.8% (5348.3 um2 synthesized, 6834.6 um2 routed)
   rtb64_outline: reserve 71.9 um2 (release 1.3: 82.9 um2 in 17043 um2 of core)
   rtb64_outline: cells 4590.5 um2 synthesized, 5866.3 um2 expected routed, macros 2340.8 um2
   rtb64_outline: core 102.978 x 143.640 um (14792 um2), aspect 1.395
   rtb64_outline: die 105.138 x 145.800 um (15329 um2)

The floorplan checked every edge's pins against the places at 0.192 um on
its layers before placing them:

.. code-block:: text

   pins: left    555 pins,  1476 places at 0.192 um: M4 738 places (4 tracks of 0.048 um), M6 738 places (3 tracks of 0.064 um)
   pins: right   862 pins,  1476 places at 0.192 um: M4 738 places (4 tracks of 0.048 um), M6 738 places (3 tracks of 0.064 um)
   pins: bottom   79 pins,   286 places at 0.192 um: M5 143 places (4 tracks of 0.048 um), M7 143 places (3 tracks of 0.064 um)
   pins: top      21 pins,  1052 places at 0.192 um: M5 526 places (4 tracks of 0.048 um), M7 526 places (3 tracks of 0.064 um)

The first placement measured 53.84%, inside the band of 3 points around
56%, so the outline was kept and joined the configuration as the goal
``die_area_um2`` at most 15,330. The routed layout measures 55.71%.

3. Reserve
==========

The first layout's reserve check failed on the final DEF:

.. code-block:: text

   check_spares: FAIL reach port_clk_west_buffer is 23.00 um from its second cluster, over 21.2 um

The tree stage adds that buffer beside the west forwarded clock pin, which
lies near the south-west corner on this outline, after the reserve is
placed, so the reserve stage never saw it. The stage now counts each pin
that the settings list (``spare_pin_cells``) as the buffer that will stand
beside it. Release 1.3 lists none and keeps its DEF (3013fd0d). With the pin
counted the stage added one cluster:

.. code-block:: text

   spare: 51 clusters, 686 cells, 115 SLVT, 5 added for reach
   check_spares: PASS, 51 clusters, 686 cells, second cluster within 19.19 um

4. Stages
=========

Each stage of the layout, from ``make rtb64-final`` at 8 threads, is given
below. Two later rebuilds from the same sources gave the same final DEF byte
for byte.

==================  ======  ==========  ===========
Stage               Cells   Area (um2)  Utilization
==================  ======  ==========  ===========
2_1_floorplan       38,914  7,042.6     47.61%
3_1_place           42,950  7,886.3     53.32%
3_1_spare           43,636  7,963.1     53.83%
3_3_detail_place    43,646  7,964.0     53.84%
4_3_cts_repair      45,726  8,174.2     55.26%
5_2_route           46,154  8,185.1     55.34%
6_final             47,098  8,240.0     55.71%
==================  ======  ==========  ===========

5. Mutants and bench build time
===============================

The full draw left one survivor and the draw in the units that the slot
count changes two. Decoder 7's clear range kept slot nibble 4 when its end
fell at or below nibble 4, and decoder 1's pop condition was stuck at 0 in
the logic of its queue slots. The counters bench gained ``+test=ranges``
and ``+test=queues``, which take every receiver through every end nibble
and through several queued SREJs. Each fails at both sizes on a copy of the
RTL with the fault written by hand, the second with every entry's slot held
on a pop:

.. code-block:: text

   BENCH FAIL ranges: receiver 7 to flit 16 (slot 16) from flit 1007: selective acknowledges of flits 16 to 31 gave 16 credits in 15 cycles, expected 1 in each of 16
   BENCH FAIL queues: flit 25 poisoned without a double error at 279.217 ns (port cycle 232)

The clear-range mutant is caught from then on (the full draw of the record
run caught 30 of 30 and 20 of 20). The queue mutant as drawn still survives
the draw of run 028. It acts only on the last entry's slot, which a pop
empties and the next push writes before any read, as release 1.4's mutant
98 does (run 025), so the hand-written fault was wider than the drawn one.
It stays listed.

The main bench held every test in one process, which the simulator compiled
as one function of 150,338 lines in 10 min 12 s. With a process per test it
builds in 51 s, and the REJ bench in 105 s instead of 273 s. Every run
passes as before at 64 and 128 slots.

6. Against release 1.1
======================

Release 1.1 runs at the same clocks and constraints. The table gives both
from their sign-off and own checks; the slack is at SS unless stated.

============================================  ====================  ====================
Figure                                        Release 1.1 (019)     Release 1.5 (027)
============================================  ====================  ====================
cells, synthesized and routed                 42,085, 54,923        35,107, 47,098
cell area, routed (um2)                       6,743.9               5,787.9
die (um2)                                     17,618                15,329
utilization, routed                           56.8%                 55.7%
setup ``func_a``, SS, TT, FF (ps)             +34.5, +279.1,        +107.2, +259.9,
                                              +318.9                +307.3
setup ``func_b``, SS, TT, FF (ps)             +333.5, +423.6,       +312.2, +404.3,
                                              +463.4                +451.8
setup ``scan_shift`` (ps)                     +770.2                +780.3
hold ``func_a``, SS, TT, FF (ps)              +28.6, +17.2, +8.3    +22.1, +14.5, +8.2
hold ``scan_shift``, SS, TT, FF (ps)          +20.4, +11.4, +5.9    +22.1, +14.5, +7.3
insertion, ``func_a`` and ``func_b`` (ps)     242.9, 244.1          236.6, 237.6
skew (ps)                                     29.3                  38.4
clock slew at TT (ps)                         48.7                  46.4
power, workload, TT (mW)                      106.04                103.1
IR drop, VDD and VSS                          1.29%                 1.92%, 2.69%
SLVT share                                    1.03%                 1.96%
spare-cell reserve                            none                  686 cells, 51 clusters
============================================  ====================  ====================

The drop is higher because the same ten macros, at 2.0 mW each, sit in a
core 13% smaller, and the worst point is the middle column's macro 5 on VSS.
Both figures rest on the typical-only macro model and are estimates.

7. Sign-off
===========

The first full run failed only its design check (section 1) and the
missing record. After the fixes, ``signoff run signoff/rtb64.toml --record
-j 7`` on commit fca8758 (22 min 16 s, beside a CI run) gave:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtb64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the directed benches both draws catch 30 of 30 and 20 of 20; the main
bench alone catches 28 and 17. The goals were met: 1.000 flits per cycle
and a die of 15,329 um2 against 15,330. The own checks (``make
rtb64-own-checks``) passed: SLVT 1.96%, insertion and skew within their
limits at every corner, mux gating clean, layout targets on the placed and
final DEF, the reserve, the x-check on RTL, synthesized and final netlists,
scan shift through nine chains (1,056 cycles) and the proof of the final
netlist. The four-seed runs passed 96 of 96 before the REJ bench took a
process per test; the release run repeats them.

8. Not checked
==============

The derivative's main bench runs twelve plusargs under sign-off, and its
ring run as an extra bench, which the release bars do not count. The four
seeds run on the RTL only. The macro's timing and power are the kit's
typical-only view.
