..  ==========================================================================
..  025_eco2_patch.rst
..  Release 1.4: REJ patch as a metal-only change on release 1.3
..  ==========================================================================

=========================================================
Run 025: release 1.4, metal-only REJ patch on release 1.3
=========================================================

1. Start
========

Release 1.4 takes the REJ word as a cumulative acknowledge and an SREJ of
N(R) (specification, section 20). The stages started from release 1.3's
final database, whose DEF equals the checksum of run 024 (``3013fd0d...``,
``make release-1.3-check``). The patched RTL was resynthesized at 800 ps
(``build/eco2/1_synth.v``, 43,181 cells, 8,741 registers). It is the
reference of the sign-off equivalence check and is not laid out. The
stages ran at 8 threads. A repeat of every release 1.4 stage from an empty
folder, with releases 1.0 and 1.1 rebuilt on the way, gave the same final
DEF byte for byte (``f506ac84...``), and releases 1.0, 1.1 and 1.3 still
matched their checksums.

2. Patch points
===============

``scripts/eco2_patch.py`` traced each decoder's type-decode cone, the gates
whose function depends on word register bits 2, 3 and 15 alone (6 to 9
gates a decoder), and its 28 to 33 pins on other gates. It simulated the
decoder's 158 registers on 4,096 random words, most of them supervisory with
a good CRC and half of them REJ, against the release 1.4 rule. With REJ, the
pointer and clear-mask registers must take what RR gives, the queue push
what SREJ gives, and the discard flag must be set only when both discard.
Before the patch between 8,198 and 11,836 register bits were wrong in each
decoder. The search kept the smallest set of pins whose new function of the
three bits puts that to zero. Its first form scored candidates by the words
in error, which hid a pin that fixes the queue push behind the words still
wrong in the clear mask, and it found no set for decoder 0. Scored by the
register bits in error, with the best six sets of each size widened by one
more pin, it found a set in every decoder.

=======  ========  =====  ==========================================  ================
Decoder  Cluster   Pins   Spare gates (SLVT in capitals)               Distance (um)
=======  ========  =====  ==========================================  ================
0        spare_42  3      NOR1, AOI22, NAND1                          7.6 to 7.8
1        spare_42  3      nand0, oai22                                6.2
2        spare_43  2      NOR1, AOI22                                 3.3 to 3.5
3        spare_46  2      AOI22, NAND1                                2.8
4        spare_45  3      NOR1, AOI22                                 5.3
5        spare_46  2      NOR1, and one pin moved to an existing net  3.7
6        spare_46  2      nor0, oai22                                 4.9 to 5.2
7        spare_43  3      oai22, NAND1                                5.0
=======  ========  =====  ==========================================  ================

The patch uses 16 spare gates (11 SLVT) at 20 pins and changes 63 nets: 16
new nets, the source nets that gain a load, the type-decode nets that lose
one, and the tie nets of the four clusters. The equivalence checker proved
the patched netlist equal to the patched RTL before routing (exit 0, 11 s).

3. Attempts
===========

The first patch took its source nets by name, so that three decoders loaded
their word registers' own outputs. In decoder 0 bit 3's output gained two
loads and about 8 um of wire, and the register's path through the CRC check
to the not-ready counter lost 5.2 ps. By the flow's timing func_a fell from
+29.0 to +23.8 ps. The second patch takes, for each function, the net driven
by a gate with the fewest loads before a register output. Its worst path is
again release 1.3's, at +29.0 ps, and it is the patch kept.

==========================  ===================  ===================
Figure (flow, SS)           First patch          Kept patch
==========================  ===================  ===================
setup, func_a               +23.8 ps             +29.0 ps
worst patch path, func_a    +30.3 ps             +29.5 ps
changed nets                64                   63
==========================  ===================  ===================

4. Routing
==========

In the scratch session from the patched DEF, 52,663 unchanged nets were
held as special nets with their 1,150,912 shapes. The 55 changed nets with
two pins or more were routed alone in 6.5 s, with 883 um of wire on M2 to
M7 and 1,104 vias. The detailed router ended with 0 violations and the
antenna check found none, so no layer change was needed. The splice took 63
entries from the scratch DEF. Every other line of the patched DEF, the other
53,743 nets and every component, equals release 1.3's.

