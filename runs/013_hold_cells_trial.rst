..  ==========================================================================
..  013_hold_cells_trial.rst
..  Hold cells in place of buffers, not kept
..  ==========================================================================

=====================================================
Run 013: hold cells in place of buffers, not kept
=====================================================

Utilization after routing was 61.1% in run 012 against 56% after placement
planned. Most of the growth was hold repair after the clock tree, which
inserted 4,855 buffers, where delay is needed and drive is not. This record
first placed most of them on scan paths. The count of run 014, by repair
and path class, found 2,819 on input-port capture, 1,470 between registers,
308 at macro inputs and 258 on scan inputs at that stage. The kit's hold cells (HB1xp67 to HB4xp67), which the flow bars with
every xp67 cell, were freed for that one repair.

The table below compares the two runs with the router's own timer.

===============================  ===========  ===========
Figure                           Run 012      Run 013
===============================  ===========  ===========
hold buffers after the tree      4,855        2,497
design area                      10,411 um2   10,150 um2
utilization after routing        61%          60%
setup slack, func_a, slow        +39.9 ps     +20.0 ps
hold slack                       +12.0 ps     +12.2 ps
===============================  ===========  ===========

The hold cells halved the count but saved only one point of utilization,
because each is larger than a small buffer, and the slower cells near the
scan inputs cost 20 ps of setup slack. The change was not kept, and the
utilization after routing stays open in the pending list.
