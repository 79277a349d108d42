..  ==========================================================================
..  release_notes.rst
..  Release history and sign-off runs of Thornaby-RTB
..  ==========================================================================

=============================
Thornaby-RTB release notes
=============================

Six releases of Thornaby-RTB are built from one tree: the block at
1.0625 GHz (release 1.0), the same block with ECO 1 (release 1.1), a
1.25 GHz grade of release 1.1 (release 1.2), that grade with a reserve of
spare cells for metal-only fixes (release 1.3), release 1.3 with REJ
accepted by a metal-only change (release 1.4), and a 64-slot derivative of
release 1.4 on its own outline (release 1.5). These notes give the history
of each release, the runs that signed them off, and the sources and details
behind the table of targets and results.

1. Release 1.0
==============

Release 1.0 is the block at 1.0625 GHz (941 ps). Its layout is built in
``build/rtb`` and signed off by ``signoff/rtb.toml``, the configuration
``rtb``. Run 017, from a clean checkout of commit b9539e1, gave
``SIGNOFF PASS rtb: 29 passed``. Its figures were the same in runs 019 and
022.

The checksum of the final layout is kept in ``eco/release_1.0.sha256``, and
``make release-1.0-check`` compares each rebuild with it. Release 1.0 alone
is built by ``make own-checks``, which puts its layout, views and own checks
in ``build/rtb``, and is signed off by ``signoff run signoff/rtb.toml``. Its
sources, flow and constraints are those of the release.

2. Release 1.1
==============

Release 1.1 is release 1.0 with ECO 1, which adds the CRC error registers
``CRC_ERROR_COUNT`` (0x0F) and ``CRC_ERROR_RX`` (0x20) of the Thornaby-RTB
interface specification, section 6.3. They count the ack words with a bad
CRC from each receiver. ECO 1 is made on the 1.0 database in ``build/eco1``
and is signed off by ``signoff/rtb_eco1.toml``, the configuration
``rtb-eco1``. The checksum of its final layout is kept in
``eco/release_1.1.sha256``.

The released RTL and bench are unchanged, and the flow still rebuilds the
1.0 and 1.1 layouts to their checksums. The changes of ECO 1 to the RTL,
model, vectors and bench are kept in ``eco/eco1.patch``, which make applies
to a copy in ``build/eco1/src``.

Run 019, from a clean checkout of commit 19f94e1, signed off both
configurations and gave ``SIGNOFF PASS rtb-eco1: 30 passed``. ECO 1 changed
release 1.0 as the table below gives, from the sign-off of both
configurations in run 019. The bounds are those of the Thornaby-RTB
specification, section 17.3.

==========================================  ===================  ===================================
Figure                                      Release 1.0          Release 1.1 (run 019)
                                            (runs 017 and 019)
==========================================  ===================  ===================================
Cells added, removed, moved, resized                             657, 335, 0, 0 (bounds 1,184, 335,
                                                                 0, 0)
Nets rerouted                                                    2,538 (bound 6,968)
Registers                                   8,709                8,741
Synthesized cells                           41,395               42,075
Cell area                                   6,703.8 um2          6,743.9 um2
Routed utilization                          56.6%                56.8%
Setup slack, ``func_a``, SS                 +83.0 ps             +34.5 ps (the new counter)
Setup slack, ``func_b``, SS                 +310.9 ps            +333.5 ps
Hold slack, worst (FF, ``scan_shift``)      +6.1 ps              +5.9 ps
Power, workload, TT                         106.38 mW            106.04 mW
Static IR drop                              1.29%                1.29%
==========================================  ===================  ===================================

3. Release 1.2
==============

Release 1.2 is a faster grade of release 1.1 for base dies whose links
train at 1.25 GHz (the Thornaby-RTB specification, section 18). It has the
same function and abstract as release 1.1, with ``pll_a_clk`` and
``port_clk`` at 800 ps in ``func_a``. It is laid out anew from synthesis on
in ``build/fast``, with the outline and pins of release 1.1, and is signed
off by ``signoff/rtb_fast.toml``, the configuration ``rtb-fast``.

Release 1.2 builds the same patched copy as release 1.1. It has its own
constraint set (``constraints/fast/``, with the A period set once), its own
settings variant (``flow/fast_settings.tcl``) and its own design
description, which ``scripts/fast_design.py`` generates with ``pll_a_clk``
at 0.800 ns.

The baseline was release 1.1 timed at 800 ps, which gave −131.6 ps with
2,269 failing endpoints (run 020). The first layout attempt met the period
(run 021). Synthesis at 800 ps and a new layout with the released settings
closed every path class of the baseline. The later measures of the
specification, section 18.6, were therefore not applied. These are a placed
cluster of the window and bitmap, a region for the counter, SLVT beyond the
choice of repair, and useful skew. No second attempt was made.

The grade's repair keeps the released behaviour of sizing cells across the
design for slack and area, not only on the failing cones as the
specification, section 18.6, asks. The area stayed below that of release
1.1.

