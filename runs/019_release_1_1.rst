..  ==========================================================================
..  019_release_1_1.rst
..  Release 1.1: clean sign-off run of release 1.0 and ECO 1
..  ==========================================================================

===================================================
Run 019: release 1.1, clean sign-off of 1.0 and ECO
===================================================

1. Run
======

Commit 19f94e1 was cloned into an empty folder with an empty build folder,
and ``make signoff THREADS=8`` rebuilt release 1.0 from synthesis to GDS and
its views, ran its own checks, compared the 1.0 layout with its checksum,
signed it off, then patched, synthesized and built ECO 1 on that layout,
ran the ECO's own checks and signed the ECO off. It took 58 min 52 s.

The rebuilt 1.0 layout passed ``make release-1.0-check``::

    build/rtb/6_final.def: OK

Run 017 recorded no checksum. The 1.0 rebuild at the start of this work
reproduced run 017's generated documents byte for byte (``doc/layout.png``,
``runs/layout_routed.png``, ``doc/handoff_tables.rst`` of release 1.0), and
its final DEF gave the checksum now kept in ``eco/release_1.0.sha256``
(sha256 04866da4...). Every later rebuild, this run's included, gave the same
DEF. The ECO layout of this run equals that of the build in which the ECO's
record was taken, byte for byte (``build/eco1/6_final.def``, sha256
11bca64f...). The generated documents of release 1.1
(``doc/handoff_tables.rst``, ``doc/layout_eco1.png``) were committed from
this run.

2. Sign-off
===========

Both configurations passed. The last lines of each were::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_egress_flits_per_cycle=1 synth_cells=41395 die_area_um2=17618 core_area_um2=17042 cell_area_um2=6703.8 wire_length_um=3.972e+05 power_mw=106.38 period_ns=0.941 setup_slack_ns=0.083044 hold_slack_ns=0.006085 timed_endpoints=65171 exceptions=25 excepted_endpoints=1532 max_delays_ns=12.191
    SIGNOFF PASS rtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 140 s
    PASS  clocks       24 of 24 items passed, 1040 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_egress_flits_per_cycle=1 synth_cells=42075 die_area_um2=17618 core_area_um2=17042 cell_area_um2=6743.9 wire_length_um=4.0327e+05 power_mw=106.04 period_ns=0.941 setup_slack_ns=0.034501 hold_slack_ns=0.005937 timed_endpoints=65395 exceptions=25 excepted_endpoints=1628 max_delays_ns=12.191
    SIGNOFF PASS rtb-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts with every group and its time are in
``runs/019_release_signoff_excerpt.txt``.

3. ECO figures
==============

The frozen check compared the ECO layout with the final 1.0 DEF and found
no change to ports, pin order, pin shapes, outline, placement or clock tree
beyond its except list (335 removed gates, 32 added flops). The figures
against the bounds of the specification, section 17.3:

==================  =======  ======
Figure              Value    Bound
==================  =======  ======
cells added         657      1,184
cells removed       335      335
cells moved         0        0
cells resized       0        0
nets rerouted       2,538    6,968
==================  =======  ======

Of the 657 cells added, 592 are the patch's (32 of them flops) and 65 are
buffers of the repairs.

4. Release 1.0 and release 1.1
==============================

The table compares the sign-off figures of the two configurations of this
run, slow corner unless stated.

======================================  ===========  ===========
Figure                                  Release 1.0  Release 1.1
======================================  ===========  ===========
setup slack, ``func_a``                 +83.0 ps     +34.5 ps
setup slack, ``func_b``                 +310.9 ps    +333.5 ps
setup slack, ``scan_shift``             +753.9 ps    +753.6 ps
hold slack, worst (FF, ``scan_shift``)  +6.1 ps      +5.9 ps
hold slack, ``func_a`` at FF            +8.3 ps      +8.3 ps
registers                               8,709        8,741
synthesized cells                       41,395       42,075
placed cells                            50,113       50,435
cell area                               6,703.8 um2  6,743.9 um2
routed utilization                      56.6%        56.8%
wire length                             397,200 um   403,270 um
power, workload at TT                   106.38 mW    106.04 mW
static IR drop                          1.29%        1.29%
clock slew at TT, worst pin             46.1 ps      48.7 ps
======================================  ===========  ===========