.. code-block:: text

   eco2 route: 52663 unchanged nets held with 1150912 shapes
   eco2 route: 55 changed nets to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco2_splice: 63 changed nets spliced into build/eco2/5_6_eco2_route.def, 53743 nets copied from build/eco2/5_5_eco2_patch.def

A database read from that DEF lists the supply pins first, and the abstract
then failed the LEF pin comparison with release 1.1 on pin order alone. The
final stage now makes the two supply pins again at the end, and the abstract
of release 1.4 equals release 1.3's byte for byte.

5. Sign-off findings
====================

A full sign-off run passed 28 checks. Frozen found the cells, places, tree,
ports and outline of release 1.3, and ``nets_rerouted`` was 63 of the goal
of 63. The equivalence check left three registers of the egress CRC-32
partial sums undecided (``u_egress.e3_partial[85]``, ``[121]``, ``[122]``),
which the patch does not touch. The resynthesis mapped those XOR trees
differently from the grade's netlist. ``patience = 4`` left the same three.
Synthesis that builds the operators as the grade's synthesis recorded them
(``SYNTH_LIKE``, 139 of 139 operators) left one, ``e3_partial[122]``. It
stands in ``signoff/pending`` as a 'tool:' row, and the project's
equivalence check, which proves the whole final netlist equal to the
patched RTL, stands in for it.

6. Mutants around the decoder
=============================

A draw with every module but the top, the control unit and the decoder held
free of mutants (``signoff/rtb_eco2_decoder.toml``) caught 28 of 30 and 18
of 20 with the main, counters and REJ benches. The survivors were the clear
mask of a range that wraps past slot 0, the origin's bit 0 in the start of a
range, bit 3 of the RNR silence counter, and a resend queue that never pops.
They are pre-release-1.4 logic. A first form of that draw also held the
control unit, whose decoders then took no mutant. Its survivors were three
clocks inverted at the top's connections (``pll_a_clk`` and ``pll_b_clk``
at the clock mux, ``port_clk`` at egress).

The REJ bench gained two runs (commit 7cd5d5a). ``+test=decoder`` has every
receiver hold P(r) at slot 127 with all 128 slots written and acknowledge
across the wrap, time RNR timeouts of 9 and 20 cycles, and queue bursts of
REJ and SREJ out of order. ``+test=clocks`` switches to ``pll_b_clk`` and
back, and two monitors in every run check the forwarded clock's phase and
that ``eg_*`` change only after a rising edge. The draw around the decoder
then caught 29 of 30 and 19 of 20. Mutant 20 (``origin_seq`` bit 0 of
receiver 0 stuck at 0) and mutant 98 (receiver 1's pop condition stuck at
0, which in the mutated netlist only keeps entry 7's slot field from being
cleared on a pop) still survive. The origin moves only by the 128 slots,
so its bit 0 is always 0, and entry 7 is written again before any use. A
copy of the decoder with mutant 98's change passed every REJ run. Neither
was proved unobservable by the sign-off command, so both stay listed. The
three clock inversions were caught by the new monitors in copies of the top
level, which no draw of the sign-off command has confirmed.

7. Patch paths and path classes
===============================

Each patch point's output and each used spare gate was timed on the final
layouts of releases 1.3 and 1.4, one mode and corner a session
(``make eco2-paths``). The lines of decoder 0 and the worst of each mode
are given below. Every patch path keeps at least 29.5 ps of setup at SS and
52.3 ps of hold at FF.