The grade's constraint set, design description, settings, mode lists and
sign-off configuration are complete. So are the baseline and its path
classes, the layout, its own checks, its hand-off views with the LEF pins
compared, and its sign-off with every goal.

4. Release 1.3
==============

Release 1.3 is release 1.2 with a reserve of spare cells, so that a
functional fix found late can be made by a metal-only change (the
Thornaby-RTB specification, section 19). It has the function, netlist,
limits and period goal of release 1.2 and the abstract of release 1.1. It is
a new layout of the grade's synthesized netlist in ``build/spare``, with the
settings variant ``flow/spare_settings.tcl``, and is signed off by
``signoff/rtb_spare.toml``, the configuration ``rtb-spare``.

A layout stage after global placement (``flow/spare.tcl``) finds the macros,
their halos and pin strips in the database, puts a grid over the placed
core, adds clusters in the ack decoders, bitmap, window and ring node, and
adds clusters where a logic cell still lacks two within 21.2 um. It placed
55 clusters of 13 or 14 cells (741 cells, 130 of them SLVT, 82.9 um2) as
fixed cells, tied their inputs low and hung their 110 flops on the root net
of their clock, so that the tree and the scan stitch took them like the
functional flops. The plan had estimated about 42 clusters. The difference
comes from rows at both core edges and columns confined to the spans
between the macro columns, which the reach at the edges needs (run 023).

The layout gives +38.8 ps of setup in ``func_a`` at SS against +33.6 ps for
release 1.2, and +3.5 ps of hold in ``scan_shift`` at FF against +5.9 ps.
Routed utilization is 57.31%, 0.70 points above release 1.2. No path class
and neither loop on one register has a negative slack. The tightest classes
are the window head slot (+29.0 ps), the decoder state (+32.5 ps) and the
decoder queues (+33.9 ps). The project's reserve check finds every logic cell within
19.71 um of its second cluster (95th percentile 16.73 um), and every spare
flop on its tree and chain. The equivalence and structure checks of the
sign-off command pass with the reserve declared by ``[[inserted]]`` alone.

5. Release 1.4
==============

Release 1.4 is release 1.3 with one change of function, a REJ word taken
as a cumulative acknowledge and an SREJ of N(R) (specification, section
20), made as a metal-only change on release 1.3's routed layout. The
protocol models took REJ first, then the patch ``eco/eco2.patch`` changed
the decoder, the reference model, the vectors and the main bench, and the
directed REJ bench was written from the specification. The patched RTL was
resynthesized at 800 ps with the grade's operator choices and is the
reference of the sign-off equivalence check.

A scripted stage found the patch points of each decoder by query from its
word register bits 2, 3 and 15, and took 16 spare gates (11 SLVT) from four
decoder clusters, at most 7.8 um from the gates that they feed. The changed
nets were routed alone with every other net held as it was, and spliced
into the patched DEF (run 025). The table below compares release 1.4 with
release 1.3 from the sign-off record of run 025.

============================================  ========================  ========================
Figure                                        1.3, run 024              1.4, run 025
============================================  ========================  ========================
Setup slack, ``func_a``, SS, TT, FF           +38.8, +204.2, +247.2     +38.8, +204.4, +246.9
Setup slack, ``func_b``, SS, TT, FF           +345.2, +419.2, +462.1    +345.1, +419.4, +461.9
Setup slack, ``scan_shift``                   +640.7                    +640.7
Hold slack, ``func_a`` and ``func_b``, FF     +9.2                      +9.2
Hold slack, ``scan_shift``, FF                +3.5                      +3.4
Worst patch path, setup SS, hold FF           (unused)                  +29.5, +52.3 (flow)
Cells, cell area                              51,564, 6,827.4 um2       unchanged (frozen)
Spare cells used and left                     0, 741                    16, 725 (119 SLVT)
Nets rerouted                                                           63 (goal 63)
Masks changed                                                           M2 to M7, V1 to V6
Wire length                                   403,986 um                404,337 um
Power, workload, TT                           120.7 mW                  120.7 mW
Static IR drop                                1.46%                     1.46%
============================================  ========================  ========================

Every patch path keeps at least 29.5 ps of setup at SS and 52.3 ps of hold
at FF by the flow's timing (``make eco2-paths``). By path class
(``make eco2-path-classes``) the decoder state paths, which run through the
patch points, fell from +32.5 to +29.5 ps and the decoder queues from
+33.9 to +33.5 ps. The other classes moved by 2.3 ps at most, from the new
wires' coupling, and the worst path of the design stayed at +29.0 ps. Both
loops on one register kept their slack (CRC error counter +168.8 ps, base
mask +113.1 ps). Hold in ``scan_shift`` at FF fell by 0.08 ps on a path of
the ring node that the patch does not touch.

