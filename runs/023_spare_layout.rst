..  ==========================================================================
..  023_spare_layout.rst
..  Release 1.3: layout with the spare-cell reserve
..  ==========================================================================

=================================================
Run 023: release 1.3, layout with a spare reserve
=================================================

1. Start
========

Release 1.3 lays out the grade's synthesized netlist anew with the
spare-cell reserve of the specification, section 19. The layout reads
``build/fast/1_synth.v`` itself, the file that release 1.2 lays out. Its
checksum (``1ecded8a...``) equals that of the netlist of run 022, and the
first layout stage of both releases (``3_1_place``, before the reserve) gave
the same 51,972 cells, 9,375.8 um2 and +38.0 ps, so the floorplan, the macro
places and the pins are those of release 1.2.

The layout ran once (``make spare-final``, 8 threads) and its final DEF
(``3013fd0d...``) was signed off in a working copy. A repeat of the stages
from ``3_1_spare`` on, from an empty folder, gave the same DEF byte for
byte. One intermediate repeat at 4 threads, started by a hand-off target,
was stopped before it reached the tree and thrown away, since the layout
repeats exactly only at a fixed thread count.

2. Reserve
==========

The spare stage (``3_1_spare``) found 20 keep-outs (ten macros with their
halos and ten pin strips) and put a grid of 4 columns (x = 15.6, 46.7, 68.7
and 98.5 um) and 12 rows 13.7 um apart over the placed core. Seven of its
48 points lay within 11 um of an extra cluster and were left out. With the
41 grid clusters and the 12 extra ones, the worst logic cell was 28.5 um
from its second cluster, at the core's west edge and at the ring node's
output registers by the ``ring_out`` pins. The reach pass added a cluster
at each and ended at 19.8 um:

.. code-block:: text

   spare: grid of 4 columns at 15.6, 46.7, 68.7, 98.5 um and 12 rows 13.7 um apart
   spare: 41 grid points and 12 extra clusters
   spare: 53 clusters, second-nearest cluster at most 28.5 um, 95th percentile 16.7 um
   spare: 54 clusters, second-nearest cluster at most 20.6 um, 95th percentile 16.7 um
   spare: 55 clusters, second-nearest cluster at most 19.8 um, 95th percentile 16.6 um
   spare: 55 clusters, 741 cells, 130 SLVT, 2 added for reach
   stage 3_1_spare: 52713 cells, 925 SLVT (1.75%), area 9458.7 um2, utilization 55.50%

Trials of the stage on the grade's placed database, in a scratch folder,
decided the grid's form. They are given below, with the clusters added by
the reach pass.

=======================================================  ========  =========  ============
Grid                                                     Clusters  Added      Worst (um)
=======================================================  ========  =========  ============
plan's pitch 21.2 um, centred rows, no decoder extras    44        12, limit  23.3, failed
a column at both edges of each span, edge rows           85        1          19.1
one column per span, edge rows 15 um apart, merge 8 um   59        2          19.8
the same, rows at most 17 um apart                       59        10         20.0
the same, rows at most 19 um apart                       63        18         19.8
one column per span, edge rows 15 um apart, merge 11 um  55        2          19.8
the same, merge 14 um                                    53        3          20.0
=======================================================  ========  =========  ============

The first trial did not match the decoders' escaped register names, so it
lacked their extra clusters. The setting kept (rows at most 15 um apart,
grid points within 11 um of an extra cluster left out) gives the fewest
clusters with the worst cell at 19.8 um, 1.4 um inside the reach, which
leaves room for legalization and the tree. The merge of 14 um saves two
clusters but ends 0.2 um from the limit of the pass.

The plan file of the first run wrote the reason of the ring cluster added
for reach with the DEF's escaped brackets, which is not valid JSON, and
named its unit after its neighbours (decoder). The stage now escapes the
text and names a ring cluster's unit the ring node. The DEF of the stage was
the same before and after that change (``b4365652...``).

3. Stages
=========

The figures below are the flow's own, at SS in ``func_a``, for release 1.2
(run 021) and release 1.3. Up to detailed placement the clocks are ideal.

=================  ===========  ===========  ==========  ==========  ===========
Stage              1.2 setup    1.3 setup    1.3 hold    1.3 cells   1.3 util.
=================  ===========  ===========  ==========  ==========  ===========
3_1_place          +38.0        +38.0                    51,972      55.02%
3_1_spare                                                52,713      55.50%
3_3_detail_place   +15.2        +15.2                    52,723      55.51%
4_3_cts_repair     +19.1        +22.4        +3.1        54,824      56.72%
5_2_route          +18.2        +19.7        +7.4        55,867      57.25%
5_3_eco            +24.7        +29.0        +6.4        55,867      57.25%
5_4_eco_scan       +24.7        +29.0        +5.8        56,052      57.31%
6_final            +24.7        +29.0        +9.5        56,052      57.31%
=================  ===========  ===========  ==========  ==========  ===========

Global routing ended with no overflow on either layout (22.02% of the
resources against 21.88%), and detailed routing with no violation and no
antenna fault. The reserve took 82.9 um2 of cells. The tree, its repairs
and the hold buffers of the 110 spare flops took another 35.9 um2, so the
routed utilization rose by 0.70 points, to 57.31%, inside the stop at 59%.

4. Slack by path class
======================