.. code-block:: text

   0 point   _59551_/Y                        +64.9 -> +52.9       +504.9 -> +492.9     +8992.9 -> +8980.9      +94.8 -> +103.7      +94.8 -> +103.7      +94.8 -> +103.7
   0 point   _77898_/Y                        +87.4 -> +76.7       +527.4 -> +516.7     +9015.4 -> +9004.7     +118.9 -> +125.7     +118.9 -> +125.7     +118.9 -> +125.7
   0 point   _78566_/Y                      +121.2 -> +118.7       +561.2 -> +558.7     +9049.2 -> +9046.7       +75.3 -> +80.2       +75.3 -> +80.2       +75.3 -> +80.2
   0 spare   spare_42_aoi22/Y                unused -> +52.9       unused -> +492.9      unused -> +8980.9     unused -> +103.7     unused -> +103.7     unused -> +103.7
   0 spare   spare_42_nand1/Y               unused -> +320.4       unused -> +760.4      unused -> +9248.4     unused -> +125.6     unused -> +125.6     unused -> +125.6
   0 spare   spare_42_nor1/Y                unused -> +365.7       unused -> +805.7      unused -> +9293.7     unused -> +130.4     unused -> +130.4     unused -> +130.4
   
   func_a      setup SS +29.0 -> +29.0, hold FF +9.5 -> +9.5
   func_b      setup SS +344.9 -> +344.7, hold FF +9.5 -> +9.5
   scan_shift  setup SS +639.7 -> +639.7, hold FF +5.8 -> +5.7
   eco2_paths: 36 patch pins, worst patch path setup +29.5 ps, hold +52.3 ps

By path class (``make eco2-path-classes``) the decoder state paths, which
run through the patch points, lost 3.0 ps and the other classes moved by
2.3 ps at most, from the coupling of the new wires. Both loops kept their
slack.

.. code-block:: text

   ===============================  ==================================  ==================================
   Class                            1.3: failing, worst (ps), TNS (ns)  1.4: failing, worst (ps), TNS (ns)
   ===============================  ==================================  ==================================
   window minimum-offset reduction  0, +69.6, 0.00                      0, +68.7, 0.00
   window base mask                 0, +100.2, 0.00                     0, +100.6, 0.00
   window head slot                 0, +29.0, 0.00                      0, +29.0, 0.00
   window, other registers          0, +75.7, 0.00                      0, +75.3, 0.00
   acknowledge bitmap               0, +60.3, 0.00                      0, +60.1, 0.00
   decoder queues                   0, +33.9, 0.00                      0, +33.5, 0.00
   decoder state                    0, +32.5, 0.00                      0, +29.5, 0.00
   CRC error counter                0, +83.2, 0.00                      0, +83.0, 0.00
   other port counters              0, +97.8, 0.00                      0, +97.8, 0.00
   ring to port crossing            0, +131.6, 0.00                     0, +131.6, 0.00
   resend arbiter                   0, +49.7, 0.00                      0, +49.1, 0.00
   ingress                          0, +46.8, 0.00                      0, +47.0, 0.00
   egress                           0, +45.2, 0.00                      0, +45.4, 0.00
   macro paths                      0, +310.8, 0.00                     0, +308.5, 0.00
   ports                            0, +127.9, 0.00                     0, +127.8, 0.00
   other                            0, +90.5, 0.00                      0, +90.5, 0.00
   all                              0, +29.0, 0.00                      0, +29.0, 0.00
   ===============================  ==================================  ==================================
   
   loop of release 1.3, CRC error counter: +168.8 ps, 16 levels, u_port_regs.u_crc_error_count.count[1]$_SDFF_PP0_/QN to u_port_regs.u_crc_error_count.count[11]$_SDFF_PP0_/D
   loop of release 1.3, window base mask: +113.1 ps, 14 levels, u_control.u_window.base_mask[2]$_SDFFE_PP1P_/QN to u_control.u_window.base_mask[122]$_SDFFE_PP1P_/D
   loop of release 1.4, CRC error counter: +168.8 ps, 16 levels, u_port_regs.u_crc_error_count.count[1]$_SDFF_PP0_/QN to u_port_regs.u_crc_error_count.count[11]$_SDFF_PP0_/D
   loop of release 1.4, window base mask: +113.1 ps, 14 levels, u_control.u_window.base_mask[2]$_SDFFE_PP1P_/QN to u_control.u_window.base_mask[122]$_SDFFE_PP1P_/D