The sign-off equivalence check leaves one register of the egress CRC-32
partial sums undecided, which the patch does not change. It stands as a
'tool:' row, and the project's equivalence check, which proves the final
netlist equal to the patched RTL, stands in for it. Release 1.4 is
therefore not signed off (``SIGNOFF OPEN``).

6. Release 1.5
==============

Release 1.5 is release 1.4's function at 64 slots, with ten 64 x 64 macros,
on an outline of its own (specification, section 21). Its patch
``eco/rtb64.patch`` derives every slot width from ``SLOTS`` and makes the
three benches take ``SLOTS`` as a parameter. At 128 slots the patched RTL
is proved equal to release 1.4's. The derivative is synthesized at 941 ps
with release 1.1's constraints and operator choices and laid out anew with
release 1.3's reserve stage. Run 027 gives the outline derivation, the
reserve fix for the west forwarded clock's buffer, the two mutants that got
better tests, and the derivative against release 1.1. It signed release 1.5
off in a working copy (``SIGNOFF PASS rtb64: 28 passed``), and the release
run 028 signed it off from a clean clone of 5bb80fe (``SIGNOFF PASS rtb64:
29 passed``, the lock check included).

7. Sign-off of the releases
===========================

``make signoff`` on a clean checkout of commit 7f1fe6e rebuilt the four
releases from synthesis to GDS and the hand-off views (run 024, 122 min
11 s). It found releases 1.0, 1.1 and 1.2 equal to their checksums, passed
the four sets of own checks and the directed bench on the final netlists of
releases 1.2 and 1.3, and gave the verdicts below with every goal met. Its
record and excerpt are in ``runs/``. The layout of release 1.3 and every
generated document equal those of run 023 byte for byte, and later commits
add records, documents and tool logs only.

=======  =======================================  ======================
Release  Verdict, run 024                         Earlier release runs
=======  =======================================  ======================
1.0      ``SIGNOFF PASS rtb: 29 passed``          017, 019 and 022
1.1      ``SIGNOFF PASS rtb-eco1: 30 passed``     019 and 022
1.2      ``SIGNOFF PASS rtb-fast: 30 passed``     022
1.3      ``SIGNOFF PASS rtb-spare: 30 passed``    none
=======  =======================================  ======================

Run 022 (commit 44605d3, 82 min 56 s) had signed off releases 1.0 to 1.2
in the same way, with the grade's layout equal to that of run 021.

``make signoff`` on a clean clone of commit 7cd5d5a (run 026, 180 min 8 s) rebuilt the five releases, found releases 1.0 to 1.3
equal to their checksums and the layout of release 1.4 equal to run 025's,
and passed the five sets of own checks and the directed benches on the
final netlists. It gave ``SIGNOFF PASS`` for releases 1.0 (28 checks, the
lock check run apart), 1.1, 1.2 and 1.3 (30 checks each), and
``SIGNOFF OPEN rtb-eco2: 29 passed`` for release 1.4, whose equivalence
check stays open on a 'tool:' row (section 5).

``make signoff`` on a clean clone of commit 5bb80fe (run 028, stopped after 152 min)
rebuilt the six releases, found releases 1.0 to 1.4 equal to their
checksums and the layout of release 1.5 equal to run 027's, and ran the six
sign-off runs, the six sets of own checks, the two targeted draws and the
bad cases side by side. It gave ``SIGNOFF PASS`` for releases 1.0 (29
checks, the lock check included), 1.1 and 1.2 (30 each) and 1.5 (29), and
``SIGNOFF OPEN rtb-eco2: 29 passed`` for release 1.4, on the same 'tool:'
row. Every own check passed and refused its bad input. Release 1.3's
sign-off run had passed 24 checks with none failed and was still in its
last timing audit when the session had to end, so the run gives no verdict
for it. Its layout equals its checksum, and its last verdict is run 026's.

The main bench alone leaves one mutant in each of two draws, and sees it
only when its timing happens to expose it. In the ECO draw this is bitmap
bit (121, 3) stuck at 0, and in the grade's control draw it is bit 2 of
``UNCORRECTABLE_COUNT`` inverted. The directed bench
``tests/rtb_counters_tb.sv``, an extra bench of the configurations of
releases 1.1 to 1.3, catches both at 0.941 and 0.800 ns. The sign-off
command counts an extra bench everywhere but in a ``--release`` run, and
runs it on the RTL alone. ``make signoff`` therefore also runs its two runs
on the final netlists of releases 1.2 and 1.3 (``make counters-netlists``),
which passed in run 024.

The mutants caught in each release are given below, against the bars of 26
of 30 and 14 of 20.

==========  ==============================  ==============================
Release     Main bench alone                With the directed bench
==========  ==============================  ==============================
1.1         29 of 30, 20 of 20              30 of 30, 20 of 20 (run 022)
1.2         30 of 30, 19 of 20 (control)    30 of 30, 20 of 20 (run 022)
1.3         30 of 30, 19 of 20 (control)    30 of 30, 20 of 20 (run 024)
1.4         30 of 30, 19 of 20 (control)    30 of 30, 20 of 20 (run 025)
1.5         28 of 30, 17 of 20              30 of 30, 20 of 20 (run 028)
==========  ==============================  ==============================

