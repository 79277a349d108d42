..  ==========================================================================
..  022_release_1_2.rst
..  Release 1.2: clean sign-off of the three releases
..  ==========================================================================

==================================================
Run 022: release 1.2, clean sign-off of 1.0 to 1.2
==================================================

1. Run
======

Commit 44605d3 was cloned into an empty folder with an empty build folder,
and ``make signoff THREADS=8`` rebuilt release 1.0 from synthesis to GDS
and its views, ran its own checks, compared its layout with the release
checksum and signed it off. It then built ECO 1 on that layout, checked the
frozen table, ran the ECO's own checks, compared its layout with the
release 1.1 checksum and signed it off. Last, it built the 1.25 GHz grade
from synthesis to GDS and its views, ran the grade's own checks and signed
it off. It took 82 min 56 s.

Both checksums held::

    build/rtb/6_final.def: OK
    build/eco1/6_final.def: OK

The grade's final DEF equals that of run 021 byte for byte (sha256
b8a570e3...), and so do every generated document of the three releases
(``doc/layout.png``, ``runs/layout_routed.png``, ``doc/layout_eco1.png``,
``doc/handoff_tables.rst``, ``doc/layout_fast.png`` and
``doc/handoff_tables_1_2.rst``): the clone's working tree was clean after
the run.

2. Sign-off
===========

The three configurations passed, each with every goal and within 2% of its
record. The verdicts were::

    SIGNOFF PASS rtb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtb-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rtb-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of the grade equal those of run 021. Those of releases 1.0 and
1.1 equal runs 017 and 019. The directed bench of commit 44605d3 ran
beside the main one in ``rtb-eco1`` and ``rtb-fast``, and both draws of
both configurations caught every mutant (30 of 30 and 20 of 20). The
command notes that at a release only the design's own bench binds, by
which the ECO draw catches 29 of 30 and the grade's control draw 19 of 20,
both above their bars.

3. Own checks
=============

The table gives the own checks of the three releases from this run.

======================  ==================  ==================  ==================
Check                   Release 1.0         Release 1.1         Release 1.2
======================  ==================  ==================  ==================
SLVT share              0.98%               1.03%               1.93%
insertion, SS           241.0 / 242.0 ps    242.9 / 244.1 ps    241.4 / 243.1 ps
(func_a / func_b)
skew, SS                27.3 ps             29.3 ps             35.4 ps
gating at the mux       pass                pass                pass
layout targets          pass                pass                pass
four-state reset        pass                pass                pass
scan shift              9 chains            9 chains            9 chains
equivalence             equivalent          equivalent          equivalent
LEF pins                                                        equal to 1.1
======================  ==================  ==================  ==================

The sign-off command runs the directed bench in its coverage and mutant
checks, on the RTL alone. Its two runs were built once by hand against the
grade's synthesized and final netlists of this run, with the command's own
flattened netlists and cell models, and passed from all ones and three
random starts at 0.800 ns (16 runs). This is not part of ``make
signoff``.

4. DRC on further seeds
=======================

Twelve further seeds of the DRC check (``make drc-seeds
DRC_CONFIG=signoff/rtb_fast.toml``), each with its own output folder, ran
on the grade's layout of run 021, which equals this run's. With the draw of
the record run they checked 154 of the die's 192 windows, with no marker
beyond the rules that stock blocks break too. The 38 least-wired windows
were never drawn.

5. Not checked
==============

The SRAM figures rest on a typical-only timing view and on the Liberty
power plus the specified 2.0 mW per macro. At 1.25 GHz that added power
would scale to about 2.35 mW, which the drop check does not count (3.5 mW
for the ten macros, about 3% of the workload power), so the grade's drop of
1.47% would be about 1.5%. The release run was not made with
``--release``.
