..  ==========================================================================
..  017_release.rst
..  Release 1.0: clean sign-off run and own checks
..  ==========================================================================

================================================
Run 017: release 1.0, clean sign-off, own checks
================================================

1. Run
======

Commit b9539e1 was cloned into an empty folder with an empty build folder,
and ``make signoff THREADS=8`` ran synthesis, the layout to GDS, the hand-off
views and tables, the pictures, the project's own checks and the sign-off
command. It took 29 min 18 s. The layout came out equal to that of run 016
byte for byte (``6_final.def``), and the generated documents
(``doc/layout.png``, ``doc/handoff_tables.rst``) equal to the committed ones.

2. Sign-off
===========

The sign-off summary ended::

    PASS  slack        63 of 63 items passed, 340 s
    PASS  drc          3 of 3 items passed, 514 s
    PASS  clocks       24 of 24 items passed, 1298 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_egress_flits_per_cycle=1 synth_cells=41395 die_area_um2=17618 core_area_um2=17042 cell_area_um2=6703.8 wire_length_um=3.972e+05 power_mw=106.38 period_ns=0.941 setup_slack_ns=0.083044 hold_slack_ns=0.006085 timed_endpoints=65171 exceptions=25 excepted_endpoints=1532 max_delays_ns=12.191
    SIGNOFF PASS rtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both goals were met: one flit per cycle on the workload, and a die of
17,618 um2 against at most 17,620 um2. Every group and its time is in
``runs/017_release_signoff_excerpt.txt``.

3. Own checks
=============

The own checks of ``make own-checks`` printed::

    check_slvt: PASS, SLVT share 0.98% is within 35%
    clocks: func_a  slow      8633 sinks  insertion   241.0 ps (limit 350.0)  skew   27.3 ps (limit 80.0)
    clocks: func_b  slow      8633 sinks  insertion   242.0 ps (limit 350.0)  skew   27.3 ps (limit 80.0)
    clocks: PASS, insertion at most 350.0 ps and skew at most 80.0 ps everywhere
    gating: PASS, every gating check at the mux has at least 0.0 ps of slack
    all checks passed              (layout targets, placed layout)
    all checks passed              (layout targets, final layout)
    XCHECK PASS rate_sel=0 at 645526
    XCHECK PASS rate_sel=1 at 811250
    SCAN PASS 1203 cycles

The layout-target check on the final layout found the nine chains whole
(8 of 1,074 to 1,075 flops and 1 of 77), utilization 56.6% and the die
equal to the fixed outline. The equivalence of the final netlist with the
RTL, with ``scan_en`` held at 0, was proven in the same run; its verdict is
kept with the tool logs under ``tools/logs/``.

4. Own checks on bad inputs
===========================

``make own-checks-bad`` then ran in the same build folder, on the layout of
the run. Each own check must refuse an input made bad on purpose, and the
target fails if a check passes its bad input or fails for another reason.

================  =================================  =============================================
Case              Check                              Bad input
================  =================================  =============================================
slvt-bad          ``scripts/check_slvt.py``          ``tests/cases/own_slvt_heavy.v``, four of six
                                                     logic cells SLVT
clocks-bad        ``scripts/measure_clocks.tcl``     the final layout with two HB4xp67 before
                                                     ``u_store.gen_macro[0].u_sram.u_macro/wclk``
gating-bad        ``scripts/check_gating.tcl``       the final layout with two HB4xp67 before
                                                     ``u_clock_mux.u_gate_a.u_icg/CLK``
check-layout-bad  ``tests/check_layout_targets.py``  ``tests/cases/bad_layout.def``
xcheck-bad        reset X-check bench                the RTL with the reset of ``send_seq`` removed
                                                     from a copy of the resend arbiter
scan-shift-bad    scan shift bench                   the final netlist with one flop of chain 3
                                                     bypassed
================  =================================  =============================================

Layouts are not committed, so ``tests/delay_clock_pin.tcl`` derives the two
clock cases from the final layout each time. The target printed::

    slvt-bad          refused  check_slvt: FAIL, SLVT share 66.67% is over 35%
    clocks-bad        refused  clocks: FAIL func_a/slow, insertion 576.6 ps and skew 347.3 ps over the limit
    gating-bad        refused  gating: FAIL func_a/slow, u_clock_mux.u_gate_a.u_icg enable hold slack -44.8 ps
    check-layout-bad  refused  19 checks failed
    xcheck-bad        refused  XCHECK FAIL 1525 errors
    scan-shift-bad    refused  SCAN FAIL 66 mismatches

The clock cases were also run on the layout of run 014 with no added cell
(``BAD_STAGES=0``): both checks then passed, and both targets failed as they
must. With a missing layout the clock case stops, and given a macro that
does not exist the layout script exits 1 and writes nothing.

Both clock checks load the layout through ``scripts/clock_checks_common.tcl``.
Each was run on the layout of run 014 before and after that change, in all
six modes and corners on estimated parasitics and in one of each with a
SPEF, and the logs were equal line for line.

5. Not checked
==============

The bad clock cases add cells that overlap their neighbours and are not
routed, so they test the measurement on estimated wires, not a legal
layout. The SRAM figures rest on the macro's typical-only view and are
estimates. CI does not run the own checks or their bad cases.