For release 1.4 a further draw, with every module kept but the top, the
control unit and the decoder (``make eco2-decoder-mutants``), catches 29 of
30 and 19 of 20 with the REJ and counters benches beside the main bench.
Its two survivors change nothing that the design can reach (run 025).

For release 1.5 a draw in the units that the slot count changes (``make
rtb64-slots-mutants``) catches 30 of 30 and 19 of 20 with the directed
benches (run 028). Its survivor, mutant 101, holds decoder 1's pop condition
at 0 in the logic of its queue slots, which as drawn acts only on the last
entry's slot, the case of release 1.4's mutant 98.

Apart from these two draws, only the default draw of mutants was run on the
new logic.

8. What the sign-off command sampled or estimated
=================================================

The sign-off command says in its notes what it left out or estimated. The
notes for releases 1.0 to 1.3 are given below.

=============  ==================================================================
Check          Note
=============  ==================================================================
drc            The deck ran on 39 of the die's 192 windows of 10 um, drawn by
               seed and weighted to wired windows. The markers of the 14 rules
               that stock blocks break too (27,853, 29,006 and 28,671) are not
               judged. The SRAM macros are black boxes taken as their LEF pins.
               With further seeds, 151 windows of the release 1.1 layout (run
               019), 154 of the release 1.2 layout (runs 021 and 022) and 155
               of the release 1.3 layout (runs 023 and 024) were checked in
               all, with no marker. Release 1.3 has 28,858 stock markers.
lvs            The kit has no LVS deck. Metal and vias were traced to the
               cells' pins, and no device was extracted. The macros are black
               boxes.
rtl            Compared with ``scan_en`` at 0, with the scan outputs not
               compared. It is not a full proof, because 290 of 28,231 (1.0),
               296 of 28,327 (1.1), 236 of 28,327 (1.2) and 235 of 28,384
               (1.3) compare points rest on 20,000 random cycles. These are the Hsiao check and
               correction registers of egress stages 2 and 3 and the ingress
               write data. The project's equivalence check proves each whole
               final netlist equal to its RTL, these registers included.
equiv          Compared with ``scan_en`` at 0, with the scan outputs not
               compared.
slack          Paths that touch the SRAM macro are estimates, because its
               timing views are typical only.
power, ir      Activity comes from a run without cell delays, so glitch power
               is left out. The macro's power is its Liberty figure plus the
               specified 2.0 mW, so power and IR drop are estimates. IR drop is
               static, with ideal supplies on the 11 M9 pin shapes of each
               rail.
corners        One set of RC rules serves the slow and the fast corner.
crossings      Structure only. Gray coding, pulse widths and data stability
               are left to the bench. ``ring_node_id`` is static on its stated
               reason, not verified. The scan inputs and ``scan_mode`` are
               taken as 0.
constrained    The resets, ``rate_sel`` and ``ring_node_id`` are timed by
               ``set_max_delay`` alone.
exceptions     Paths through three disabled arcs of the constraints are not
               timed.
electrical     Neither Liberty nor the constraints limit fanout.
routing        Nets with a non-default rule were held to the LEF's spacing,
               not to the rule's.
coverage       37 points in constant functions, or in code that constants
               switch off, are not counted.
size           41,305 (1.0), 41,977 (1.1), 42,834 (1.2) and 42,834 (1.3) of
               the 100,000 cells planned. The spare cells are added in the
               layout and are not counted.
=============  ==================================================================

At 1.25 GHz the added 2.0 mW of each macro would scale to about 2.35 mW,
which the drop check does not count. For the ten macros this is 3.5 mW,
about 3% of the workload power, and it would raise the grade's drop to about
1.5%.

9. Targets and results in detail
================================

The source of each figure in the table of targets and results, and the
details that the table leaves out, are given below. The figures of release
1.3 come from run 024, whose layout equals that of run 023, and those of
release 1.4 from run 025. Times are at SS
(0.63 V, 100 C) with 5% OCV unless stated.

=====================================  =================================  ============================================
Target                                 Source                             Details
=====================================  =================================  ============================================
Period, ``func_a``                     sign-off goals                     941 ps is 1.0625 GHz, and 800 ps is 1.25
                                                                          GHz. The goal ``period_ns`` at most 0.800
                                                                          was met for releases 1.2 and 1.3.
Setup slack, ``func_a``                sign-off slack                     TNS 0 for release 1.1.
Setup slack, ``func_b``                sign-off slack                     At the reduced rate, 800 MHz (1.25 ns).
Setup slack, ``scan_shift``            sign-off slack
Hold slack                             sign-off slack                     With 8 ps of hold uncertainty.
Throughput                             bench workload                     Release 1.2 at 800 ps.
Ack to freed-slot credit               bench assertion, window and        Counted as the Thornaby-RTB interface
                                       selective runs                     specification, section 10, defines it.
