..  ==========================================================================
..  001_first_placement.rst
..  First placement of the full RTL at 1.0625 GHz
..  ==========================================================================

=================================
Run 001: first placement
=================================

1. Result
=========

The full RTL was synthesized at the slow corner and taken through floorplan,
scan replacement, power grid, global placement with repair, scan stitching
and detailed placement. Timing was read on the placed design with ideal
clocks, placement parasitics, scan flops in place, 5% derates (10% on the
macros) and the specification's uncertainties. Every mode meets setup.

The figures of the run are given below.

==========================  =================================
Figure                      Value
==========================  =================================
Synthesized cells           40,056 (8,709 registers)
Synthesized cell area       5,837.8 um2, macros 2,809.0 um2
Placed standard cells       43,644, with 4,488 tap and end cells
Scan flops                  8,680 in nine chains
Core                        110.322 x 154.170 um, aspect 1.397
Utilization                 57.1%
SLVT cells                  386 (0.9%)
Global route overflow       0, 21.6% of tracks in use
==========================  =================================

The setup and hold slack of each mode is given below.

============  =========  ========  ==========
Mode          WNS (ps)   TNS (ps)  Hold (ps)
============  =========  ========  ==========
func_a        +30.2      0.0       +9.2
func_b        +312.1     0.0       +9.2
scan_shift    +754.1     0.0       +9.2
============  =========  ========  ==========

2. Worst paths
==============

In ``func_a`` the four worst groups of paths are all inside one port clock
cycle. They are listed below.

===================================================  ================================================  ======  =====
Start register                                       End register                                      Levels  Slack
===================================================  ================================================  ======  =====
``u_control.u_window.pointer_offset[1]``             ``u_control.u_window.minimum_offset[1]``          27      +30.2
``u_egress.e1_data[605]``                            ``u_egress.e2_word_fatal[8]``                     28      +46.8
``u_control.gen_decoder[2].u_decoder.queue_seq[0]``  ``u_control.u_arbiter.priority_mask[7]``          50      +47.7
``u_control.u_window.base_seq[0]``                   ``u_control.gen_decoder[7].u_decoder.not_ready``  44      +51.8
===================================================  ================================================  ======  =====

The worst path is the minimum-pointer reduction of V(A). It compares the
eight receiver offsets in a chain of three select stages, each a carry
chain of AO32 and OA332 cells followed by an inverter that drives eight
multiplexer selects::

    u_control.u_window.pointer_offset[1]/QN   63.9   63.9
    _55986_/Y (AO21x1)                        49.3  297.7
    _56044_/Y (OA21x2)                        32.7  586.1
    remap4935/Y (OA21x2)                      30.3  798.1
    u_control.u_window.minimum_offset[1]/D          854.0
    library setup time                       -28.8
    slack (MET)                                      30.2

The SEC-DED path of E2 builds the header syndrome from FAx1 cells (four
sums of 94 to 123 ps each) and then ORs 57 column compares. The arbiter
and decoder paths carry the sequence-window compare of a queued entry or
an acknowledge into a registered decision in the same cycle.

In ``func_b`` the worst paths are the scan outputs, which are timed
against half a port clock period in the functional modes (+312.1 ps).
The ring-to-port read path of ``u_port_regs.access_read_data`` is bounded
by its crossing delay (+289.5 ps in ``func_a``).

3. Layout
=========

The ten macros stand in three columns of 4, 3 and 3 with their pins to the
east. The read channels are 11.5 um wide and the east band is 26.9 um. The
west band holds the ingress registers near the four groups of fabric pins,
and the logic of the ack decoders, bitmap, window and egress fills the
east band and the area south of the short columns. The clock, reset and
ring pins are in the middle third of the south edge.

4. Not checked
==============

Clock tree, routing, extraction and hold at the fast corner were not run,
so the port budgets count from ideal clocks. Scan setup costs about 20 ps
on each path (SDFH setup 28.8 ps against about 9 ps for DFFHQN). The
margin of 30 ps in ``func_a`` is small beside the 80 ps skew budget of the
tree, and the four path groups above are the first to watch.
