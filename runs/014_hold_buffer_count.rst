..  ==========================================================================
..  014_hold_buffer_count.rst
..  Hold buffers of each repair by path class
..  ==========================================================================

==================================================
Run 014: hold buffers of each repair by path class
==================================================

1. Method
=========

The flow of commit 9db0a04 was run again from synthesis to GDS (run 014),
and it gave the layout of run 012 bit for bit. ``scripts/hold_buffers.py``
compared the stage DEFs: a buffer that a repair inserts for hold is named
``hold`` with a number, so the names new in each stage give that repair's
buffers. Each buffer was followed through the chain of hold buffers to its
source and its endpoints on the final layout, and the path was classed as
follows.

============================  ==================================================
Class                         Path
============================  ==================================================
input port capture            a ``fab_`` or ``ack_`` input to its first register
scan input                    a flop's QN, or a scan input, to the next SI pin
scan enable                   ``scan_en`` to an SE pin
ring node to port, shift      a ring node register to the port domain
macro input                   a register to an SRAM address or write-data pin
register to register          any other path between registers
============================  ==================================================

The other buffers that repair inserts (``rebuffer``, ``load_slew``)
answer slew, capacitance and setup, and are counted apart. No log of the
run mentions crosstalk.

2. Count
========

The table below gives the hold buffers of each repair. The earlier records
disagreed because the record of run 013 gave the tree stage alone and the
README the sum.

===========================  ==========  ==========  ==========  ==========  ==========
Class                        Tree        Global      Routed,     Routed,     Total
                                         route       func_a      scan_shift
===========================  ==========  ==========  ==========  ==========  ==========
input port capture           2,819       255         44          466         3,584
register to register         1,470       224         13          93          1,800
scan input                   258         227         786         243         1,514
macro input                  308         123         0           5           436
ring node to port, shift     0           0           0           115         115
scan enable                  0           0           0           4           4
on two classes               0           1           0           1           2
all hold buffers             4,855       830         843         927         7,455
area (um2)                   440.1       65.9        61.7        68.7        636.4
other repair buffers         68          1           0           0           69
===========================  ==========  ==========  ==========  ==========  ==========

The tree stage and global route repair ``func_a`` with the slow and fast
corners loaded. After the tree-stage repair the slow corner kept at least
26.3 ps of hold slack everywhere, 16 ps over the margin of 10 ps, so the
fast corner set the count there (an inference from the slacks, since the
repair does not report a corner per buffer). The two routed repairs run
``func_a`` and then ``scan_shift``, with both corners. Before the
``scan_shift`` round the worst hold slack was -87.7 ps at the slow corner
and -72.5 ps at the fast one. The hold buffers take
6.1% of the routed cell area, 3.7 points of utilization.

3. Causes
=========

Input port capture is the largest class. The port budgets give the inputs
a minimum delay of 0 from the mean register arrival, and with 5% derates on
both clock paths and the 8 ps uncertainty a capture flop needs about 44 ps of
data delay at the fast corner. The first input of the fabric stream shows
it::

    clock network delay (propagated)            119.6   (reference register, early)
    input520/Y (BUFx2_ASAP7_75t_L)        10.1  130.1
    hold6674/Y ... hold6678/Y (5 buffers) 61.0  191.1
    clock network delay (propagated)            148.2   (capture flop, late)
    library hold time                      7.1  163.3
    slack (MET)                                  27.8

The repair at the tree stage left 13.7 ps there, and the sizing at global
route turned three of the five BUFx2 into BUFx4 (14 ps each against 9.5),
so the path ended 28 ps over. The smallest cell that the flow allowed was
BUFx2, because the bar on fractional-drive cells also took out the kit's
hold cells (HB1xp67 to HB4xp67).

Scan inputs were the second cause. Of the 8,600 links of the nine chains,
2,723 joined flops on different clock leaves, and a bare QN to SI wire
then carries the skew between the leaves. The routed repair in ``func_a``
added 786 buffers on such links alone.

The ring node takes ``scan_clk`` through the ring clock select, 118 ps
before the mean of the port registers at the slow corner (228.6 ps against
346.6 ps), so every ring node to port path in ``scan_shift`` needed that
much delay.

4. Margin
=========

The hold slack of every endpoint under 25 ps was compared between the tree
stage (placement estimate), global route and the routed layout (extraction),
at the fast corner.

=========================  ==========  ==========  ==========  ==========  ==========
Change of hold slack       Worst       0.1%        1%          5%          Median
=========================  ==========  ==========  ==========  ==========  ==========
tree to routed             -10.5 ps    -6.5 ps     -2.7 ps     -1.4 ps     +0.2 ps
global route to routed     -4.8 ps     -3.8 ps     -2.1 ps     -1.2 ps     +0.1 ps
=========================  ==========  ==========  ==========  ==========  ==========

A margin of 3 ps at the tree and 2 ps at global route leaves about one
endpoint in a hundred to the repair on extraction. The routed repair's own
timer read the final hold slack within 0.1 ps of sign-off (11.2 ps against
11.3 ps in run 012), so 2 ps suffices there. The 10 ps used everywhere
until now came on top of the 8 ps uncertainty of the constraints, and the
routed layout kept 11.3 ps at FF.

5. Not checked
==============

The classes were read on the final layout, so a buffer that a later repair
removed would count as removed (none was). The count does not separate
the buffers of one class by mode within a stage, because each stage repairs
one mode.