SREJ to resent flit                    bench assertion, resend and
                                       window runs
Insertion delay                        ``scripts/measure_clocks.tcl``     From each PLL pin, at SS, on the routed
                                                                          extraction.
Clock skew                             ``scripts/measure_clocks.tcl``     On the routed extraction.
Clock slew at TT                       sign-off clocks
SLVT share                             ``scripts/check_slvt.py``
Utilization                            sign-off placement                 A band of 3 points, with a stop at 59% for
                                                                          release 1.2. Release 1.0 was 54.6% placed.
Die area                               sign-off goals                     17,618 um2 (112.698 x 156.330 um) in all
                                                                          three releases.
Aspect ratio                           ``tests/check_layout_targets.py``  1.395 (core 110.538 x 154.170 um), with the
                                                                          east and west edges long.
Cell area                              sign-off placement                 Release 1.2 may add about 370 um2 over
                                                                          release 1.1 at most.
Power, workload, TT                    sign-off power                     An estimate.
Static IR drop                         sign-off ir                        An estimate, 9.1 mV in release 1.1. Release
                                                                          1.2 has 1.47% on VSS and 1.46% on VDD.
Signal layers                          sign-off routing, layout-target    M1 to M7 for signals, M8 and M9 for power.
                                       check
Abstract                               sign-off frozen,                   Ports, pin order, pins and outline of
                                       ``scripts/compare_lef_pins.py``    release 1.2 unchanged from release 1.1, with
                                                                          the 1,515 signal and 2 supply pins of the
                                                                          LEF equal.
Clock gating at the mux gates          ``scripts/check_gating.tcl``       Enable setup and hold met at every corner.
                                                                          At 800 ps the worst are a gate A enable
                                                                          setup of 638.4 ps and hold of 43.4 ps.
Rate switch A to B to A                bench rate run, sign-off gatesim   No loss, duplicate or runt pulse. It passes
                                                                          on the RTL, synthesized and final netlists
                                                                          of release 1.1.
No unknown control output after reset  xcheck on the RTL and synthesized  None. Release 1.1 was checked on the patched
                                       netlist                            RTL by ``make eco-own-checks``.
Scan shift through nine chains         ``make scan-shift``                Release 1.1 has 1,081, 1,075, 1,075, 1,075,
                                                                          1,074, 1,092, 1,084, 1,075 and 77 flops on
                                                                          the ECO layout, and release 1.2 has 1,078 or
                                                                          1,079 flops, and 77. All pass.
CRC error registers                    patched bench, sign-off bench and  As the Thornaby-RTB interface specification,
                                       gatesim                            sections 6.3 and 9, require. The bench
                                                                          checks pass on the RTL, synthesized and
                                                                          final netlists of release 1.1.
ECO figures                            sign-off frozen and goals          Section 2 gives them against their bounds.
Equivalence                            sign-off equiv and rtl, ``make     The final netlist of each release is proven
                                       equiv-place``                      equal to its RTL.
Mutants                                sign-off mutants                   Section 7 gives them with the directed
                                                                          bench.
DRC and LVS                            sign-off drc and lvs, ``make drc-  DRC runs on 39 windows in sign-off. Further
                                       seeds``                            seeds checked 151 of 192 windows of release
                                                                          1.1, 154 of release 1.2 and 155 of release
                                                                          1.3.
Size                                   sign-off size and placement        Release 1.1 has 50,435 routed cells plus
                                                                          4,488 taps and 10 macros. Release 1.3 has
                                                                          51,564, the 741 spare cells among them.
Spare-cell reserve                     ``make spare-check``               Worst and 95th-percentile distance of a
                                                                          logic cell to its second cluster, over
                                                                          the 50,778 logic cells of the final
                                                                          layout (specification, section 19.6).
=====================================  =================================  ============================================

The README's table gives the slow corner and releases 1.2 to 1.4. The
other corners of those releases are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.2, run 022
     - 1.3, run 024
     - 1.4, run 025
   * - Setup slack, func_a, TT and FF (ps)
     - +204.0, +250.4
     - +204.2, +247.2
     - +204.4, +246.9
   * - Setup slack, func_b, TT and FF (ps)
     - +419.0, +465.4
     - +419.2, +462.1
     - +419.4, +461.9
   * - Hold slack, func_a and func_b, TT and SS (ps)
     - +16.5, +27.1
     - +15.4, +24.5
     - +15.4, +24.5
   * - Hold slack, scan_shift, TT and SS (ps)
     - +16.3, +27.1
     - +15.4, +24.5
     - +15.4, +24.5

