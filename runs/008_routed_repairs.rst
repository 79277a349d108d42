..  ==========================================================================
..  008_routed_repairs.rst
..  Scan shift hold, port buffers and clock layers
..  ==========================================================================

==================================================
Runs 008 and 009: routed layout and its repairs
==================================================

1. Findings
===========

The first routed layout (run 008) met setup and hold in ``func_a`` and
``func_b`` after one round of repair on extracted parasitics. Three faults were then
found on it by the timing reports of every mode, the sign-off slack and
electrical checks, and a count of clock wire by layer.

Hold failed in ``scan_shift`` at the slow corner::

    u_port_regs.u_request_sync.stage/D    required 222.2  actual 178.3  -44.0 (VIOLATED)
    u_port_regs.rx_enable[7]/D            required 222.7  actual 200.2  -22.5 (VIOLATED)
    u_egress.eg_payload[320]/SE           required 230.9  actual 217.4  -13.5 (VIOLATED)

In shift, ``scan_clk`` clocks both the ring node, through the ring clock
select (about 90 ps), and the port domain, through the scan branch gate
and the port tree (about 250 ps). The ring to port paths are crossings
with no hold check in the functional modes, so the repair, which ran in
``func_a`` only, never saw them.

The sign-off electrical check failed on the ports::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_clk, scan_mode

These two inputs are under case analysis in ``func_a``, and the port
buffering skips such inputs. After they were buffered, ``scan_in[8]`` failed
the same item. The scan inputs had no loads when the ports were buffered,
and only the chains that later got a hold buffer at their head had one.

The clock nets carried 72% of their wire on M2 to M4 (25.6% M2, 32.1% M3,
14.8% M4), although the clock routing layers were set to M5 to M7.

2. Fixes
========

The fixes below went into the flow for run 009.

===============================  ====================================================
Script                           Fix
===============================  ====================================================
``flow/eco.tcl``                 a second round on the routed layout in ``scan_shift``,
                                 after the one in ``func_a``
``flow/place.tcl``               ``scan_clk`` and ``scan_mode`` get a buffer each
``flow/scan_stitch.tcl``         each ``scan_in`` gets a buffer at its pin
``flow/route.tcl``               every clock net is held to M5 to M7 by name
===============================  ====================================================

3. Figures
==========

The figures of runs 008 and 009 are given below, from the router's timer
on extracted parasitics.

=================================  ==================  ==================
Figure                             Run 008             Run 009
=================================  ==================  ==================
``scan_shift`` hold, slow          -44.0 ps            +29.2 ps
``scan_shift`` hold, fast          -31.6 ps            +11.8 ps
``func_a`` setup WNS, slow         +52.2 ps            +41.4 ps
Hold buffers, ``scan_shift`` ECO   none                930
Clock wire on M5 to M7             27.5%               96.0%
Ports failing ``port_buffers``     2                   0
=================================  ==================  ==================

The port buffers changed the placement, and the clock layers the tree, so
the two effects on ``func_a`` were not measured apart. Its worst paths
after the fixes end in the queue of ack decoder 6
(``u_control.gen_decoder[6].u_decoder.queue_seq[18]``, +41.4 ps) and in
the window head slot (``u_control.u_window.head_slot[0]``, +45.8 ps),
both in groups that run 001 named.

4. Final layout
===============

Run 009 is the final layout, ``build/rtb/6_final.def`` with its GDS. The
sign-off slack and electrical checks were run on it and both passed::

    PASS  electrical   19 of 19 items passed, 197 s
    PASS  slack        63 of 63 items passed, 198 s
    figures: period_ns=0.941 setup_slack_ns=0.047425 hold_slack_ns=0.011201

The sign-off slack of each mode and corner is given below, in ps.

============  ===========  ==========  ==========  ==========
Mode          Setup SS     Setup FF    Hold SS     Hold FF
============  ===========  ==========  ==========  ==========
func_a        +47.4        +285.0      +29.1       +11.7
func_b        +340.4       +438.4      +29.1       +11.7
scan_shift    +781.4       +838.9      +29.1       +11.2
============  ===========  ==========  ==========  ==========

The worst setup path in ``func_a`` runs from
``u_control.u_window.base_seq[0]`` to
``u_control.gen_decoder[6].u_decoder.queue_seq[18]``. The router's own
timer read it 6 ps worse (+41.4 ps).

The clock figures were measured on the routed layout with its extracted
parasitics, from each PLL pin to the 8,633 register and macro clock pins.

============  ==========  ===============  ==========
Mode          Corner      Insertion (ps)   Skew (ps)
============  ==========  ===============  ==========
func_a        slow        235.8            28.2
func_a        typical     184.9            25.1
func_a        fast        159.2            24.8
func_b        slow        238.0            28.2
func_b        typical     186.5            25.1
func_b        fast        160.5            24.8
============  ==========  ===============  ==========

The layout figures are given below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Standard cells                     55,521 (51,033 logic, 4,488 taps)
Cell area                          10,392 um2, utilization 61%
SLVT cells                         1,137 (2.2% of logic cells)
Clock buffers                      250, all SLVT
Clock pin slew, typical corner     53.3 ps at most (``func_a``)
Hold buffers                       7,455 in four repairs (run 014)
Global route overflow              0, 21.8% of tracks in use
Router violations                  0 after the last repair
Antenna violations                 0
=================================  ==========================================

5. Not checked
==============

Only the slack and electrical groups of sign-off were run. The clock,
routing, grid, drop, DRC and LVS checks were not. The macro figures rest
on its typical-only view and are estimates. The same extraction serves
both corners, because the kit has one set of extraction rules.
