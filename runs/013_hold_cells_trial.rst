..  ==========================================================================
..  013_hold_cells_trial.rst
..  Hold cells in place of buffers, not kept
..  ==========================================================================

=====================================================
Run 013: hold cells in place of buffers, not kept
=====================================================

Utilization after routing was 61.1% in run 012 against 56% after placement
planned. Most of the growth was hold repair after the clock tree, which
inserted about 4,800 buffers, mostly on the scan paths from a flop's
inverted output to the next scan input, where delay is needed and drive is
not. The kit's hold cells (HB1xp67 to HB4xp67), which the flow bars with
every xp67 cell, were freed for that one repair.

The table below compares the two runs with the router's own timer.

===============================  ===========  ===========
Figure                           Run 012      Run 013
===============================  ===========  ===========
hold buffers after the tree      about 4,800  2,497
design area                      10,411 um2   10,150 um2
utilization after routing        61%          60%
setup slack, func_a, slow        +39.9 ps     +20.0 ps
hold slack                       +12.0 ps     +12.2 ps
===============================  ===========  ===========

The hold cells halved the count but saved only one point of utilization,
because each is larger than a small buffer, and the slower cells near the
scan inputs cost 20 ps of setup slack. The change was not kept, and the
utilization after routing stays open in the pending list.