The figures of releases 1.0 (run 017) and 1.1 (run 019) are given below.
Release 1.0 is given where ECO 1 moved a figure.

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 28

   * - Target
     - Required
     - 1.0, run 017
     - 1.1, run 019
   * - Period, func_a (ps)
     - 941, 800 for 1.2 and 1.3
     - 941
     - 941
   * - Setup slack, func_a (ps)
     - 0 or more
     - +83.0
     - +34.5, +279.1 TT, +318.9 FF
   * - Setup slack, func_b at 1.25 ns (ps)
     - 0 or more
     - +310.9
     - +333.5, +423.6 TT, +463.4 FF
   * - Setup slack, scan_shift (ps)
     - 0 or more
     -  
     - +770.2
   * - Hold slack, func_a and func_b (ps)
     - 0 or more
     -  
     - +8.3 FF, +17.2 TT, +28.6
   * - Hold slack, scan_shift (ps)
     - 0 or more
     - +6.1 FF
     - +5.9 FF, +11.4 TT, +20.4
   * - Throughput (flits per cycle)
     - 1
     -  
     - 1.000
   * - Ack to freed-slot credit (cycles)
     - 7 or fewer
     -  
     - 6
   * - SREJ to resent flit (cycles)
     - 11 or fewer
     -  
     - 9
   * - Insertion delay, func_a and func_b (ps)
     - 350 or less
     - 241.0, 242.0
     - 242.9, 244.1
   * - Clock skew (ps)
     - 80 or less
     - 27.3
     - 29.3
   * - Clock slew at TT (ps)
     - 60 or less
     -  
     - 48.7
   * - SLVT share
     - 35% or less
     - 0.98%
     - 1.03%
   * - Utilization, routed
     - 56% (band of 3 points)
     - 56.6%
     - 56.8%
   * - Die area (um2)
     - 17,620 or less
     - 17,618
     - unchanged
   * - Aspect ratio
     - 1.4 or less
     - 1.395
     - unchanged
   * - Cell area (um2)
     - 1.2 at most about 370 over 1.1
     - 6,703.8
     - 6,743.9
   * - Power, workload, TT (mW)
     -  
     - 106.38
     - 106.04
   * - Static IR drop
     - 3% per rail
     - 1.29%
     - 1.29%
   * - Signal layers
     - M1 to M7
     -  
     - met
   * - Clock gating at the mux
     - clean in func_a and func_b
     - pass
     - pass
   * - Unknown control output after reset
     - none
     - none
     - none
   * - Scan shift, nine chains
     - every chain
     - pass
     - pass
   * - Equivalence to the RTL
     - final netlist
     - proven
     - proven
   * - Mutants caught by the main bench
     - 26 of 30, 14 of 20
     -  
     - 29 of 30, 20 of 20
   * - DRC and LVS
     - no error beyond a stock block's
     -  
     - pass
   * - Size (instances)
     - about 50,000
     - 41,395 synthesized
     - 42,075 synthesized, 50,435 routed

The figures of releases 1.2 and 1.3, from runs 022 and 024, are given
below, with the sources of the table above.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Target
     - Required
     - 1.2, run 022
     - 1.3, run 024
   * - Period, func_a (ps)
     - 941, 800 from 1.2 on
     - 800
     - 800
   * - Setup slack, func_a (ps)
     - 0 or more
     - +33.6
     - +38.8
   * - Setup slack, func_b at 1.25 ns (ps)
     - 0 or more
     - +335.2
     - +345.2
   * - Setup slack, scan_shift (ps)
     - 0 or more
     - +639.8
     - +640.7
   * - Hold slack at FF, func_a and func_b (ps)
     - 0 or more
     - +7.5
     - +9.2
   * - Hold slack at FF, scan_shift (ps)
     - 0 or more
     - +5.9
     - +3.5
   * - Throughput (flits per cycle)
     - 1
     - 1.000
     - 1.000
   * - Ack to freed-slot credit (cycles)
     - 7 or fewer
     -  
     -  
   * - SREJ to resent flit (cycles)
     - 11 or fewer
     -  
     -  
   * - Insertion delay, func_a and func_b (ps)
     - 350 or less
     - 241.4, 243.1
     - 239.2, 241.2
   * - Clock skew (ps)
     - 80 or less
     - 35.4
     - 37.3
   * - Clock slew at TT (ps)
     - 60 or less
     - 45.8
     - 45.4
   * - SLVT share
     - 35% or less
     - 1.93%
     - 2.36%
   * - Utilization, routed
     - 56% (band of 3 points)
     - 56.6%
     - 57.3%
   * - Die area and aspect ratio
     - 17,620 um2, 1.4
     - unchanged
     - unchanged
   * - Cell area (um2)
     - 1.2 at most about 370 over 1.1
     - 6,708.6
     - 6,827.4
   * - Power, workload, TT (mW)
     -  
     - 120.3
     - 120.7
   * - Static IR drop
     - 3% per rail
     - 1.47%
     - 1.46%
   * - Signal layers
     - M1 to M7
     -  
     - met
   * - Abstract
     - equal to 1.1 from 1.2 on
     - equal
     - equal
   * - Clock gating at the mux
     - clean in func_a and func_b
     - pass
     - pass
   * - Unknown control output after reset
     - none
     - none
     - none
   * - Scan shift, nine chains
     - every chain
     - pass
     - pass
   * - Equivalence to the RTL
     - final netlist
     - proven
     - proven
   * - Mutants caught by the main bench
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - DRC and LVS
     - no error beyond a stock block's
     - pass
     - pass
   * - Cells, synthesized and routed
     - about 50,000
     - 43,069, 50,722
     - 43,069, 51,564
   * - Spare-cell reserve, checked
     - two clusters within 21.2 um of every logic cell
     -  
     - 741 cells (130 SLVT) in 55 clusters, 19.7 um
   * - REJ bench, RTL and final netlist
     - every run
     -  
     -  
   * - Nets rerouted by the patch
     - at most 63, the nets it connects
     -  
     -  
   * - Cells added, removed, moved, resized
     - 0
     -  
     -  
   * - Masks changed
     - M1 to M7 and vias at most
     -  
     -  

