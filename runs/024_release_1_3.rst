..  ==========================================================================
..  024_release_1_3.rst
..  Release 1.3: clean sign-off of releases 1.0 to 1.3
..  ==========================================================================

===================================================
Run 024: release 1.3, clean sign-off of 1.0 to 1.3
===================================================

1. Run
======

``make signoff`` ran on a clean clone of commit 7f1fe6e, with ``build``
linked to an empty folder, at 8 threads. It rebuilt the four releases from
synthesis to GDS and their hand-off views, ran every set of own checks and
the directed bench on the final netlists of releases 1.2 and 1.3, compared
the layouts of releases 1.0, 1.1 and 1.2 with their checksums, and ran the
four sign-off configurations. It took 122 min 11 s. The verdicts are given
below (excerpt in ``024_release_signoff_excerpt.txt``).

=======  ==============  ====================================================
Release  Checksum        Verdict
=======  ==============  ====================================================
1.0      04866da4, OK    ``SIGNOFF PASS rtb: 29 passed``
1.1      11bca64f, OK    ``SIGNOFF PASS rtb-eco1: 30 passed``
1.2      b8a570e3, OK    ``SIGNOFF PASS rtb-fast: 30 passed``
1.3      3013fd0d        ``SIGNOFF PASS rtb-spare: 30 passed``
=======  ==============  ====================================================

The final DEF of release 1.3 equals that of run 023 (``3013fd0d...``), and
every generated document (pictures and hand-off tables of the four
releases) equals the committed one byte for byte.

2. Release 1.3 against release 1.2
==================================

The figures of release 1.2 are those of run 022, whose layout this run
rebuilt to its checksum. Those of release 1.3 are from this run's sign-off
report, its own checks and ``make spare-path-classes`` on its layout. Slack
is in ps, with 5% OCV, on the sign-off command's extraction.

=========================================  ==================  ==================
Figure                                     Release 1.2         Release 1.3
=========================================  ==================  ==================
setup, ``func_a``, SS / TT / FF            +33.6 / +204.0 /    +38.8 / +204.2 /
                                           +250.4              +247.2
setup, ``func_b``, SS / TT / FF            +335.2 / +419.0 /   +345.2 / +419.2 /
                                           +465.4              +462.1
setup, ``scan_shift``, SS / TT / FF        +639.8 / +673.4 /   +640.7 / +674.2 /
                                           +694.9              +695.4
hold, ``func_a`` and ``func_b``,           +27.1 / +16.5 /     +24.5 / +15.4 /
SS / TT / FF                               +7.5                +9.2
hold, ``scan_shift``, SS / TT / FF         +27.1 / +16.3 /     +24.5 / +15.4 /
                                           +5.9                +3.5
placed cells                               50,722              51,564
spare cells                                none                741 in 55 clusters
cell area (um2)                            6,708.6             6,827.4
utilization, routed                        56.62%              57.31%
insertion, ``func_a``, SS / TT / FF        241.4 / 191.7 /     239.2 / 188.7 /
                                           165.9               163.1
insertion, ``func_b``, SS / TT / FF        243.1 / 192.9 /     241.2 / 190.1 /
                                           166.9               164.1
skew, SS / TT / FF                         35.4 / 31.2 / 30.3  37.3 / 39.3 / 42.5
clock sinks of the port tree               8,665               8,769
SLVT share                                 1.93%               2.36%
power, workload at TT (mW)                 120.3               120.7
static IR drop                             1.47%               1.46%
wire length (um)                           401,786             403,986
scan chains 0 to 7 (flops)                 1,079 (1,078 in 4)  1,092 (1,091 in 4)
scan chain 8, ring (flops)                 77                  83
=========================================  ==================  ==================

The insertion and skew figures come from the own clock check, which reads
the routed parasitics of the slow corner at all three corners. The skew of
release 1.3 rose by 2 to 12 ps, because the tree builder balanced the 110
spare flops, which stand apart from the logic on the grid. It stays well
within the limit of 80 ps. Hold in ``scan_shift`` at FF fell to +3.5 ps.

The slack of each path class and of the two loops on one register is given
below in ps (``func_a`` at SS, worst path of each class, endpoints up to
1 ns listed).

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
loop, CRC error counter          +178.3       +168.8
loop, window base mask           +128.8       +113.1
===============================  ===========  ===========

3. Own checks
=============

Every own check of the four releases passed in this run. For release 1.3
these were the SLVT share with the reserve counted (2.36%), insertion and
skew in both functional modes at each corner, the gating at the mux, the
layout targets of the placed and final layouts, the reserve check (55
clusters, 741 cells, second cluster within 19.71 um), four-state reset on
the final netlist, scan shift through the nine chains (1,220 cycles),
equivalence of the final netlist with the patched RTL, and the abstract's
pins against release 1.1 (1,515 signal pins equal). The directed bench
passed its bitmap and uncorrectable runs on the final netlists of releases
1.2 and 1.3 at 0.800 ns.

``rtb-spare`` passed 30 checks, ``record`` among them, which compared the
run's figures with the row written in run 023. Its equivalence and
structure checks passed with the reserve declared by ``[[inserted]]``, so
no ``tool:`` item was needed.

``make own-checks-bad`` is not part of ``make signoff``. It ran in run 023
on the same layouts and refused all eleven bad inputs.

4. DRC on further seeds
=======================

Twelve further seeds of the DRC check (``make drc-seeds
DRC_CONFIG=signoff/rtb_spare.toml``) ran on the layout of run 023, which
equals this run's. With the draw of the record run they checked 155 of the
die's 192 windows, with no marker beyond the 14 rules that stock blocks
break too.

5. CI
=====

``.ci/run`` (``make test``) ran with an empty HOME on a clean clone of
commit 7f1fe6e at 4 threads, beside this run. It passed 10 of 10 steps in
20 min 53 s, ``spare-early`` among them (the flow of release 1.3 through
placement, the reserve check on the placed layout, the early check and the
layout targets).

6. Not checked
==============

The reserve check recognizes buffers and inverters by name, measures
straight-line distance from centre to centre, and does not compare the
clusters' places with the plan. The mutant draws on the new logic are the
defaults. Hold in ``scan_shift`` at FF is +3.5 ps, the smallest margin of
the four releases.
