..  ==========================================================================
..  015_hold_causes.rst
..  Hold margins, chain order, ring shift clock and macro taps
..  ==========================================================================

================================================================
Run 015: hold margins, chain order, ring shift clock, macro taps
================================================================

1. Changes
==========

Run 015 put every fix that run 014 justified into one run, on the
synthesized netlist of run 014, and judged it at the tree stage and at
global route before detailed routing.

=============================  ==============================================================
Script                         Change
=============================  ==============================================================
``flow/settings.tcl``          hold margins of 3 ps at the tree stage, 2 ps at global route and
                               2 ps on extraction, in place of 10 ps at each
``flow/floorplan.tcl``         die and core fixed at the outline of the RTL freeze
``flow/cts.tcl``               the tree alone, then the macro clocks: each macro takes the tap
                               (the net above its nearest register leaf, or the one above that)
                               and the buffer size whose slow-corner arrival is nearest the mean
                               register arrival
``flow/scan_order.tcl``        new stage after the tree: a delay chain on the ``scan_clk``
                               input of the ring clock select, grown one BUFx2 at a time until
                               the ring node's mean arrival in ``scan_shift`` meets the port
                               registers', then the chains restitched so that flops of one leaf
                               follow each other
``flow/cts_repair.tcl``        the repair against the tree, as its own stage
=============================  ==============================================================

The stage log shows the chain order and the delay chain::

    scan: shift clock at the port registers 356.9 ps, ring node 228.6 ps (81 registers)
    scan: 7 delay stages, ring node 361.4 ps against the port registers 356.9 ps
    scan: 2723 leaf changes along the chains before and 350 after

2. Results
==========

Each figure below is the router's own timer. The routed figures are on
extracted parasitics, after both routed repairs, at the slow corner for
setup and the fast corner for hold.

===================================  ===============  ===============
Figure                               Run 014          Run 015
===================================  ===============  ===============
hold buffers, tree stage             4,855            3,423
hold buffers, global route           830              368
hold buffers, routed ``func_a``      843              0
hold buffers, routed ``scan_shift``  927              369
hold buffers, all                    7,455            4,160
hold buffer area                     636.4 um2        373.4 um2
hold buffers on scan inputs          1,514            65
hold buffers, ring node to port      115              9
tree stage setup WNS, ``func_a``     +60.7 ps         +42.5 ps
global route setup WNS, ``func_a``   +33.7 ps         +3.0 ps
routed setup WNS / TNS, ``func_a``   +39.9 / 0 ps     +6.7 / 0 ps
routed setup WNS / TNS, ``func_b``   +338.9 / 0 ps    +202.5 / 0 ps
routed setup WNS / TNS, shift        +781.0 / 0 ps    +781.6 / 0 ps
routed hold, ``func_a`` FF           +12.0 ps         +7.9 ps
routed hold, ``scan_shift`` FF       +10.0 ps         +3.3 ps
routed cell area                     10,411 um2       10,142 um2
routed utilization                   61.1%            59.5%
===================================  ===============  ===============

The worst ``func_b`` path is the ``scan_in[8]`` input to the first flop
of the ring node's chain, bounded by the 941 ps crossing limit. In run 015
its scan input has hold buffers for ``scan_shift``, since the ring node is
no longer clocked ahead of the port registers there. Its slack fell from
341.1 ps to 202.5 ps.

3. Judgement
============

The run saved 269 um2 (1.6 points of utilization) and gave back 33 ps of
setup in ``func_a``. The worst path moved from the window head slot to the
window's minimum offset (``pointer_offset[1]`` to ``minimum_offset[3]``,
26 cells). Its clock arrivals moved by the same 12 ps at launch and capture,
so the loss lies in the data path: the setup repair at the tree stage ended
at +42.5 ps against +60.7 ps in run 014. The cause was not separated
further. The routed layout still met every check of the router's timer, and
at 59.5% it missed the 3-point band around 56% by half a point, so run 016
followed.

4. Not checked
==============

The layout of run 015 was not taken to sign-off. The four changes were
made in one run, so their setup effects were not measured apart.
