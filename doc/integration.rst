..  ==========================================================================
..  integration.rst
..  Notes for placing the block on the base die
..  ==========================================================================

=================================
Thornaby-RTB integration notes
=================================

Thornaby-RTB is a hard block of 116 x 162 um (core, an estimate until RTL
freeze) holding the retention buffer of one broadcast port. Four are placed
on the I/O base die. These notes give what the die must provide around each
block. Port behaviour and registers are defined in the Thornaby-RTB interface
specification, and the design in the Thornaby-RTB specification.

1. Clocking the partners
========================

The fabric, the ack senders and the die-to-die adapter must be clocked from
the block's forwarded clocks: the fabric from ``port_clk_west``, the ack
senders and the adapter from ``port_clk_east``. During a rate switch or a mux
reset ``port_clk`` stops low, and partners clocked this way stop with it, so
no flit or credit is lost or repeated. A partner clocked directly from a PLL
will take transfers twice or lose them.

Port budgets count from the mean clock arrival at the block's edge
registers, which the forwarded clock pins follow within the skew target. The
partner's share of each budget (Thornaby-RTB specification, section 10.1)
includes its own insertion delay from the forwarded pin. In ``scan_shift``
the forwarded clocks carry ``scan_clk``, so the partners must be held in
their own test or reset state during test.

``pll_a_clk`` and ``pll_b_clk`` must both run whenever ``mux_rst_n`` is 1.
``ring_clk`` may be stopped only while no ring access is under way.

2. Reset
========

2.1 Power-up
------------

The sequence at power-up is as follows:

1. Start ``pll_a_clk``, ``pll_b_clk`` and ``ring_clk``.
2. Assert ``mux_rst_n``, ``port_rst_n`` and ``ring_rst_n`` together for at
   least 40 ns (4 cycles of ``ring_clk``, the longest minimum).
3. Release the three resets, together or in any order.
4. Wait for ``fab_reset`` to fall. ``port_clk`` starts on the branch that
   ``rate_sel`` selects about 16 cycles of ``pll_b_clk`` after the mux
   reset is released, and the port domain leaves reset at the second
   ``port_clk`` edge after that.
5. Configure the registers over the ring (section 5). All eight receivers
   are enabled at reset.

2.2 One domain alone
--------------------

Each reset can be applied alone, with the other domains running.

==============  ==============  ==============================================================
Reset           Minimum         What the die must do
==============  ==============  ==============================================================
``mux_rst_n``   20 ns, both     nothing, as ``port_clk`` and the partners stop and restart on
                PLLs running    the branch that ``rate_sel`` selects, and no state is lost
``port_rst_n``  20 ns           treat every held flit as lost, restart the receivers so that
                                they expect sequence number 0, and let the fabric clear its
                                credits on ``fab_reset`` (section 3)
``ring_rst_n``  40 ns           repeat the ring access that the reset interrupted
==============  ==============  ==============================================================

A port reset returns every port register to its reset value, so the
receiver set and timeouts must be written again if they differ from it.

3. Credit start-up
==================

The fabric keeps a credit count and sends a flit only while it holds a
credit. ``fab_reset`` is 1 while the port domain is in reset and in the
first cycle after it. While it is 1 the fabric must set its count to zero and
send nothing. In the first cycle in which ``fab_reset`` is 0, ``fab_credit``
carries ``SLOTS``, the initial credit, and from then on the number of slots
freed in each cycle. The fabric adds ``fab_credit`` to its count every cycle.

The cycles after a port reset are shown below for ``SLOTS`` = 128.

===========================  =============  ==============  =========================
Cycle                        ``fab_reset``  ``fab_credit``  Fabric
===========================  =============  ==============  =========================
in reset                     1              0               count 0, sends nothing
first cycle after reset      1              0               count 0, sends nothing
next cycle                   0              128             count 128
later                        0              slots freed     adds, sends on credit
===========================  =============  ==============  =========================

A flit sent without credit is dropped and counted in ``OVERRUN_COUNT``.

4. Rate switch
==============

The link retrains between rates without draining. To switch, change
``rate_sel`` (0 for ``pll_a_clk``, 1 for ``pll_b_clk``) at any time with
traffic running. ``rate_sel`` is asynchronous. ``port_clk`` stops low for at
most 16 cycles of ``pll_b_clk`` and then runs from the other clock. Retained
flits stay valid and traffic continues. A change of ``rate_sel`` during a
switch is acted on once the switch has completed. No reset or register
access is needed.

5. Ring access
==============

Every register other than ``ID`` lies in the port domain and is reached
through a handshake, so an access takes at least two trips round the ring:

1. Send the frame with this node's number in bits 31:28, the write bit, the
   address and, for a write, the data.