``make spare-path-classes`` times both final layouts in ``func_a`` at SS on
the router's extraction, every endpoint up to 1 ns of slack listed. The
worst path of each class and the two loops on one register are given
below in ps.

===============================  ===========  ===========
Class                            Release 1.2  Release 1.3
===============================  ===========  ===========
window minimum-offset reduction  +47.7        +69.6
window base mask                 +98.2        +100.2
window head slot                 +32.3        +29.0
window, other registers          +85.1        +75.7
acknowledge bitmap               +59.0        +60.3
decoder queues                   +29.1        +33.9
decoder state                    +24.7        +32.5
CRC error counter                +75.4        +83.2
other port counters              +87.2        +97.8
ring to port crossing            +106.4       +131.6
resend arbiter                   +36.6        +49.7
ingress                          +62.1        +46.8
egress                           +47.8        +45.2
macro paths                      +307.9       +310.8
ports                            +120.0       +127.9
other                            +83.9        +90.5
all                              +24.7        +29.0
loop, CRC error counter          +178.3       +168.8
loop, window base mask           +128.8       +113.1
===============================  ===========  ===========

No class is negative. The tightest are the window head slot (+29.0 ps),
the decoder state (+32.5 ps) and the decoder queues (+33.9 ps), which a
metal-only change in those units must respect.

5. Own checks
=============

``make spare-own-checks counters-netlists`` passed on the final layout.
The lines below are from its log.

.. code-block:: text

   lef_pins: PASS, macro rtb (CLASS BLOCK, ...), 1515 signal pins with 1515 shapes and 2 supply pins with 22 shapes equal ...
   check_slvt: PASS, SLVT share 2.36% is within 35%
   clocks: func_a  slow      8769 sinks  insertion   239.2 ps (limit 350.0)  skew   37.3 ps (limit 80.0)
   clocks: func_b  slow      8769 sinks  insertion   241.2 ps (limit 350.0)  skew   37.3 ps (limit 80.0)
   gating: PASS, every gating check at the mux has at least 0.0 ps of slack
   pass  utilization 57.3%, target 56% within 3 points
   check_spares: PASS, 55 clusters, 741 cells, second cluster within 19.71 um
   XCHECK PASS rate_sel=0 at 645526
   XCHECK PASS rate_sel=1 at 811250
   SCAN PASS 1220 cycles
   equivalence: EQUIVALENT (exit 0), inputs held at scan_en=0 (the checker's full verdict is in tools/logs/)
   counters bitmap on build/fast/6_final.odb: exit 0, BENCH PASS
   counters uncorrectable on build/fast/6_final.odb: exit 0, BENCH PASS
   counters bitmap on build/spare/6_final.odb: exit 0, BENCH PASS
   counters uncorrectable on build/spare/6_final.odb: exit 0, BENCH PASS

The reserve check measured the final layout's worst logic cell (``input532``,
an input buffer at the die's west edge) 19.71 um from its second cluster,
and the 95th percentile at 16.73 um, against the reach of 21.2 um. It found
the clock roots from the functional registers (``u_clock_mux.u_port_clk_or.u_or``
and ``u_clock_mux.u_ring_clock_select.u_select``), the ring clusters'
flops on chain 8 and every other spare flop on chains 0 to 7. It fails the
final layout of release 1.2 with 76 faults (55 missing clusters, 21 reach
faults listed). Nine spare flops reach ``scan_en`` through inverter pairs
that repair put into the enable tree, which the check accepts because the
pairs keep the polarity.

``make own-checks-bad`` refused all eleven bad inputs, the seven of the
reserve check among them:

.. code-block:: text

   spare bad case removed_cell: refused, check_spares: FAIL cluster spare_00 lacks xor
   spare bad case tie_input: refused, check_spares: FAIL tie spare_00_nand0 A is on _10047_, not spare_00_tie_lo
   spare bad case output_joined: refused, check_spares: FAIL output spare_00_nor0 Y drives net _10047_
   spare bad case clock_off_tree: refused, check_spares: FAIL clock spare_00_flop1 CLK comes from _45663_, not the port_clk root ...
   spare bad case chain_skip: refused, check_spares: FAIL chain spare_00_flop0 is on 0 chains
   spare bad case cluster_moved: refused, check_spares: FAIL reach input29 is 23.86 um from its second cluster, over 21.2 um
   spare bad case ring_on_port_clock: refused, check_spares: FAIL clock spare_51_flop0 CLK comes from u_clock_mux.u_port_clk_or.u_or, ...

6. Sign-off
===========

The first run of ``rtb-spare`` passed every check but ``record``, which
had no row for the new configuration. The run with ``--record`` then gave
``SIGNOFF PASS rtb-spare: 29 passed`` and wrote the 14 figures of
``runs/signoff.csv`` (excerpt in ``023_signoff_excerpt.txt``). The
equivalence check compared the final netlist with the grade's synthesized
netlist with ``scan_en`` at 0, and the structure check passed 6 of 6 items
with the reserve declared by ``[[inserted]]`` alone, so no ``[[allow]]``
table and no ``tool:`` item was needed. Setup is +38.8 ps in ``func_a`` at
SS and hold +3.5 ps in ``scan_shift`` at FF, against +33.6 ps and +5.9 ps
for release 1.2. The mutant checks caught 100% of the main draw and 95% of
the control draw by the design's own bench alone, as for release 1.2.

Not run in this record: the DRC seeds beyond the sign-off draw, and the
full ``make signoff`` from a clean checkout, which is run 024.
