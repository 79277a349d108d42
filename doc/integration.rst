..  ==========================================================================
..  integration.rst
..  Notes for placing the block on the base die
..  ==========================================================================

=================================
Thornaby-RTB integration notes
=================================

Thornaby-RTB is a hard block of 112.698 x 156.330 um (die, Thornaby-RTB
specification, section 15) holding the retention buffer of one broadcast
port. Four are placed on the I/O base die. These notes give what the die
must provide around each block. Port behaviour and registers are defined in
the Thornaby-RTB interface specification, and the design in the
Thornaby-RTB specification.

1. Clocking the partners
========================

1.1 Partner clocks
------------------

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

1.2 Forwarded clocks in the die constraints
-------------------------------------------

``port_clk_west`` and ``port_clk_east`` carry ``port_clk``, each driven by
a buffer from the block's clock tree, which balances them with the edge
registers. In the block's constraints each is a generated clock on its
output port, divided by 1 and ``-combinational`` from the root of the port
clock, with ``port_clk`` as master. Through ``port_clk`` they follow the
clock of the mode, as listed below.

==============  ==================  ===========  =================================
Mode            Master at the pin   Period       Forwarded clocks carry
==============  ==================  ===========  =================================
``func_a``      ``pll_a_clk``       941 ps       ``pll_a_clk`` through branch A
``func_b``      ``pll_b_clk``       1,250 ps     ``pll_b_clk`` through branch B
``scan_shift``  ``scan_clk``        10 ns        ``scan_clk`` through the scan branch
==============  ==================  ===========  =================================

The die's constraints must time a partner clocked from a forwarded pin as a
register of the mode's PLL clock, with the delay through the block in its
clock latency. Each Liberty model has a combinational clock arc from the
master pin to each forwarded pin (section 8.3 gives its delay), so a timer
that propagates the PLL clock through the block reaches the partner's
registers without further constraints, and the paths between partner and
block are timed as single-cycle paths of one clock. Where the die's
constraints name the forwarded clocks, they must define them as the block
does, as below for an instance ``u_rtb0`` in ``func_a``. ::

    create_generated_clock -name rtb0_port_clk_east -source [get_pins u_rtb0/pll_a_clk] \
        -master_clock pll_a_clk -divide_by 1 -combinational [get_pins u_rtb0/port_clk_east]
    set_propagated_clock [get_clocks rtb0_port_clk_east]

A ``create_clock`` on a forwarded pin must never be used, because it would
start a new clock at zero latency there and drop the delay through the
block from every partner path. The paths between the partners and the
block take the uncertainty of ``port_clk`` in the mode (28 ps setup in
``func_a``, 38 ps in ``func_b``, 8 ps hold), which the port budgets assume.

In the models of ``func_a`` and ``func_b`` the forwarded pins have arcs
from the mode's own PLL clock only, so the idle PLL clock never reaches the
partners. The die is therefore timed one mode at a time, with the models
and constraints of that mode.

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
   15:0. Error (bit 24) means that no register lies at the address. From
   release 1.1 on, 0x0F (``CRC_ERROR_COUNT``) and 0x20 (``CRC_ERROR_RX``)
   hold registers.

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
clock mux, the synchronizers and the macros are not on a chain. In release
1.1 the 32 flops of ECO 1 lie on chains 0, 5 and 6, whose lengths are 1,081,
1,092 and 1,084; the other chains keep their release 1.0 lengths (1,074 or
1,075, and 77 for chain 8).
``scan_en`` must be 0 outside scan shift.

8. Hand-off views
=================

8.1 Views
---------

The views of release 1.1, which is release 1.0 with ECO 1, are listed
below. ``make handoff`` builds them from the ECO layout, and writes the GDS
and SPEF files to ``build/eco1`` and the others to its ``views`` folder.
``make handoff-1.0`` builds the views of release 1.0 alone in
``build/rtb``. Ports, pin shapes, outline and abstract are the same in
both releases.

=================================  ==============  ======  ========================================  =======
File                               Mode            Corner  Use at the die level                      Made by
=================================  ==============  ======  ========================================  =======
``6_final.gds``                    all             all     merged into the die layout, DRC and LVS   run 019
                                                           of the die
