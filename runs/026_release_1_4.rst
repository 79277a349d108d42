..  ==========================================================================
..  026_release_1_4.rst
..  Release 1.4: make signoff from a clean clone
..  ==========================================================================

========================================
Run 026: release 1.4, make signoff
========================================

1. Run
======

``make signoff`` ran on a clean clone of commit 7cd5d5a at 8 threads, with
an empty build folder, from 03:00 to 06:01 (180 min 8 s, exit 0). It rebuilt the five
releases from synthesis to GDS and the hand-off views, compared releases
1.0 to 1.3 with their checksums, ran the five sets of own checks and the
directed benches on the final netlists of releases 1.2 to 1.4, signed off
the five configurations, and ran the bad cases of the own checks. The
lines
that it printed for each are in ``026_release_signoff_excerpt.txt``.

The clone lay where no lock folder stood beside it, so the sign-off of
release 1.0, the first, marked the lock check as not applicable. The
folder was made reachable before the sign-off of release 1.1, and the lock
check passed in the four runs after it and in a run of its own on release
1.0 after the release run (``PASS lock 3 of 3 items passed``).

CI (``.ci/run`` with an empty HOME) passed 11 of 11 steps on a clean clone
of the same commit in 23 min 48 s at 4 threads, beside the release run.

2. Verdicts
===========

The verdicts are given below.

=======  ==============================================================
Release  Verdict, run 026
=======  ==============================================================
1.0      ``SIGNOFF PASS rtb: 28 passed``, lock not applicable (section 1)
1.1      ``SIGNOFF PASS rtb-eco1: 30 passed``
1.2      ``SIGNOFF PASS rtb-fast: 30 passed``
1.3      ``SIGNOFF PASS rtb-spare: 30 passed``
1.4      ``SIGNOFF OPEN rtb-eco2: 29 passed``, equiv open on its 'tool:' row
=======  ==============================================================

The rebuilt layouts of releases 1.0 to 1.3 equal their checksums
(04866da4, 11bca64f, b8a570e3 and 3013fd0d), and the final DEF of release
1.4 equals that of run 025 (f506ac84). Every own check of the five
releases passed, and so did the counters and REJ benches on the final
netlist of release 1.4 and the counters bench on those of releases 1.2 and
1.3.

3. Release 1.4 against release 1.3
==================================

The rebuilt layout of release 1.4 is byte for byte that of run 025, so the
table of release 1.4 against release 1.3 in the release notes, section 5,
and the patch-path and class tables of run 025 hold for it. The own checks
of this run repeated the figures below.

.. code-block:: text

   eco2_goal: nets_rerouted is bounded at the 63 nets that the patch connects
   check_spares: PASS, 55 clusters, 741 cells, 16 used, second cluster within 19.71 um
   eco2_paths: 36 patch pins, worst patch path setup +29.5 ps, hold +52.3 ps
   compare_gds_layers: 46 layers compared, 12 changed: M2 to M7 and V1 to V6 drawing
   lef_pins: PASS, 1515 signal pins with 1515 shapes and 2 supply pins with 22 shapes equal
   rej gobackn on build/eco2/6_final.odb: exit 0, BENCH PASS

Eight further DRC seeds on the layout of release 1.4 (``make drc-seeds``
with ``DRC_CONFIG=signoff/rtb_eco2.toml``) checked 136 of the die's 192
windows, with no marker beyond the rules that stock blocks break too.

4. Not run or open
==================

The sign-off equivalence check of release 1.4 leaves
``u_egress.e3_partial[122]`` undecided, and its 'tool:' row holds it open,
so release 1.4 is not signed off. Run 026 printed ``SIGNOFF OPEN rtb-eco2:
29 passed; open: equiv``, one check more than run 025, since the lock
check ran here. The project's equivalence check proved
the final netlist of release 1.4 equal to the patched RTL in this run. The other 56
windows of release 1.4 were not drawn by any DRC seed. The bad cases of the
own checks, the last step of ``make signoff``, refused all fourteen bad
inputs, the three of release 1.4 among them.