10. Building and testing
========================

The test command, which CI runs, is ``make test``. From release 1.5 on it
runs the derivative's lock, design, bench, coverage and mutant checks (the
main bench with the ring run, counters and REJ benches at 64 slots), the
derivative's flow through placement with the reserve check, the early check
and the floorplan and scan targets, and the equivalence of its placed
netlist against its RTL. It also runs release 1.0's placement with the
floorplan and scan targets, the patched model's vector files of releases
1.1 and 1.4, and release 1.3's flow through placement with the reserve
check, the early check and the layout targets. The derivative shares
release 1.0's units and constraints, so its draw, early check and placed
proof stand for release 1.0's, and release 1.3's flow through placement,
on the grade's netlist and constraints, stands for release 1.2's.

CI leaves to ``make signoff`` the routed layouts' own checks, the hand-off
views, the release benches and their mutant draws, the draws around release
1.4's decoder and around the derivative's slot logic, the four-seed runs,
the proof of the derivative's patch at 128 slots, the directed benches on
netlists, the checksums, release 1.4's patch and routing stages, and the
rest of every sign-off. ``.ci/run`` with an empty HOME passed 8 of 8 steps
on a clean clone of commit fca8758 in 14 min 47 s at 8 threads, run beside
the derivative's record sign-off at 7 threads, so the machine was not idle.
Earlier figures: 12 min 59 s at 8 threads for release 1.2 (9 steps),
17 min 9 s at 8 threads for release 1.3 (10 steps), and 23 min 48 s at 4
threads beside run 026 for release 1.4 (11 steps).

The make targets are listed below. ``build/`` holds every result and is not
committed. It may be a link to a folder elsewhere.

==============================================  ===========================================================
Target                                          What it does
==============================================  ===========================================================
``make bench``                                  the twelve testbench runs under the sign-off command
``make place``                                  synthesis, floorplan, scan, power grid and placement
``make placed_timing``                          placed timing in every mode
``make picture``                                ``doc/layout.png`` by unit and ``runs/layout_routed.png``
                                                from the final layout
``make model``                                  the Murphi models of the ack protocol and the window
                                                pipeline (outside CI)
``make equiv-synth``, ``make equiv-place``      equivalence of the netlists against the RTL
``make xcheck-rtl``, ``make xcheck-synth``      four-state check that no control output is unknown after
                                                reset
``make scan-shift``                             a pattern through each of the nine scan chains
``make handoff``                                release 1.1: GDS, abstract, netlist, SPEF, Liberty and SDC
                                                views, final timing reports, the ECO picture and the
                                                hand-off tables, from the ECO layout
``make handoff-1.0``                            the same views of release 1.0 alone, with its pictures, in
                                                ``build/rtb``
``make eco-src``, ``make eco-synth``,           the patched copy of the released sources, its synthesis,
``make eco-final``                              and the ECO stages on the release 1.0 layout
``make eco-bench``, ``make eco-mutants``,       the ECO configuration's bench, coverage and mutants on the
``make eco-vectors``                            patched copy, and its vector files against the patched
                                                model
``make eco-frozen``, ``make eco-frozen-check``  the frozen table of the ECO sign-off from the patch, and
                                                its check
``make own-checks``, ``make eco-own-checks``    the project's own checks on the final layout of release
                                                1.0 and of the ECO
``make own-checks-bad``                         each own check on an input that it must refuse
                                                (seventeen cases)
``make release-1.0-check`` to                   the rebuilt release 1.0 to 1.4 layouts against their
``make release-1.4-check``                      checksums
``make fast-STAGE``                             any stage or report of the flow for release 1.2 in
                                                ``build/fast``, such as ``fast-synth``,
                                                ``fast-detail_place`` or ``fast-final``
``make fast-bench``, ``make fast-early``        the grade's bench at 800 ps, and its flow through
                                                placement with the early check and the layout targets
``make fast-path-classes``                      release 1.1 timed against the grade's constraints, and
                                                each stage of the grade, by path class