``views/rtb.lef``                  all             all     abstract for floorplan and routing        run 019
``views/rtb.v``                    all             all     die-level simulation, equivalence and     run 019
                                                           scan pattern generation, with the chain
                                                           order
``6_final_slow.spef``              all             SS      parasitics for flat die timing and to     run 019
                                                           check the Liberty models
``6_final_fast.spef``              all             FF      as the SS file, with the same parasitics  run 019
``views/rtb_func_a_slow.lib``      ``func_a``      SS      timing at the ports, setup                run 019
``views/rtb_func_a_fast.lib``      ``func_a``      FF      timing at the ports, hold                 run 019
``views/rtb_func_b_slow.lib``      ``func_b``      SS      timing at the ports, setup                run 019
``views/rtb_func_b_fast.lib``      ``func_b``      FF      timing at the ports, hold                 run 019
``views/rtb_scan_shift_slow.lib``  ``scan_shift``  SS      timing at the ports, setup                run 019
``views/rtb_scan_shift_fast.lib``  ``scan_shift``  FF      timing at the ports, hold                 run 019
``views/rtb_func_a.sdc``           ``func_a``      both    the block's clocks, generated clocks on   run 019
                                                           the forwarded ports, port budgets and
                                                           exceptions, for the block's netlist
``views/rtb_func_b.sdc``           ``func_b``      both    as for ``func_a``                         run 019
``views/rtb_scan_shift.sdc``       ``scan_shift``  both    as for ``func_a``                         run 019
=================================  ==============  ======  ========================================  =======

The kit has one set of extraction rules, so the two SPEF files hold the
same parasitics under their corner names, and the corners differ only in
their cell libraries.

The kit's SRAM macro has an abstract and a typical timing view but no
layout, so its ten instances are empty cells in the GDS. The die's DRC and
LVS must treat them as black boxes.

Each Liberty model is written in a timer session with its own corner alone
loaded, so the FF model holds FF clock-to-output times for the hold checks
of the die. Every output has two clock-to-output arcs from its clock, and
the one with ``sdf_cond`` of ``1'b1`` holds the early times. The capacitance
of an output pin stands for the block's own wire to the port, and its
tables count it in the load. The resets and ``rate_sel`` are asynchronous,
and ``ring_node_id`` and ``scan_mode`` static, so their models carry setup
arcs to the first register only and no hold arcs. The die's constraints
must give paths into them the exceptions of the block's own constraints,
which bound them with ``set_max_delay -ignore_clock_latency`` and exclude
them from hold.

8.2 Constraints
---------------

The SDC of each mode is written by the timer from the block's constraints
once they are read, in the session of the SS model. Every period, budget and
bound in it is a number, and it sources no file. It therefore reads without
the sign-off installation, whose budget helper the block's own port
constraints source, and it reads in a plain timer session with the
delivered netlist and either SPEF file. The port delays count from the clock
pin of one edge register of the block (``-reference_pin``), the one nearest
the mean clock arrival, so the file applies to the block's netlist and not
to the Liberty models. ``set_driving_cell`` is left out, because the die's
own cells drive the ports, and every output keeps its load of 4 fF.

8.3 Port timing
---------------

The tables below are generated from the Liberty models, the SDC and the
abstract of run 019 by ``make handoff``. Each row gives the worst pin
of an interface group at 20 ps transition on every data and clock pin and
4 fF beyond the capacitance of each output pin, in ps. For inputs, Late is
the setup time and Early the hold time at the pin. For outputs, Late is the
longest and Early the shortest clock-to-output time. Both are referred to
the clock edge that the group's budget counts from, which is the forwarded
clock at ``port_clk_west`` for the fabric and scan pins, the one at
``port_clk_east`` for the ack and egress pins, and the insertion delay of
the ring node's clock for the ring ports and the ring chain's scan pins
(``ring_clk`` in the functional modes, ``scan_clk`` through the ring clock
select in ``scan_shift``). Setup figures take the late reference
for inputs and the early one for outputs, and hold figures the other, with
no credit for the clock path that the reference and the registers share.
This is also what a timer of the die sees through the models.

