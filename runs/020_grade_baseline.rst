..  ==========================================================================
..  020_grade_baseline.rst
..  1.25 GHz grade: baseline and bench at 800 ps
..  ==========================================================================

=====================================================
Run 020: 1.25 GHz grade, baseline and bench at 800 ps
=====================================================

1. Baseline
===========

The routed database of release 1.1 (``build/eco1/6_final.odb``, the layout
of run 019) was timed with its extracted parasitics against the grade's
constraint set, in which ``pll_a_clk`` and ``port_clk`` have 800 ps in
``func_a`` (``make fast-path-classes``, first column). ``func_a`` then
misses by 131.6 ps at SS, with 2,269 failing endpoints and a TNS of
−91.4 ns. ``func_b`` (+308.4 ps) and ``scan_shift`` (+608.5 ps) keep their
slack, and hold is unchanged at +6.8 ps (FF, ``scan_shift``).

The failing endpoints are classed by the register that they end on, with
ports and macro pins first. The table below is the baseline of every
attempt of the grade. The slack that each class needs is the negative of
its worst figure.

=================================  ========  ==========  =========
Class                              Failing   Worst (ps)  TNS (ns)
=================================  ========  ==========  =========
window minimum-offset reduction    7         −37.1       −0.25
window base mask                   1         −0.2        −0.00
window head slot                   7         −42.3       −0.25
window, other registers            1         −32.7       −0.03
acknowledge bitmap                 34        −80.2       −0.67
decoder queues                     1,935     −90.9       −76.08
decoder state                      207       −97.1       −10.68
CRC error counter                  16        −131.6      −1.52
other port counters                15        −17.1       −0.13
ring to port crossing              3         −48.7       −0.09
resend arbiter                     29        −77.2       −1.31
ingress                            4         −32.6       −0.08
egress                             10        −40.2       −0.27
macro paths                        0         over +50
ports                              0         over +50
all                                2,269     −131.6      −91.37
=================================  ========  ==========  =========

The worst path of each large class, from the same report:

- CRC error counter, 20 levels: ``u_port_regs.u_crc_error_count.count[1]``
  to ``count[6]``, the loop of the counter on its own register.
- decoder state and decoder queues, 22 to 25 levels: from
  ``u_control.u_arbiter.send_seq[1]`` and ``u_control.u_window.base_seq``
  to the count, resend queue and clear mask of every ack decoder. These two
  registers fan out to all eight decoders, which stand apart on the die.
- acknowledge bitmap, 12 levels: ``u_ingress.wr_valid`` to the
  acknowledged bits of the bitmap.
- ring to port crossing, 14 levels: ``u_ring_node.access_address`` to the
  read data held in the port registers, under the bound of one port period.

The macro paths and the ports keep more than 50 ps, as the plan gave by
arithmetic on the released figures. The window base mask, one of the two
loops where skew gains nothing, misses by only 0.2 ps on this layout.

2. Bench at the grade's period
==============================

The grade's design description, generated from the patched one by
``scripts/fast_design.py``, gives ``pll_a_clk`` 0.800 ns. The sign-off
command's design and bench checks were run on it
(``signoff run signoff/rtb_fast.toml --only lock,design,bench``). All twelve
runs passed with the unchanged bench, at a rate-switch ratio of 1.5625
(1.33 in release 1.1). The command applied 0.8 ns to ``pll_a_clk``, 1.25 ns
to ``pll_b_clk`` and 10 ns to ``ring_clk`` and ``scan_clk``.

===============================  ==========
Figure                           Value
===============================  ==========
runs passed                      12 of 12
egress flits per cycle           1.000
workload                         49,917 port cycles, 40.0 us
ack to freed-slot credit         6 cycles (bound 7)
SREJ to resent flit              9 cycles (bound 11)
===============================  ==========

Coverage, mutants, gate simulation and power at this period are part of
the grade's full sign-off (run 022).
