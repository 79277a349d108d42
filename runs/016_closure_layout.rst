..  ==========================================================================
..  016_closure_layout.rst
..  Fractional-drive cells, macro clocks and the closure layout
..  ==========================================================================

===========================================================
Run 016: fractional-drive cells, macro clocks, port buffers
===========================================================

1. Fractional-drive cells
=========================

Synthesis and layout barred every ``*xp*`` and ``*x1p*`` cell with no
written reason. The bar also took out the kit's hold cells (HB1xp67 to
HB4xp67) and the smallest logic cells. A first try lifted it on the flow of
run 014, which still derived the die from the synthesized area. Synthesis
gave 41,405 cells of 8,100 um2 against 40,054 of 8,604 um2, the derived
core shrank to 16,001 um2, and global route overflowed. The router
reported that 6% of the die asked for more tracks than detailed routing can
fill, up to 134% near the south edge, and the route stage stopped::

    route: setup misses by 280.5 ps on global routes, so detailed routing is not started

With the outline fixed at the freeze (run 015), the same synthesis placed at
54.4% and routed with no violation. The router's last pass on the first
detailed route ended at 0 violations, the wiring check found 0 faults and
the antenna check 0 violations, so the router reaches the pins of these
cells. The bar is lifted in ``tools/synth.tcl`` and ``flow/settings.tcl``.

2. Macro clocks
===============

The rise of skew from 28.2 ps (runs 008 and 009) to 45.6 ps (run 011) came
from the measurement. The records of runs 008 and 009 measured the routed
layout on its extraction, but ``make own-checks`` read the final DEF with
placement estimates. On its extraction the layout of run 014, equal to that
of run 012, has a skew of 27.7 ps::

    clocks: func_a  slow      8633 sinks  insertion   236.9 ps (limit 350.0)  skew   27.7 ps (limit 80.0)
    clocks:   latest     236.9 ps  u_store.gen_macro[3].u_sram.u_macro/rclk
    clocks:   earliest   209.2 ps  u_control.gen_decoder[4].u_decoder.enable_last$_SDFF_PP0_/CLK

The macros were still the latest pins. Each macro's BUFx12f stood beside
its clock pins, fed over up to 17 um of wire from the net above its nearest
register leaf, so a macro paid a tap wire and a buffer of its own where a
register pays only its leaf. At the tree stage the ten macros arrived 5 to
20 ps after the mean register arrival at the slow corner. ``flow/cts.tcl``
now tries the net above the leaf and the one above that, with every buffer
size of the tree, and keeps the pair whose arrival comes nearest the mean.
Seven macros came within 4 ps of it, and three (4, 7 and 8) stayed 11 to
14 ps late, because none of the taps and sizes tried arrives earlier
there. On the routed extraction no macro is the latest pin any longer. The
own clock check now reads the routed extraction (``CLOCK_SPEF``).

A trial that also offered the tree's top net and smaller buffers (BUFx2 to
BUFx3) met the mean at the tree stage, but hung five macros on the root net
with long wires, and after routing the skew on estimates rose to 54.9 ps
with an insertion of 289.8 ps. It was not kept.

The macro paths have wide margins either way. The table below gives the
worst slack of each kind of macro path on the routed layout, at SS for setup
and FF for hold, in ps.

========================  ==========  ==========
Path                      Run 014     Run 016
========================  ==========  ==========
into the macro, setup     +269.7      +419.8
into the macro, hold      +22.0       +19.9
out of the macro, setup   +597.0      +601.0
out of the macro, hold    +167.8      +160.1
========================  ==========  ==========

These figures rest on the macro's typical-only view and are estimates.

3. Sign-off of the first closure layout
=======================================

The first full sign-off of the layout with the changes of runs 015 and 016
failed in four groups::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: port_rst_n
    fail setup/func_a/SS: -0.003645 ns (at least 0), scan_in[8] to u_ring_node.access_write_data[2]$_DFFE_PP_/SI
    fail record ...

The repair at the tree stage had removed the buffer of ``port_rst_n``.
With the fractional cells free, ``buffer_ports`` had also picked HB1xp67
as the port buffer. The port buffers are now BUFx2 and kept from placement
on. The chain of the ring node, whose first flop took shift hold buffers
once the ring node was clocked with the port registers, started on
``scan_in[8]``, which was timed against the port clock and so met the
941 ps port-to-ring crossing bound. ``scan_in[8]`` and ``scan_out[8]`` are
now timed against the clock that shifts the ring node. Its crossing entry
in the sign-off configuration, which that timing made, was removed. The
exceptions group also failed, on line numbers of constraint files that were
edited while the run went on, and passed on the next run.

With both fixes the next whole run failed only in the crossing check, on
the stale entry, and in the record of figures, which had moved. With the
entry removed, a whole run with ``--record`` wrote the figures to
``runs/signoff.csv`` and ended::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  goals        2 of 2 items passed
    figures: ... cell_area_um2=6703.8 ... power_mw=106.38 period_ns=0.941 setup_slack_ns=0.083044 hold_slack_ns=0.006085 ...
    SIGNOFF PASS rtb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full summary is in ``runs/016_signoff_excerpt.txt``.

4. Results
==========

The table below compares the layout of run 014 with that of run 016. Timing
is the router's own on extraction after both routed repairs, at SS for
setup and FF for hold, and the clock figures come from the own clock check
on the routed extraction.

===================================  ===============  ===============
Figure                               Run 014          Run 016
===================================  ===============  ===============
synthesized cells (synthesis log)    40,054           41,405
placed cell area                     9,735 um2        9,306 um2
placed utilization                   57.1%            54.6%
hold buffers, tree stage             4,855            2,156
hold buffers, global route           830              1,327
hold buffers, routed ``func_a``      843              0
hold buffers, routed ``scan_shift``  927              78
hold buffers, all                    7,455            3,561
hold buffer area                     636.4 um2        264.3 um2
routed cell area                     10,411 um2       9,644 um2
routed utilization                   61.1%            56.6%
setup WNS / TNS, ``func_a``          +39.9 / 0 ps     +74.1 / 0 ps
setup WNS / TNS, ``func_b``          +338.9 / 0 ps    +295.0 / 0 ps
setup WNS / TNS, ``scan_shift``      +781.0 / 0 ps    +749.6 / 0 ps
hold, ``func_a`` and ``func_b``      +12.0 ps         +8.8 ps
hold, ``scan_shift``                 +10.0 ps         +7.2 ps
insertion, ``func_a`` SS             236.9 ps         241.0 ps
skew, ``func_a`` SS                  27.7 ps          27.3 ps
===================================  ===============  ===============

Of the 3,561 hold buffers, 2,647 are on input-port capture paths. They are
what the minimum input delay of 0 from the mean register arrival asks for,
now in hold cells. The sign-off slack of the layout was +83.0 ps of setup
and +6.1 ps of hold.

5. Not checked
==============

The effects of the freed cells, the macro taps and the port buffers on
setup were not measured apart, since they went into one run.