Partner is the external delay of the SDC, which is the partner's share,
and Block the block's share, the period less the partner's share and the
setup uncertainty. The setup margin is Block less Late. The hold margin of
an input is the partner's minimum delay of 0 less the hold uncertainty of
8 ps and the hold time, and that of an output the shortest clock-to-output
time less the hold uncertainty. For the asynchronous and static inputs,
which have neither a budget at the die nor a hold check, Late is the setup
time at the clock pin named beside the worst pin, and Block gives the
bound of the block's constraints.

A path that starts or ends at a data pin of the SRAM macro rests on its
typical-only timing view, so its figures are marked as estimates. Each
timing session of the views lists the ports whose paths reach a macro data
pin, and the sentence before each table says whether that mode has any.
Figures inside the models that pass through the macros, such as the
minimum period of each clock, are estimates.

.. include:: handoff_tables.rst
   :start-after: .. timing-tables
   :end-before: .. abstract-tables

In run 017 the hold margin of the egress outputs at FF is the smallest
margin of the tables. A partner clocked from ``port_clk_east`` must fit its
own clock insertion and hold time into it. A partner clocked from
``ring_clk`` or ``scan_clk`` at the die rather than from a forwarded pin
launches earlier than the reference by the delay in the table of reference
delays, which adds that delay to the hold time that its paths into the
block must meet. The die must balance the test controller's clock with
``port_clk_west`` in ``scan_shift`` or pad ``scan_in`` and ``scan_en`` by
that much.

8.4 Abstract
------------

The abstract closes every signal layer, M1 to M7, over the whole block. The
supply layers M8 and M9 are obstructed only at the block's own straps,
which the flow copies into the abstract from a detailed abstract of the
same layout. The die may route across the block on M8 and M9 between the
straps and lay its M9 grid onto the VDD and VSS pins. The tables below are
generated from the abstract with those above.

.. include:: handoff_tables.rst
   :start-after: .. abstract-tables
   :end-before: .. end-tables

The block's own static IR drop is held to 3% per rail from its M9 supply
pins. The drop of the die grid to those pins adds to it and must be budgeted
at the die level.

8.5 Release 1.2
---------------

Release 1.2 is the 1.25 GHz grade of release 1.1, with the same function
and a new layout (Thornaby-RTB specification, section 18). Its abstract has
the ports, pin order, pin shapes and layers and the outline of release 1.1,
so it takes the same place on the die, and ``make handoff-fast`` compares
the pins of the two abstracts. The die must give ``pll_a_clk`` a period of
800 ps in ``func_a``. ``pll_b_clk``, ``ring_clk`` and ``scan_clk`` keep
their periods, and the partner budgets keep their shares of the port clock
(``fab_`` 360 ps, ``ack_`` 400 ps and ``eg_`` 320 ps at 800 ps).

``make handoff-fast`` builds the views of the table in section 8.1 from the
grade's layout into ``build/fast`` and its ``views`` folder, with models
and constraints of each mode at the grade's periods. The scan chains of the
grade hold 1,079 flops each, 1,078 in chain 4 and 77 in chain 8. The port
timing of the grade, generated from its views as for release 1.1, is given
below.

.. include:: handoff_tables_1_2.rst
   :start-after: .. timing-tables
   :end-before: .. abstract-tables

8.6 Release 1.3
---------------

Release 1.3 is the grade of release 1.2 with a reserve of spare cells for
later metal-only fixes (Thornaby-RTB specification, section 19). It has the
function, clocks and partner budgets of release 1.2 and the abstract of
release 1.1, so it takes the same place on the die. ``make handoff-spare``
compares the pins of its abstract with those of release 1.1.

The netlist holds 741 spare cells in 55 clusters, whose instance names start
with ``spare_``. Their gate inputs and flop D pins are tied low and their
gate outputs are open. The 110 spare flops are scan flops on the chains of
their clock, so the chains are longer than in release 1.2, as given below.

=======  ===========  ===========
Chain    Release 1.2  Release 1.3
=======  ===========  ===========
0 to 3   1,079        1,092
4        1,078        1,091
5 to 7   1,079        1,092
8        77           83
=======  ===========  ===========

