..  ==========================================================================
..  010_structure_drc_ir.rst
..  Clock root name, M6 pad width and VSS drop
..  ==========================================================================

============================================================
Runs 010 and 011: clock root name, M6 pad width and VSS drop
============================================================

1. Findings
===========

The first whole sign-off run on the layout of run 009 (all groups but the
function group) failed in structure, equivalence, the RTL comparison,
power and DRC. Timing, clocks, routing, LVS and the grid passed. The
structure check reported::

    fail loop: 1 combinational loops not listed ... (clkbuf_0_port_clk_west, clkbuf_1_0_0_port_clk_west, ...)
    fail drivers: 1 nets with drivers that can fight ...: port_clk_west

The mux root net kept the name ``port_clk_west`` from synthesis, where the
port was joined to it. After the forwarded clock got its own buffer, the
port moved to a new net, but a netlist written from the layout names the
root net after the port again, so the port had two drivers and the tree
closed a loop. The same netlist made the equivalence, RTL and power checks
fail (the workload never left reset on it).

DRC reported 87 markers of one rule that stock blocks do not break::

    fail rule/M6.W.2: 87 of 'Max. vertical width of M6 : 640nm' at (66.97, 36.08) ...

Each M5 to M8 via stack left an M6 pad as tall as the 1.6 um M8 strap.

With the straps narrowed, the drop check of run 010 failed on VSS::

    fail drop/VSS: 3.3764 % (at most 3), 23.6 mV at u_store.gen_macro[2].u_sram.u_macro (35.284, 64.08)

The supply was fed over five or six M9 pin shapes a net, 20 um apart, and
the west macro column lay farthest from them.

2. Fixes
========

The first two fixes and the crossing list went into run 010, and the grid
pitch into run 011.

=======================  ==================================================================
Script                   Fix
=======================  ==================================================================
``flow/cts.tcl``         the root net is renamed ``port_clk`` before the tree is built
``flow/settings.tcl``    M8 straps 0.544 um wide (run 010), at a 5 um pitch with the M9 mesh at 10 um (run 011)
``flow/settings.tcl``    the report folder is made at the start, so a clean build routes
``signoff/rtb.toml``     every crossing and asynchronous input listed with its reason
=======================  ==================================================================

3. Results
==========

The table below compares the sign-off results before and after.

==============================  ===============  ===============
Item                            Run 009          Run 011
==============================  ===============  ===============
structure                       2 failures       pass
equivalence and RTL             fail             pass
crossings                       unlisted         pass
DRC, M6.W.2                     87               0
VSS drop                        not measured     1.30% (9.1 mV)
setup slack, func_a, slow       +47.4 ps         +45.8 ps
hold slack, fast                +11.2 ps         +11.3 ps
verdict                         FAIL             SIGNOFF PASS
==============================  ===============  ===============

The drop figure rests on the macro's Liberty power and the 2.0 mW that the
specification adds to each macro, so it is an estimate.