2. The frame returns with busy (bit 25) set. Send the same frame again.
3. Repeat until it returns with done (bit 26) set. Read data is in bits
   15:0. Error (bit 24) means that no register lies at the address.

As an example, a write of 0x00FE to ``RX_ENABLE`` (0x01) on node 3 is the
frame 0x380100FE. It returns as 0x3A0100FE while under way and as
0x3C0100FE when done. A frame for another access while one is under way
returns busy and starts nothing. After a ring reset, repeat the access that
it interrupted. An access that a port reset interrupts is carried out after
the port reset ends.

6. Receivers
============

6.1 Enable
----------

To enable receiver r in traffic:

1. Let the receiver keep every flit it receives from now on.
2. Write ``RX_ENABLE`` with bit r set, and wait for the done frame.
3. Read ``FIRST_SEQ(r)`` (0x10 + r) and pass it to the receiver.
4. The receiver drops the flits below ``FIRST_SEQ(r)`` and acknowledges
   every number from it on. It can ask for any flit it missed by SREJ.

Flits accepted before ``FIRST_SEQ(r)`` do not wait for r. To disable a
receiver, clear its bit. Its bitmap column, not-ready state and claim on
resends are cleared, and the window moves on without it. A receiver enabled
again gets a new ``FIRST_SEQ(r)``.

6.2 Duties
----------

The adapter carries every flit to all eight receivers. Each enabled receiver
must follow the Thornaby-RTB interface specification, section 4.6:

- acknowledge every sequence number from ``FIRST_SEQ(r)`` on, addressed to it
  or not, and consume only the flits whose mask names it;
- start at ``FIRST_SEQ(r)`` when enabled and ignore flits below it;
- accept a poisoned flit (``eg_poison`` at 1) by its sequence number and
  acknowledge it;
- answer every duplicate (``eg_resend`` at 1 for a number it holds) with its
  current cumulative N(R), in an RR, or in an RNR while not ready.

A receiver that drops duplicates silently can stall the port when its final
acknowledge is lost, because the retransmission timer then gets no answer.

7. Test
=======

Scan entry and exit follow this order:

1. Stop every clock: ``pll_a_clk``, ``pll_b_clk``, ``ring_clk`` and
   ``scan_clk``.
2. Set ``scan_mode`` to 1. It is static and changes only while all clocks
   are stopped.
3. Shift with ``scan_en`` at 1 and ``scan_clk`` at up to 100 MHz, and
   capture with ``scan_en`` at 0 and one ``scan_clk`` pulse.
4. To leave, stop ``scan_clk``, set ``scan_en`` and ``scan_mode`` to 0,
   start the PLL clocks and ``ring_clk``, and reset as at power-up.

There are nine chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7
hold the port-domain registers and chain 8 the ring node. The order along
each chain follows placement and is read from the delivered netlist. The
kit's scan flop has only an inverted output, so every flop passes its state
inverted to the next. A bit shifted through a chain of odd length leaves
inverted, and the test program must use each chain's length and order. The
clock mux, the synchronizers and the macros are not on a chain.
``scan_en`` must be 0 outside scan shift.

8. Hand-off views
=================

The project builds the views below from its own checkout.

=================  ===============================================================
View               Use at the die level
=================  ===============================================================
GDS                merged into the die layout; DRC and LVS of the die
LEF                abstract for floorplan and routing: outline, pins on their
                   edges and layers, supply pins on M9, obstructions up to M7
Liberty, per mode  timing of the block at its ports in ``func_a``, ``func_b``
                   and ``scan_shift`` for the die's timing
netlist            die-level simulation, equivalence and scan pattern
                   generation, with the chain order
SPEF               parasitics of the block for flat die timing and to check the
                   Liberty models
SDC, three modes   the block's clocks, generated clocks on the forwarded ports,
                   port budgets and exceptions with their reasons; the die's
                   constraints take the clock definitions and budgets from it
=================  ===============================================================

The block's own static IR drop is held to 3% per rail from its M9 supply
pins. The drop of the die grid to those pins adds to it and must be budgeted
at the die level.

9. Pins
=======

The pins of each interface lie on one edge, as below. East and west pins
are on M4 and M6, north and south pins on M5.

=====  =====  ==================================================================
Edge   Pins   Interfaces
=====  =====  ==================================================================
west   555    fabric, ``port_clk_west``
east   862    ack (north part), egress (south part), ``port_clk_east``
south  77     ring, ``pll_a_clk``, ``pll_b_clk``, ``ring_clk``, ``rate_sel``,
              ``mux_rst_n``, ``port_rst_n``, ``ring_rst_n``
north  21     ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  =====  ==================================================================

The fabric partner belongs west of the block, the adapter and the ack
senders east, the ring and the PLL clocks south, and the test controller
north.