Test pattern generation must include the spare flops, with the chain order
read from the delivered netlist of release 1.3. Each spare flop captures
the 0 on its D pin.

``make handoff-spare`` builds the views of the table in section 8.1 from
the layout of release 1.3 into ``build/spare`` and its ``views`` folder,
with models and constraints of each mode at the grade's periods. The port
timing of release 1.3, generated from its views as for release 1.2, is
given below.

.. include:: handoff_tables_1_3.rst
   :start-after: .. timing-tables
   :end-before: .. abstract-tables

8.7 Release 1.4
---------------

Release 1.4 is release 1.3 with one change of function: a REJ word is
taken as a cumulative acknowledge and an SREJ of N(R) (Thornaby-RTB
specification, section 20, and interface specification, section 4.3). It
was made by new wiring on M2 to M7 between cells that stand in release 1.3,
so the base layers, the clock tree, the chains and the abstract are those
of release 1.3, and the LEF of release 1.4 equals release 1.3's. An ack
sender that uses REJ must keep the later flits that it holds and ask for
each other missing flit by SREJ (interface specification, section 4.6).
Go-back-N senders are not supported.

Sixteen spare gates of four decoder clusters now carry function. They keep
their ``spare_`` names, and ``build/eco2/reports/patch.json`` lists them.
The spare flops are all unused, so the chains and their order are those of
release 1.3. The masks that differ from release 1.3 are M2 to M7 and V1 to
V6, from a layer-by-layer comparison of the two GDS files
(``build/eco2/reports/masks.txt``). The sign-off's frozen check counts 63
rerouted nets, the nets that the patch connects, and finds every cell,
place, fill cell and clock sink of release 1.3 unchanged.

``make handoff-eco2`` builds the views of the table in section 8.1 from the
layout of release 1.4 into ``build/eco2`` and its ``views`` folder, with
models and constraints of each mode at the grade's periods. The port timing
of release 1.4, generated from its views as for release 1.3, is given below.

.. include:: handoff_tables_1_4.rst
   :start-after: .. timing-tables
   :end-before: .. abstract-tables

8.8 Release 1.5
---------------

Release 1.5 has the function of release 1.4 at 64 slots (Thornaby-RTB
specification, section 21). Its top module and abstract are named
``rtb64``, and it holds ten ``fakeregfile_64x64`` macros on an outline of
its own, a die of 105.138 x 145.800 um. It therefore takes its own place on
the die and does not drop into the place of releases 1.0 to 1.4. The ports,
their edges and their order are those of release 1.1, and so are the pin
counts of section 9. All four edges are shorter, so the pin
positions differ and must be taken from the abstract of release 1.5.

The block runs at the rate of release 1.1. The die gives ``pll_a_clk`` a
period of 941 ps in ``func_a``, and the partner budgets are release 1.1's
shares of that period.

The store holds 64 flits. In the first cycle after ``fab_reset`` falls,
``fab_credit`` carries an initial credit of 64, and it never exceeds 64
afterwards (section 3). The port carries one flit a cycle only while the
receivers' acknowledge round trip and the fabric's credit turn-around
together take at most 49 cycles outside the block, against 113 at 128
slots. If they take k cycles more, the port carries 64/(64 + k) flits a
cycle (interface specification, section 10.2).

The block carries a spare-cell reserve as release 1.3 does. Test pattern
generation must include its spare flops, with the chain lengths and order
read from the delivered netlist of release 1.5.

``make handoff-64`` builds the views of the table in section 8.1 from the
layout of release 1.5 (run 027) into ``build/rtb64`` and its ``views``
folder, with ``rtb64`` in place of ``rtb`` in the file names. As in the
earlier releases, the macros are empty cells in the GDS. The port timing
and the abstract of release 1.5, generated from its views as for release
1.4, are given below.

.. include:: handoff_tables_1_5.rst
   :start-after: .. timing-tables
   :end-before: .. end-tables

9. Pins
=======

The pins of each interface lie on one edge, as below. East and west pins
are on M4 and M6, north and south pins on M5 and M7.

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
