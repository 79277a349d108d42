..  ==========================================================================
..  007_macro_pin_access.rst
..  Macro pins off the routing tracks
..  ==========================================================================

==================================
Run 007: macro pins off the tracks
==================================

1. Failure
==========

The first global route of the tree from run 006 ended with no overflow and
+28.5 ps of setup slack after repair. Detailed routing then stopped before
its first iteration::

    [ERROR DRT-0073] No access point for
        u_store.gen_macro[0].u_sram.u_macro/rdata_out[0] (fakeregfile_128x64).
        1470 pins have none ...

Every signal pin of every macro was refused, 147 pins on each of the ten.

2. Cause and fix
================

The floorplan placed each macro with ``place_macro -exact`` at a row
boundary. The macro pins are M4 shapes spaced at three M4 track
pitches (144 nm), but the row height of 270 nm is not a multiple of that
pitch, so a row-aligned macro puts its pins between tracks. Without
``-exact`` the placer moves each macro by less than one track so that its
pins lie on the tracks. The macros stay on the site grid, unturned and
inside the core, and the floorplan check still passes.

3. Figures
==========

The figures before and after the fix are given below.

=============================  =====================  =====================
Figure                         Before                 After
=============================  =====================  =====================
Macro 0 lower edge             119.340 um (row)       119.376 um (track)
Placed WNS, ``func_a``         +44.4 ps               +37.4 ps
Global route overflow          0                      0
Setup WNS after global route   +28.5 ps               +43.9 ps
Detailed route                 stopped (DRT-0073)     0 violations
=============================  =====================  =====================
