..  ==========================================================================
..  006_clock_tree.rst
..  Port clock tree, PLL pin loads and macro clock leaves
..  ==========================================================================

==========================
Run 006: port clock tree
==========================

1. Tree
=======

One tree is built on the output of the mux OR3 (the net that ``port_clk``
starts on) and a small one on the ring clock select, with SLVT buffers
from BUFx4 to BUFx16f, a skew limit of 30 ps and a register slew of 60 ps.
Clock wires are estimated as M5 and routed on M5 to M7. The macro clock
pins are taken off the net before the tree is built and hung on the
register tree after it. The constraints are then read again with the tree
in place, so that the port budgets count from the mean register arrival,
and setup and hold are repaired at the slow and fast corners.

Insertion delay and skew were measured on the placed tree with the clock
measurement script, which reads the late arrival at every register and
macro clock pin of ``port_clk`` from the PLL pin, at the slow corner.

2. Findings
===========

The first tree put each macro on the net one level above its nearest
register leaf. That net feeds several leaves and, once it also reached the
macros (25 fF on each clock pin), its leaves fell late::

    port_clk  network latency  u_egress.e1_data[258]/CLK   327.5 ps
    port_clk  network latency  u_control.u_window.minimum_anchor[2]/CLK   82.6 ps

With the macros on the register leaves instead, the macros themselves
became the latest sinks (369.5 ps in ``func_a``, 398.1 ps in ``func_b``). A
full clock path showed where the rest of the time went::

    pll_b_clk (in)                      21 loads  31.3 fF  86.6 ps
    u_clock_mux.u_gate_b.u_icg/GCLK                        19.8 ps
    u_clock_mux.u_port_clk_or.u_or/Y    13.8 fF            42.3 ps

The PLL pins drove their branch gate together with all mux flops spread
along the south edge, and the west forwarded clock port sat on the OR3
output net, so the OR3 drove the wire to the west edge.

3. Fixes
========

The fixes below went into ``flow/cts.tcl`` in this order.

==========================================  ==================================================
Fix                                         Effect
==========================================  ==================================================
Mux flops on a buffer of their own          each PLL pin drives its branch gate alone
Buffer on ``port_clk_west``                 the OR3 drives the root buffer alone, and both
                                            forwarded clocks are balanced with the registers
One BUFx12f leaf beside each macro          macros clocked with the registers around them
Skew limit 50 to 30 ps                      tighter leaves
==========================================  ==================================================

The macro leaf is fed from the net that feeds the nearest register leaf. A
BUFx4 there was 50 ps late (two clock pins of 25 fF each), and a BUFx12f
brings the macros inside the register spread.

4. Figures
==========

The figures of the first and the last tree are given below, at the slow
corner on placement parasitics.

==============================  ================  ================
Figure                          First tree        Last tree
==============================  ================  ================
Insertion, ``func_a``           369.5 ps          271.1 ps
Insertion, ``func_b``           398.1 ps          273.4 ps
Skew, both modes                78.5 ps           21.9 ps
Latest sink                     macro 0 ``rclk``  macro 6 ``wclk``
Clock buffers                   196               203
Setup WNS after repair          +50.8 ps          +65.1 ps
Hold WNS after repair           +6.9 ps           +9.9 ps
==============================  ================  ================

Hold repair on the tree added about 4,700 buffers, most of them on the
scan shift paths (QN to SI) at the fast corner, and took utilization from
57% to 60%.

5. Not checked
==============

These figures rest on placement parasitics and on a macro clock pin load
from the typical-only macro view, so they are estimates. The routed
figures are in the run record of the final layout. The macro columns were
moved onto the track grid afterwards (run 007), and the tree was built
again with the same script.