The setup slack of ``func_a`` fell to +34.5 ps on the new counter's carry
path (``u_port_regs.u_crc_error_count.count[1]`` to its upper bits), which
the patch placed among the port registers. Hold, area, power and IR drop
moved by less than the record check's 2%.

5. Own checks
=============

``make signoff`` ran the own checks on both layouts. On the ECO layout they
printed::

    eco_frozen: PASS, signoff/rtb_eco1_frozen.toml matches the patch
    check_slvt: PASS, SLVT share 1.03% is within 35%
    clocks: func_a  slow      8665 sinks  insertion   242.9 ps (limit 350.0)  skew   29.3 ps (limit 80.0)
    clocks: func_b  slow      8665 sinks  insertion   244.1 ps (limit 350.0)  skew   29.3 ps (limit 80.0)
    clocks: PASS, insertion at most 350.0 ps and skew at most 80.0 ps everywhere
    gating: PASS, every gating check at the mux has at least 0.0 ps of slack
    all checks passed              (layout targets, ECO layout)
    XCHECK PASS rate_sel=0 at 645526
    XCHECK PASS rate_sel=1 at 811250
    SCAN PASS 1220 cycles

The 32 new flops lie on chains 0, 5 and 6, which grew from 1,075 to 1,081,
1,092 and 1,084 flops; the other chains keep their lengths. The equivalence
of the ECO's final netlist with the patched RTL was proven with ``scan_en``
held at 0; its verdict is kept with the tool logs under ``tools/logs/``.

``make own-checks-bad``, run in the working tree on the same layouts before
this run, refused every bad input, the two of ECO 1 included::

    slvt-bad          refused  check_slvt: FAIL, SLVT share 66.67% is over 35%
    clocks-bad        refused  clocks: FAIL func_a/slow, insertion 576.6 ps and skew 347.3 ps over the limit
    gating-bad        refused  gating: FAIL func_a/slow, u_clock_mux.u_gate_a.u_icg enable hold slack -44.8 ps
    check-layout-bad  refused  19 checks failed
    xcheck-bad        refused  XCHECK FAIL 1525 errors
    scan-shift-bad    refused  SCAN FAIL 66 mismatches
    eco-vectors-bad   refused  eco-vectors: FAIL, build/ownchecks/bad/eco-vectors/registers.hex is not what the patched model gives
    eco-frozen-bad    refused  eco_frozen: FAIL, build/ownchecks/bad/eco_frozen_bad.toml differs from the table of build/eco1/patch.json; run make eco-frozen

6. What the sign-off command sampled or estimated
=================================================

The notes of the two configurations, which say what each check left out or
estimated, are listed below. Where the two differ, both figures are given.

============  =====================================================================
Check         Note
============  =====================================================================
drc           the deck ran on 39 of the die's 192 windows; the markers of the 14
              rules that stock blocks break too (27,853 and 29,006) are not
              judged; the SRAM macros are black boxes taken as their LEF pins
lvs           the kit has no LVS deck: the GDS's metal and vias were traced to the
              cells' pins, and no device was extracted; the macros are black boxes
rtl           compared with ``scan_en`` at 0, the scan outputs not compared; not a
              full proof: 290 of 28,231 (1.0) and 296 of 28,327 (1.1) compare
              points rest on 20,000 random cycles (section 8)
equiv         compared with ``scan_en`` at 0, the scan outputs not compared
slack         paths that touch the SRAM macro are estimates: its timing views are
              typical only
power, ir     activity from a run without cell delays, so glitch power is left
              out; the macro's power is what its Liberty and the specified 2.0 mW
              state, so power and IR drop are estimates; the drop is static, with
              ideal supplies on the 11 M9 pin shapes of each rail
