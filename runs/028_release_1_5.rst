..  ==========================================================================
..  028_release_1_5.rst
..  Release 1.5: make signoff of six releases from a clean clone
..  ==========================================================================

==================================================
Run 028: release 1.5, make signoff of six releases
==================================================

1. Run
======

``make signoff`` ran on a clean clone of commit 5bb80fe, placed beside the
project's checkout so that the lock check could compare it, with ``build/``
a link to an empty folder. It built every layout and its views one release
after another, compared the five released checksums, and checked the
derivative's outline against its rule. The six sign-off runs, the six sets
of own checks, the two targeted mutant draws and the bad cases then ran side
by side, five at a time at three threads each. Later commits add records,
documents and the release 1.5 checksum only.

The first phase ended at 21 min and the second ran for 131 min before the
session had to land. By then every step had ended with exit 0 but release
1.3's sign-off run, which had passed 24 of its checks with none failed and
was in its timing audit of ``scan_shift`` at SS (half of the endpoints
written). Stopping the session ended that run, so run 028 gives no verdict
for release 1.3, whose layout did equal its checksum.

.. code-block:: text

   build/rtb/6_final.def: OK
   build/eco1/6_final.def: OK
   build/fast/6_final.def: OK
   build/spare/6_final.def: OK
   build/eco2/6_final.def: OK
   rtb64_outline: die 105.138 x 145.800 um (15329 um2)
   rtb64_outline: flow/rtb64_settings.tcl holds this die

The derivative's final DEF equals run 027's byte for byte (f3eb8571), and
so do its generated hand-off tables and picture.

2. Verdicts
===========

Each step of the second phase is given below with its time and its last
line. The layouts, views and checksums of the first phase took 21 min.

=========================  ========  ==========================================================
Step                       Time (s)  Result
=========================  ========  ==========================================================
``run-rtb64``              3,119     ``SIGNOFF PASS rtb64: 29 passed``
``run-rtb_eco1``           3,345     ``SIGNOFF PASS rtb-eco1: 30 passed``
``run-rtb``                3,533     ``SIGNOFF PASS rtb: 29 passed``
``run-rtb_fast``           4,560     ``SIGNOFF PASS rtb-fast: 30 passed``
``run-rtb_eco2``           5,120     ``SIGNOFF OPEN rtb-eco2: 29 passed; open: equiv``
``run-rtb_spare``          stopped   24 checks passed, none failed, audit unfinished
``checks-1.0``             377       own checks of release 1.0, all passed
``checks-1.1``             392       frozen table and own checks of release 1.1, all passed
``checks-1.2``             443       own checks and counters bench on the netlist, all passed
``checks-1.3``             437       own checks and counters bench on the netlist, all passed
``checks-1.4``             463       own checks, counters and REJ benches on the netlist
``checks-1.5``             755       patch proof at 128 slots, 96 of 96 seed runs, own
                                     checks, counters and REJ benches on the netlist
``eco2-decoder-mutants``   311       29 of 30 and 19 of 20, survivors 20 and 98 as in run 025
``rtb64-slots-mutants``    613       30 of 30 and 19 of 20, survivor 101 (section 3)
``own-checks-bad``         1,209     17 of 17 bad inputs refused
=========================  ========  ==========================================================

Releases 1.0 and 1.5 count 29 checks and releases 1.1 to 1.3 count 30,
since only configurations with a frozen start run the frozen check. Release
1.4's equivalence check again leaves ``u_egress.e3_partial[122]``
undecided, the 'tool:' row of ``signoff/pending``, and the project's proof
of its final netlist against the patched RTL passed in ``checks-1.4``.

3. Release 1.5
==============

Release 1.5 is signed off at commit 5bb80fe. The figures of its sign-off
equal those of run 027 (setup +107.2 ps in ``func_a`` at SS, hold +7.3 ps
in ``scan_shift`` at FF, 103.1 mW, drops of 1.92% and 2.69%), since the
layout is the same. Its own checks gave:

.. code-block:: text

   equiv_slots: PASS, rtb at SLOTS = 128, 33392 compared points proven (178 s)
   96 passed, 0 failed
   check_slvt: PASS, SLVT share 1.96% is within 35%
   clocks: PASS, insertion at most 350.0 ps and skew at most 80.0 ps everywhere
   gating: PASS, every gating check at the mux has at least 0.0 ps of slack
   check_spares: PASS, 51 clusters, 686 cells, second cluster within 19.19 um
   SCAN PASS 1056 cycles
   counters queues on build/rtb64/6_final.odb: exit 0, BENCH PASS
   rej gobackn on build/rtb64/6_final.odb: exit 0, BENCH PASS

The draw in the units that the slot count changes caught 30 of 30 and 19
of 20. Its survivor, mutant 101, holds decoder 1's pop condition at 0 in
the logic of its queue slots. As drawn it acts only on the last entry's
slot, which a pop leaves beyond the count and the next push writes before
any read, the case of release 1.4's mutant 98 (run 025). It stays listed.
The table of the derivative against release 1.1 is in run 027, whose
layout this run rebuilt.

4. Not checked
==============

The CI time was measured beside another run, not on an idle machine
(release notes, section 10). The five sign-off runs at a time held up to
41 GB of the machine's 47 GB.