``make handoff-fast``                           release 1.2: GDS, abstract (pins compared with release
                                                1.1), netlist, SPEF, Liberty and SDC by mode, picture and
                                                hand-off tables
``make fast-own-checks``                        the project's own checks on the final layout of release
                                                1.2
``make drc-seeds``                              the DRC check on further seeds of sampled windows, and the
                                                windows checked in all (outside CI). ``DRC_CONFIG`` and
                                                ``DRC_OUT`` choose the release.
``make spare-STAGE``                            any stage or report of the flow for release 1.3 in
                                                ``build/spare``, such as ``spare-spare`` or ``spare-final``
``make spare-early``                            release 1.3 through placement with the reserve check, the
                                                early check and the layout targets
``make spare-check``, ``make spares-bad``       the reserve check on the final layout, and its seven bad
                                                cases
``make spare-path-classes``                     slack of each path class and of the two register loops,
                                                release 1.2 against 1.3
``make handoff-spare``                          release 1.3: GDS, abstract (pins compared with release
                                                1.1), netlist, SPEF, Liberty and SDC by mode, picture and
                                                hand-off tables
``make spare-own-checks``                       the project's own checks on the final layout of release
                                                1.3
``make counters-netlists``                      the directed bench on the final netlists of releases 1.2
                                                and 1.3
``make eco2-src``, ``make eco2-synth``,         release 1.4: the patched copy, its resynthesis, the patch
``make eco2-patch``, ``make eco2-final``        points and spare gates, and the patch, proof, routing,
                                                splice and final stages on release 1.3's layout
``make eco2-vectors``, ``make eco2-bench``,     release 1.4's vector files against its model, its bench,
``make eco2-mutants``,                          its mutants over all modules, and the draw around the
``make eco2-decoder-mutants``                   decoder
``make eco2-paths``,                            slack through each patch point by mode and corner, and of
``make eco2-path-classes``                      each path class, release 1.3 against 1.4
``make handoff-eco2``                           release 1.4: GDS, abstract (pins compared with release
                                                1.1), netlist, SPEF, Liberty and SDC by mode, picture,
                                                hand-off tables and the changed masks
``make eco2-own-checks``,                       the project's own checks on release 1.4, with the goal,
``make rej-netlists``                           the reserve with its used cells and the patch paths, and
                                                the counters and REJ benches on its final netlist
``make rtb64-STAGE``, ``make handoff-64``       release 1.5: any stage of the flow in ``build/rtb64``, and
                                                its GDS, abstract, netlist, SPEF, Liberty and SDC by mode,
                                                picture and hand-off tables
``make rtb64-bench``, ``make rtb64-mutants``,   release 1.5's bench, its mutants over all modules and in
``make rtb64-slots-mutants``                    the units that the slot count changes
``make rtb64-seeds``, ``make rtb64-equiv-rtl``  every bench run at seeds 1 to 4, and the patch at 128
                                                slots against release 1.4's RTL
``make rtb64-outline``, ``make rtb64-early``    the outline rule against the settings, and the flow
                                                through placement with the early check, layout targets
                                                and reserve
``make rtb64-own-checks``,                      the project's own checks on release 1.5, and the counters
``make rtb64-netlists``                         and REJ benches on its final netlist
``make signoff``                                the six releases from a clean checkout to GDS, five
                                                checksums, then the six sign-off configurations, the six
                                                sets of own checks, two targeted mutant draws and the bad
                                                cases side by side (outside CI)
==============================================  ===========================================================

11. Layout pictures
===================

The pictures of the six releases are listed below.

==========================  =======  ==========================================================
Picture                     Release  Content
==========================  =======  ==========================================================
``doc/layout_rtb64.png``    1.5      the final layout of the derivative (run 027), cells
                                     coloured by unit, spare cells marked
``doc/layout_eco2.png``     1.4      the final layout (run 025), cells coloured by unit, the
                                     16 spare gates that the REJ patch uses framed in red
``doc/layout_spare.png``    1.3      the final layout (runs 023 and 024), cells coloured by
                                     unit, spare clusters marked
``doc/layout_fast.png``     1.2      the final layout (run 021, equal to that of run 022),
                                     cells coloured by unit
``doc/layout_eco1.png``     1.1      release 1.1 with the gates of ECO 1 marked
``doc/layout.png``          1.0      the final layout, cells coloured by unit
``runs/layout_routed.png``  1.0      a routed view of the final layout
==========================  =======  ==========================================================

The picture of release 1.2 shows the ten macros in three columns facing
east. The standard cells are coloured by unit, with ingress to the west, the
store's read registers and egress to the east, the ack decoders, bitmap and
window to the south, and the port registers at the south-west. The pins are
shown by edge, with the fabric on the west edge, ack and egress on the east,
clocks, resets and ring at the south, and scan at the north. Logic cells
that synthesis left without a unit name take the unit of most of their
neighbours, so the colouring at the borders between units is approximate.