corners       one set of RC rules serves the slow and the fast corner
crossings     structure only: Gray coding, pulse widths and the data's stability
              are left to the bench; ``ring_node_id`` is taken as static on its
              reason, not verified; the scan inputs and ``scan_mode`` are taken
              as 0
constrained   the resets, ``rate_sel`` and ``ring_node_id`` are timed by
              ``set_max_delay`` alone
exceptions    paths through the three disabled arcs of the constraints are not
              timed
electrical    neither Liberty nor the constraints limit fanout
routing       nets with a non-default rule were held to the LEF's spacing, not to
              that rule's
coverage      37 points in constant functions, or in code that constants switch
              off, are not counted
size          41,305 (1.0) and 41,977 (1.1) of the 100,000 cells planned
============  =====================================================================

7. DRC on further seeds
=======================

The DRC check of each configuration ran on 39 of the die's 192 windows of
10 um, drawn with a weight on the windows that hold more wires. On the
release 1.1 layout, ``make drc-seeds`` ran the check on twelve further
seeds, each with its own output folder, and ``scripts/drc_windows.py``
counted the windows that they and the sign-off run checked together::

    drc_windows: eco1-record  PASS   39 windows,  39 new,  39 in all, violations 0
    drc_windows: seed-1  PASS   39 windows,  29 new,  68 in all, violations 0
    drc_windows: seed-2  PASS   39 windows,  20 new,  88 in all, violations 0
    drc_windows: seed-3  PASS   39 windows,  12 new, 100 in all, violations 0
    drc_windows: seed-4  PASS   39 windows,  12 new, 112 in all, violations 0
    drc_windows: seed-5  PASS   39 windows,  10 new, 122 in all, violations 0
    drc_windows: seed-6  PASS   39 windows,   7 new, 129 in all, violations 0
    drc_windows: seed-7  PASS   39 windows,   4 new, 133 in all, violations 0
    drc_windows: seed-8  PASS   39 windows,   3 new, 136 in all, violations 0
    drc_windows: seed-9  PASS   39 windows,   6 new, 142 in all, violations 0
    drc_windows: seed-10  PASS   39 windows,   2 new, 144 in all, violations 0
    drc_windows: seed-11  PASS   39 windows,   3 new, 147 in all, violations 0
    drc_windows: seed-12  PASS   39 windows,   4 new, 151 in all, violations 0
    drc_windows: 151 of the die's 192 windows checked in all

Every run passed with no marker beyond the rules that stock blocks break.
The first line is the sign-off run of the ECO record, whose layout equals
this run's; the twelve seed runs read the same layout. The draw favours
windows that hold more wires, so each further seed found fewer new ones.
The 41 windows never drawn are the least wired, over the macros and along
the die's edges; they were not checked. Release 1.0 was checked on the 39
windows of its own sign-off run.

8. Compare points
=================

The rtl check of the sign-off command left 290 of 28,231 compare points of
release 1.0, and 296 of 28,327 of release 1.1, to 20,000 random cycles: the
egress stage-2 header, mask, payload and stored sequence registers, the
stage-3 partial checks and the ingress write data, whose next states are the
Hsiao check and correction trees. The register naming allows a proof: the
final netlists keep the registers' synthesized names, and the project's
equivalence check (``make equiv-place`` on the final layout, and the same
in ``make eco-own-checks``) proved each whole final netlist equal to its
RTL in this run, with registers free, with a certificate that its checker
accepted. Those 290 and 296 points are inside that proof. The sign-off
command's own rtl check still rests them on random cycles, which its notes
say.

9. Not checked
==============

The bench's same-cycle checks of the new registers rest on the bench's
fixed clock ratio, and only the default draw of mutants was run on the new
logic. One mutant of that draw survives (``rtb_ack_bitmap.sv``, line 47,
``row[971]`` stuck at 0) and has no better test yet. The figures that touch
the SRAM macros rest on its typical-only view. The 41 least-wired windows of
the die were not checked by the DRC deck.

10. CI
======

``.ci/run`` passed in a clean clone of commit 23a6f23, the release commit
with its records and documents, with an empty HOME and 4 threads, in 10 min
51 s::

    ci: 7 passed, 0 failed
