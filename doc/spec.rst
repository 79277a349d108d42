..  ==========================================================================
..  spec.rst
..  Block specification, floorplan and clocking
..  ==========================================================================

================================
Thornaby-RTB specification
================================

1. Design
=========

Thornaby-RTB is the retention buffer of one broadcast port on the I/O base
die. It takes 544-bit flits from the on-die fabric, keeps each one in a
retention store of ``SLOTS`` slots (128 planned, 64 to 128 accepted) and
sends it toward the die-to-die adapter with an 8-bit destination mask and a
10-bit sequence number. A flit is held until every receiver that was enabled
when it arrived has acknowledged it. Eight 32-bit ack channels return HDLC
supervisory words. One flit leaves per port clock cycle, new or resent.

The block is one flat level, top module ``rtb``, of about 50,000 instances
(an estimate) and ten SRAM macros. It is built in ASAP7 for a port clock of
1.0625 GHz, with a reduced rate of 800 MHz on the same layout. What is seen
at the ports and in the registers is given in the Thornaby-RTB interface
specification. This document gives the implementation that meets it.

2. Units and pipeline
=====================

2.1 Units
---------

The units are listed below. The port-domain units take ``port_clk`` and a
synchronous, active-high reset that has already been synchronized.

=======================  ======================================================
Module                   Function
=======================  ======================================================
``rtb_ingress``          I0 input register, I1 encode and slot assignment,
                         write to the store at I2
``rtb_store``            ten ``rtb_sram_128x64`` wrappers, each around one
                         ``fakeregfile_128x64`` macro
``rtb_control``          groups the eight ``rtb_ack_decoder``, the
                         ``rtb_ack_bitmap``, ``rtb_window`` and
                         ``rtb_resend_arbiter``
``rtb_ack_decoder``      A0 input register, A1 CRC-16 check and decode,
                         cumulative pointer P(r), not-ready state and timeout,
                         resend queue
``rtb_ack_bitmap``       128 x 8 bitmap in flops and the per-slot all-acked flags
``rtb_window``           base register, rotating find-first-unacked,
                         freed-slot count, V(A) and the retransmission timer
``rtb_resend_arbiter``   E0: queued resend, timer resend or next new flit
``rtb_egress``           E1 read register, E2 correction, E3 CRC-32 partial
                         sums, E4 output register
``rtb_clock_mux``        glitch-free port clock mux, ring clock select
``rtb_reset_sync``       reset synchronizer, one per domain
``rtb_ring_node``        ring word decode on the ring clock
``rtb_port_regs``        port-domain registers reached from the ring
``rtb_sync``             two-flop synchronizer
``rtb_clock_gate``       clock-gating cell wrapper
=======================  ======================================================

The store's inputs come straight from the I1 and E0 registers, and its
outputs are sampled at E1 with no logic between.

2.2 Stages
----------

The stage names below are used in every document and script. A stage is the
logic in front of a register and the register itself. A signal "in cycle c"
is the output of a register during cycle c, so a register that captures at
the end of cycle c shows its value in cycle c + 1.

=====  ===============  =========================================================
Stage  Unit             Logic, then register
=====  ===============  =========================================================
I0     ingress          none, ``fab_valid`` and ``fab_flit`` registered at the
                        west edge
I1     ingress          overrun check, slot and sequence number, effective mask,
                        SEC-DED encode, error injection, registered as ``wr_*``
I2     store, control   macros write ``wr_data``, and the bitmap row, occupied
                        flag and write pointer are updated at the same edge
A0     ack decoder      none, ``ack_valid`` and ``ack_data`` registered at the
                        east edge
A1     ack decoder      CRC-16 check, window checks against P(r) and the send
                        pointer, clear masks and queue request, registered
E0     arbiter          choice of the flit to send, registered as ``rd_valid``,
                        ``rd_slot``, ``rd_seq``, ``rd_resend``
E1     egress           macro read data (valid the cycle after E0), with the
                        flags of E0 delayed one cycle
E2     egress           SEC-DED correction, stored against carried sequence
                        number, poison
E3     egress           CRC-32 partial sums
E4     egress           CRC combine, ``eg_*`` registered at the east edge
=====  ===============  =========================================================

The macros sample the read address at the end of the E0 cycle and drive data
after their clock-to-output time, so the read takes the cycle between E0 and
E1. The ack path after A1 is registered in the bitmap and flags, in the base,
in the freed-slot count and in the ``fab_credit`` register at the west edge.

3. Retention store
==================

3.1 Slots and pointers
----------------------

The store is a circular buffer. A flit takes the slot at the write pointer
and the next sequence number. The base is the oldest flit still held and the
send pointer the next new flit to be sent. All three pointers carry the
10-bit sequence number beside the 7-bit slot index, so a full window
(``SLOTS`` held) differs from an empty one and offsets run from 0 to
``SLOTS``. Slot indexes wrap at ``SLOTS``, so every legal value builds, and
the macros stay 128 deep.

Every flit, new or resent, is read from the store. Resends and new flits
therefore merge on the 7-bit read address in E0, and the wide read path
after the macros has no merge mux.

3.2 Word organisation
---------------------

Each payload word is protected by a SEC-DED (72,64) code. The 50-bit word of
header, effective mask and sequence number is protected by a (57,50) code
with 7 check bits. The macros hold the following.

=======  ==========  ============================================================
Macro    Bits        Contents
=======  ==========  ============================================================
0 to 7   63:0        payload word m (``fab_flit[64m+63:64m]``)
8        63:0        check byte of payload word k in bits 8k+7:8k
9        31:0        header
9        39:32       effective mask
9        49:40       sequence number
9        56:50       7 check bits of the 50-bit word
9        63:57       not used, written 0
=======  ==========  ============================================================

The sequence number is stored only to be checked. ``eg_seq`` is carried from
E0 and never read from the store, so a stored error cannot change it.

4. Ack protocol
===============

Each receiver returns 16-bit HDLC supervisory fields with a CRC-16, one word
a cycle at most. RR and RNR acknowledge every flit below N(R), RR with the S
bit acknowledges N(R) alone, and SREJ asks for one resend of N(R). Other
frame types, bad CRCs and words outside the window are discarded and
counted. Releases 1.0 to 1.3 discard and count REJ as well, and from release
1.4 on a REJ is taken as a cumulative acknowledge and an SREJ of N(R)
(section 20). The exact rules, the order of the checks and the receiver
duties are in the Thornaby-RTB interface specification, section 4.

Each receiver has a resend queue of 8 entries, each holding the slot and the
sequence number. An entry is checked at issue against the sent window and the
requester's bitmap bit, so a slot freed and written again is never resent in
place of its old occupant. RNR stops new flits and lets resends continue.

5. Bitmap and window advance
============================

Bit (s, r) is set at I2 for every receiver enabled when the flit was
accepted, whatever its mask, because every enabled receiver acknowledges
every flit. It is cleared by a cumulative acknowledge from r covering s, by a
selective acknowledge of s from r and while r is disabled. P(r) is kept at or
ahead of the base, so a range clear never reaches a slot freed and written
again.

Window advance is a one-cycle loop of three parts: a registered all-acked flag
per slot, a rotating find-first-unacked search from the base over ``SLOTS``
flags, and the base register. The flags are loaded from the bitmap's next
state (occupied, sent, and no bit left after this cycle's clears), so a clear
from A1 reaches the flags at the same edge as the bitmap. The search stops at
the send pointer. When every sent flit is acknowledged the base moves to the
send pointer, also when all ``SLOTS`` slots are held and the slot indexes of
base and send pointer are equal, because the comparison is made on the
sequence numbers.

The number of slots passed by the base in one cycle (0 to ``SLOTS``) is
registered as ``freed_count``, which the ingress overrun check uses, and sent
one cycle later on ``fab_credit``. V(A), the minimum of P(r) over the enabled
receivers, drives the retransmission timer only and is not part of the loop.

6. Latency
==========

6.1 Cycle by cycle
------------------

The table follows one request through the pipeline without contention. In
cycle 0 the request is on the input ports. Each row names the register
whose output is valid in that cycle.

=====  ========================  =========================  =========================
Cycle  Ack to freed-slot credit  SREJ to resent flit        Fabric to egress
=====  ========================  =========================  =========================
0      word on ``ack_data``      SREJ on ``ack_data``       flit on ``fab_flit``
1      A0                        A0                         I0
2      A1 clear masks            A1 decoded SREJ            I1 (``wr_*``), write at
                                                            the end of the cycle
3      bitmap and flags          queue entry                slot counted as unsent
4      base                      E0 (read address)          E0 (read address)
5      ``freed_count``           macro read data            macro read data
6      ``fab_credit``            E1                         E1
7                                E2                         E2
8                                E3                         E3
9                                E4, ``eg_valid``           E4, ``eg_valid``
=====  ========================  =========================  =========================

Ack to credit takes 6 cycles against the bound of 7, on every route
(cumulative, selective and disable), because the flags load from the
bitmap's next state. SREJ to resent flit takes 9 cycles against the bound of
11. A new flit takes 9 cycles from ``fab_valid`` to ``eg_valid``, because
the write pointer advances at the I2 write edge and E0 can select the slot
from the next cycle on, never at the write edge itself.

6.2 Round trip
--------------

A slot is held from the cycle its flit arrives to the cycle its credit
leaves on ``fab_credit``. To sustain one flit a cycle, ``SLOTS`` must cover
that time. At 128 slots and full rate the store covers 128 cycles (120 ns).
The block itself takes 9 cycles from fabric to egress and 6 from the last
acknowledge to the credit, so 113 cycles (106 ns) remain for everything
outside it: the adapter, the die-to-die link both ways, the receivers'
acknowledge and the fabric's own credit turn-around. At the smallest legal
size of 64 slots the remainder is 49 cycles. At the reduced rate the
remainder in cycles is the same and lasts 141 ns.

7. Clocks and modes
===================

7.1 Clocks
----------

The clocks below are used under these names in every constraint, script and
document. Setup uncertainty is 3% of the period and hold uncertainty 8 ps.

==============  ==========  ============  ===========  =====================================
Clock           Source      Period        Setup unc.   Clocks
==============  ==========  ============  ===========  =====================================
``pll_a_clk``   pin, south  941 ps        28 ps        mux A branch
``pll_b_clk``   pin, south  1,250 ps      38 ps        mux B branch and the mux sequencer
``port_clk``    mux output  941 ps        28 ps        ``func_a``: datapath, control,
                                                       macros, forwarded clocks
``port_clk``    mux output  1,250 ps      38 ps        ``func_b``: as in ``func_a``
``port_clk``    mux output  10 ns         300 ps       ``scan_shift``: scan chains 0 to 7
``ring_clk``    pin, south  10 ns         300 ps       ring node
``scan_clk``    pin, north  10 ns         300 ps       shift only, also to the ring node
==============  ==========  ============  ===========  =====================================

7.2 Port clock mux
------------------

The mux has a gated branch per PLL clock and a third for ``scan_clk``. Each
gate is a kit clock-gating cell, which changes its output only while its
clock is low, and the three gated clocks meet in one OR3, the root of the one
clock tree. All mux cells are SLVT. The mux is placed south of centre, near
the PLL pins.

The branch to run is held in one registered select, the state of a
sequencer clocked by ``pll_b_clk``, which runs whenever ``mux_rst_n`` is 1.
The sequencer synchronizes ``rate_sel`` in two flops and sends an enable
request to each branch. Each branch takes its request through its own
two-flop synchronizer into an enable flop that drives its gate. The A enable
is synchronized back into ``pll_b_clk``, and the B enable is read directly.

A switch runs in this order: the sequencer withdraws the request of the
running branch, waits until that branch's enable reads 0, changes the
select, raises the other request and waits until that enable reads 1. Only
then is ``rate_sel`` sampled again, so a reversal during a switch is acted
on after it completes and the two branches are never on together. From the
last pulse of the old clock to the first of the new one, ``port_clk`` stops
low for about 8 cycles of ``pll_b_clk`` (an estimate from the synchronizer
depths), against the 16 allowed by the Thornaby-RTB interface specification,
section 7.1.

``mux_rst_n`` is a stop request, not an asynchronous clear of the gates. It
resets the sequencer through its own reset synchronizer, and it enters each
branch through that branch's synchronizer beside the request, so each enable
falls at an edge of its own clock and the gate closes in the low phase.
The gate-enable flops have no asynchronous clear, to avoid cutting a pulse.
After release the sequencer waits 8 cycles of ``pll_b_clk`` with both
branches seen off before it starts the branch that ``rate_sel`` selects,
which flushes a request left in a branch synchronizer.

At power-up the enable flops start in any state, so both branches can pass
clock for a few cycles. The mux reset clears them within four cycles of each
clock while the port domain is held in reset, and the port logic is cleared
by the clean edges that follow.

7.3 Scan branch and ring clock
------------------------------

``scan_mode`` enables the scan branch and forces both PLL gate enables off.
It is static and changes only while every clock is stopped. The test-enable
inputs of the mux gates are tied low, so ``scan_en`` never opens a branch.
The ring node is clocked by ``ring_clk``, or by ``scan_clk`` when
``scan_mode`` is 1, through a static select built from kit cells.

7.4 Forwarded clocks
--------------------

The fabric, the ack senders and the adapter run on ``port_clk``, so the block
forwards it on ``port_clk_west`` and ``port_clk_east``. Each is a generated
clock on its output port. The partners stop with the block during a switch
or a mux reset, so no transfer is lost or repeated. Clock tree synthesis
treats both ports as sinks balanced with the edge registers.

7.5 Modes and crossings
-----------------------

The three modes share one layout and one tree.

==============  ===================  =============================================
Mode            ``port_clk`` from    Notes
==============  ===================  =============================================
``func_a``      ``pll_a_clk``        ``scan_mode`` and ``scan_en`` 0
``func_b``      ``pll_b_clk``        ``scan_mode`` and ``scan_en`` 0
``scan_shift``  ``scan_clk``         ring node on ``scan_clk``, PLL branches off
==============  ===================  =============================================

In each functional mode ``port_clk`` has one master, the selected PLL clock.
The idle PLL clock is kept off the port domain at its gate. Clock groups are
used only for clocks that are exclusive behind the mux. Every other crossing
between ``pll_a_clk``, ``pll_b_clk``, ``port_clk``, ``ring_clk`` and
``scan_clk`` is asynchronous and bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``: one ``pll_a_clk``
period between the PLL clocks, and one ``port_clk`` period between the ring
and port domains.

The crossings are the ``rate_sel`` and enable synchronizers in the mux, the
reset synchronizers, and the ring handshake. The ring handshake is a
four-phase request and acknowledge with two-flop synchronizers on both sides
and the data held stable while the request is up.

8. Resets
=========

Each domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer in its clock. Port and ring logic use synchronous
reset from the synchronizer output, because the kit's scan flops have no
reset pin. The effect of each reset and its minimum length are given in the
Thornaby-RTB interface specification, section 8. The table below shows what
each minimum must cover.

==============  ====================================================  ===============
Reset           Must cover                                            Cycles needed
==============  ====================================================  ===============
``mux_rst_n``   stop request through each branch synchronizer and     4 of
                enable flop (3 edges of that clock, 1 more for an     ``pll_b_clk``
                assertion just after an edge); the sequencer reset
                is asserted at once
``port_rst_n``  first edge after assertion, which may be lost to      5 of
                metastability (1), clearing edge (1), ``fab_reset``   ``port_clk``
                at the west register (1), flush of the two-flop ring
                request synchronizer, which has no reset (2)
``ring_rst_n``  first edge after assertion (1), clearing edge (1),    4 of
                flush of the two-flop acknowledge synchronizer from   ``ring_clk``
                the port domain (2)
==============  ====================================================  ===============

The minimum lengths of the interface specification are 16 cycles of
``pll_b_clk``, 16 cycles of ``port_clk`` at 800 MHz and 4 cycles of
``ring_clk``. The mux and port minimums leave a wide margin over the cycles
needed. Both are 20 ns, so one pulse serves the two domains, and a mux reset
lasts as long as the longest stop of a switch. The ring minimum needs no
margin for the port side's half of the handshake, because the ring node
starts a new access only when the acknowledge reads 0.

A ring access that a port reset interrupts is carried out after it, because
the ring side holds its request and the port side, reset with its
acknowledge at 0, sees the request again. The ring node's pass-through
registers are not reset, so words keep moving one ``ring_clk`` cycle per
node during a ring reset.

9. Floorplan
============

9.1 Outline
-----------

The outline is derived from the area below. Utilization is standard-cell and
macro area over core area, measured after placement without fill.

=========================================  ==============  ==========
Item                                       Area (um2)      Note
=========================================  ==============  ==========
standard cells after synthesis             6,700           estimate
growth for buffers, resizing and taps      1,005           15%
ten macros, 8.36 x 33.6 um                 2,810           281 each
total placed area                          10,515
core at 56% utilization                    18,780
core at aspect 1.40                        116 x 162 um
=========================================  ==============  ==========

East and west are the long edges. The synthesis estimate rests on about
8,000 scan flops and 35,000 logic cells.

The first synthesis and placement gave the outline that the table above
derives, and at RTL freeze it was fixed as the die below. The floorplan
uses these dimensions, so a change of synthesis settings or of the barred
cells leaves the die and the abstract unchanged, and the die area is a goal
of the limits (at most 17,620 um2).

=========================  ==========================================
Item                       Value
=========================  ==========================================
die                        112.698 x 156.330 um (17,618 um2)
core                       110.538 x 154.170 um (17,042 um2), 1.08 um
                           from each die edge
aspect                     1.395, east and west the long edges
rows                       571 rows of 2,047 sites
=========================  ==========================================

Utilization is checked after placement against 56% with a tolerance of 3
points either way. Placement repair, scan replacement and the clock tree
with its hold repair add several points that the outline cannot foresee
exactly, and 3 points is the growth that a cell bar or a synthesis setting
may move the placed area by without the die moving. The same tolerance
applies to the routed layout.

9.2 Placement
-------------

Data flows from west to east. The ingress band, about 25 um wide, lies along
the west edge. The macros stand in the middle in three columns of 4, 3 and
3 (macros 0 to 3, 4 to 6 and 7 to 9 from west to east), stacked from the
north edge, in orientation MY so that their pin edges face east toward the
read registers and egress. A column of four is 134 um tall and a column of
three 101 um. A channel of at least 6 um on each pin edge holds that column's
E1 registers. Write data crosses the columns on M5 to M7, which the macros
leave free.

The east band holds E2 to E4, the ack decoders, the bitmap and window, and
the arbiter, with the bitmap between the ack inputs and the arbiter and the
window loop kept in one cluster. The clock mux and the ring node lie at the
south edge under the two shorter macro columns, near their pins.

Macros are placed only in R0 or mirrored orientations, never turned 90
degrees. Their supply pins are horizontal M4 stripes across the full width,
and a 90-degree turn would make them vertical and parallel to the M5 straps
that must cross them.

9.3 Pins
--------

Pins are grouped by interface on the edges below. Pins on the east and west
edges use M4 and M6 (pitch 48 nm and 64 nm), which give more than 2,000
tracks each along 162 um. Pins on the north and south edges use M5 and M7.

=====  =====  ==================================================================
Edge   Pins   Interfaces
=====  =====  ==================================================================
west   555    fabric (``fab_valid``, ``fab_flit``, ``fab_credit``, ``fab_reset``),
              ``port_clk_west``
east   862    ack (``ack_valid``, ``ack_data``) north of egress (``eg_*``),
              ``port_clk_east``
south  77     ring (``ring_*``), PLL clocks, ``ring_clk``, ``rate_sel``, the three
              resets
north  21     test (``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
              ``scan_out``)
=====  =====  ==================================================================

9.4 Power grid and routing layers
---------------------------------

Signal routing uses M1 to M7, and clock nets use M5 to M7. The grid has M1
and M2 rails on every row, vertical M5 straps, and M8 and M9 meshes with the
block's supply pins on M9. The M5 straps cross the horizontal M4 supply pins
of the macros, with at least two VDD and VSS pairs over each macro, and run
at a wider pitch over the standard-cell bands. Via stacks from M5 to M8 pass
through M6 and M7.

10. Timing plan
===============

10.1 Periods and port budgets
-----------------------------

Setup is timed at SS, 0.63 V, 100 C with 5% OCV, and hold at the slow and
fast corners. The macro has only a typical view (clock to output 218 ps,
setup 50 ps), which sign-off derates by 10%, so every figure resting on it is
an estimate. Each port path is registered at the edge, with no logic between
pin and register.

Port budgets count from the mean clock arrival at the edge registers. The
table gives the external delay of the partner and the share left inside the
block (period less external delay and setup uncertainty), in ps. Hold
budgets are 0 on every port.

===============  ====  =========  =========  =========  =========
Ports            Dir   A outside  A inside   B outside  B inside
===============  ====  =========  =========  =========  =========
``fab_*``        in    423        490        563        650
``fab_*``        out   423        490        563        650
``ack_*``        in    470        442        625        587
``eg_*``         out   376        537        500        712
``ring_in_*``    in    4,000      5,700      4,000      5,700
``ring_out_*``   out   4,000      5,700      4,000      5,700
===============  ====  =========  =========  =========  =========

The ring figures are on ``ring_clk`` in both modes. The constraints use the
exact percentages of the period.

10.2 Paths
----------

Each stage between registers is kept to about 20 to 25 gate levels at the
slow corner, fewer on wide fan-in. The paths that set the plan are below.

==========================  ======================================================
Path                        Plan
==========================  ======================================================
macro read                  E0 address register, macro, E1 register next to the
                            macro pins
SEC-DED correction          one stage (E2), about 12 gate levels
CRC-32 over 68 bytes        partial sums in E3, combine in E4
window advance              flag register, rotating find-first over ``SLOTS``,
                            base register, in one cluster
bitmap clear                masks from A1, applied to bitmap and flags at the
                            next edge
ack decode                  CRC-16 and window checks in A1 only
==========================  ======================================================

10.3 Clock tree
---------------

The insertion delay from either PLL pin through the mux to every clock pin is
at most 350 ps, and the skew at most 80 ps, in both functional modes. The
estimates below show why the mux and the tree use SLVT cells.

================  =========  ==========  ==========
Cells             Mux (ps)   Tree (ps)   Total (ps)
================  =========  ==========  ==========
LVT, estimate     90         300         390
SLVT, estimate    75         260         335
================  =========  ==========  ==========

The macro clock pins are taken off the tree while it is built, since the
tree builder would give them a tree of their own that arrives far ahead of
the registers. Each macro then gets a buffer beside its clock pins, fed from
the net above its nearest register leaf or from the net one level higher,
and of the size whose arrival at the slow corner comes nearest the mean
register arrival. The edge registers get no useful skew, because port
budgets count from their mean arrival. SLVT cells are limited to 35% of
cells, and LVT is used freely elsewhere. The clock-gating checks at the three
mux gates are timed in both functional modes.

In ``scan_shift`` the ring node takes ``scan_clk`` through the ring clock
select, and the port registers take it through the scan branch gate, the
mux root and the port tree. A chain of buffers on the select's ``scan_clk``
input brings the ring node's mean arrival within half a buffer delay of the
port registers', so that the paths between them need no hold buffers.
``ring_clk`` does not pass the chain.

11. Power and IR drop
=====================

The static drop is held to 3% per rail (about 21 mV at the 0.7 V nominal
supply) at full-rate activity. The drop check adds the required 2.0 mW per
macro to the power of the macro's own Liberty, whose clock pins alone give
about 5.7 mW at 1.0625 GHz. The grid is therefore sized for about 7.7 mW per
macro (11 mA), or 77 mW for the ten, both estimates from the typical view.
Standard-cell power comes from the activity of the workload run. The M5 strap
count over the macro columns and the M8 and M9 pitch are set from the drop
figure of the first routed layout.

12. Test structure
==================

Nine scan chains are built after the first global placement and stitched by
location. Once the tree stands, each chain is stitched again so that flops
on one clock leaf follow each other, because a link between two leaves is a
hold path across the skew between them. The leaves keep the order of the
placed chain, and each chain keeps its flops and its last flop, which is no
synchronizer stage. The chains are listed below.

=======  ============  ================================  ======================
Chain    Clock         Contents                          Length
=======  ============  ================================  ======================
0 to 7   ``port_clk``  port-domain registers             about 1,000 each
                                                         (estimate)
8        ``ring_clk``  ring node registers               a few hundred
                                                         (estimate)
=======  ============  ================================  ======================

``scan_en`` has its own buffer tree, timed in ``scan_shift``. The mux flops,
the reset synchronizers and the two-flop synchronizers are built from non-scan
kit flops and stay off the chains, as do the macros. The kit's scan flop has
only an inverted output, so each flop passes the inverse of its state to the
next and a chain inverts data once per flop.

13. Verification
================

13.1 Testbench runs
-------------------

The self-checking testbench is written from the Thornaby-RTB interface
specification and runs on the RTL and the netlists. Its runs are listed
below by name.

============  ====================================================================
Run           Drives and checks
============  ====================================================================
workload      sustained traffic with full credit and prompt acknowledges; prints
              ``FIGURE egress_flits_per_cycle`` over a window of full credit and
              no resends (goal at least 1.0), wraps the store several times and
              gives the activity for power
traffic       random masks, ack delays and mixed cumulative and selective
              acknowledges against a scoreboard; latency assertions
resend        SREJ, a queued resend whose slot is freed and rewritten before it
              issues, nine lost flits to one receiver, a lost final acknowledge
              recovered by the timer
selective     selective acknowledges, including one that is the last missing
              acknowledge of a slot (ack to freed-slot credit of 6 cycles against the bound of 7)
rnr           RNR, a corrupted RR after RNR, the RNR timeout
enable        receivers enabled and disabled in traffic, ``FIRST_SEQ(r)``,
              single-receiver masks with a flit lost at an unaddressed receiver,
              ring reset in traffic leaving the receiver set unchanged
resets        each reset alone in traffic and all together, at minimum length,
              from a random start and in each cycle of a ring transfer; an
              access in the first cycle after each; ``fab_reset`` and the
              initial credit
ecc           single and double errors in every macro, errors in the stored
              sequence number, acknowledge of poisoned flits
rate          A to B and back under sustained traffic, reversal of ``rate_sel``
              during a switch, ``mux_rst_n`` in each phase; pulse-width monitor on
              ``port_clk``, no flit lost or duplicated
window        one receiver acknowledging far behind the others, acknowledge delay
              beyond the window (full window), credits for cumulative
              acknowledges of several flits
errors        bad CRC, wrong frame type, REJ, N(R) outside the window, discard
              counts, flits sent without credit
ring          register access sequence, busy, done and error, pass-through,
              reset values, counter saturation and clear
============  ====================================================================

Note that a double error injected at bit 8k+7 of macro 8 lands in two check
bytes and gives two corrected words, and one at bit 56 or 63 of macro 9
flips one stored bit only. Neither poisons the flit.

A directed testbench of the same top (``rtb_counters_tb``) runs beside the
main one in the sign-off of releases 1.1 and 1.2. Its two runs are given
below. Both check every egress flit against a copy of the flits sent, and
the credit count throughout.

=============  ===================================================================
Run            Drives and checks
=============  ===================================================================
bitmap         a full store with receiver 3 holding back flit 121 alone: exactly
               121 credits, no credit for its later selective acknowledges, one
               resend for its SREJ of flit 121, then an SREJ from every receiver
               for every slot, each giving exactly one resend
uncorrectable  ``UNCORRECTABLE_COUNT`` driven through 0 to 8, 10, 12 and 13 by
               double errors from ``ECC_INJECT``, one at a time and in
               consecutive resends, cleared and counted again to 5, each value
               read on both parities of the port cycle
=============  ===================================================================

13.2 Models
-----------

A Python reference model of the interface specification comes before the
RTL and gives the expected codes (CRC-16, CRC-32, SEC-DED) and outcomes for
the runs. Two Murphi models are checked before the bitmap, window and
decoder RTL: one of the ack messages between the block and its receivers, in
which a message that a state does not expect is an error, and one of the
window pipeline cycle by cycle (A0, A1, bitmap, flags, base, queue and E0)
with only the stalls and bypasses given here. Both run at the smallest size
at which requests collide and check ownership, data, order and deadlock.
Every counterexample becomes a testbench case.

13.3 Netlist and structure runs
-------------------------------

The testbench also runs on the synthesized and the final netlist, the
workload and rate runs among them. A scan shift simulation shifts a pattern
through every chain on the netlist and checks its length and inversion. A
short four-state simulation checks that no control output is unknown after
reset.

13.4 Project checks
-------------------

The project's own scripts measure the targets that the sign-off command does
not: insertion delay and skew from each PLL pin through the mux to every
clock pin including the macros, in ``func_a`` and ``func_b``; utilization on
the placed design; pin edges, macro orientation, keep-outs, chains and
routing layers against this plan, on the placed and on the final layout;
and the SLVT share. Each fails on a miss, and each has been seen to refuse
an input made bad on purpose (``make own-checks-bad``). The clock checks
read the routed extraction of the final layout. The same checks run on the
ECO 1 layout (``make eco-own-checks``). Two more belong to ECO 1: the
patched model must give every patched vector file, and the frozen table of
the ECO sign-off must list exactly the gates that the patch removes.

14. Model-checking results
==========================

Two Murphi models were checked before the bitmap, window and decoder RTL
was committed. Their sizes and results from ``make model`` are given below.

=====================  ========  ==========  =======  ===============================================
Model                  Slots     States      Time     Checks
=====================  ========  ==========  =======  ===============================================
ack messages           2         654,175     30 s     ownership, data, order, stuck window
window pipeline        2         6,247,871   68 s     R1, R3, R7, credits equal frees, timed progress
=====================  ========  ==========  =======  ===============================================

Three slots did not finish within five minutes in either model, so both
run at two slots with sequence numbers modulo 5, two receivers and resend
queues of depth 2. The models found that a newly enabled receiver could not
send a valid word before its first flit was sent, and that a zero RNR or
retransmission timeout can stall the port. The interface specification now
states the receiver's duty and the effect of a zero timeout. What each model
leaves out, the decisions taken and the faults planted to show that each
invariant can fail are listed in the README beside the models.

15. RTL freeze
==============

The RTL is frozen at commit ``d794266``, the last commit that changed a file
under ``rtl/``. Later changes to the RTL are made as an ECO, with the RTL and
test changes kept as a patch. The figures at the freeze are given below.

=======================================  =============================================
Item                                     Value
=======================================  =============================================
``SLOTS``                                128, the largest accepted value
synthesized cells                        40,044 (8,709 registers)
placed instances                         43,700 cells, 4,488 taps, 10 macros
routed instances                         about 55,500 cells with hold buffers and taps
core                                     110.538 x 154.170 um (17,042 um2), aspect 1.395
die                                      112.698 x 156.330 um (17,618 um2)
utilization after placement              57.1% (cells, taps and macros over the core)
=======================================  =============================================

The synthesized design is smaller than the plan's estimate of 50,000
instances, so ``SLOTS`` stays at 128, which comes nearest. The die area can
now join the limits as a goal.

16. Changes since the RTL freeze
================================

No file under ``rtl/`` has changed since the freeze. The changes below are
to the flow, the constraints, the bench and the hand-off views, ECO 1,
whose RTL change is kept as a patch (section 17), the speed grade of
release 1.2 (section 18), the spare-cell reserve of release 1.3 (section
19), the REJ change of release 1.4, kept as a patch (section 20), and the
64-slot derivative of release 1.5, kept as a patch (section 21). Each names
the run record that gives its reason and figures, or the bench where the
bench carries it.

=======================================  ======================================================  ==========
Change                                   Reason                                                  Record
=======================================  ======================================================  ==========
M8 and M9 strap pitch halved             VSS drop of 3.38% at the west macro column              run 011
bench runs from the protocol models      the models' counterexamples, kept as tests              bench
die and core fixed at the freeze         synthesis settings moved the die and the abstract       run 016
hold margins of 3, 2 and 2 ps            10 ps at each repair, on top of the 8 ps uncertainty    run 014
chains restitched by clock leaf          1,514 hold buffers on links between leaves              run 015
delay chain on the ring shift clock      the ring node clocked 118 ps ahead in ``scan_shift``    run 015
macro clock taps and sizes by arrival    macros clocked 5 to 20 ps after the register mean       run 016
fractional-drive cells free              the bar took out the hold cells, which route cleanly    run 016
port buffers BUFx2 and kept              repair removed the buffer of ``port_rst_n``             run 016
ring chain scan pins on the ring clock   the chain's input met the port-to-ring crossing bound   run 016
ack-to-credit count in the bench         the bench dated each credit one cycle early             bench
abstract open on M8 and M9               the top could not take its grid across the block        run 017
router's own commands in hooks           the layout scripts keep to OpenROAD's commands          run 016
ECO 1, CRC error registers (release      link monitoring needs CRC errors apart from discards;   runs 018,
1.1), section 17                         made as a patch on the released layout                  019
speed grade 1.25 GHz (release 1.2),      base dies whose links train at 1.25 GHz, with the       runs 020
section 18                               function and abstract of release 1.1                    to 022
spare-cell reserve (release 1.3),        later functional fixes by a metal-only change on M1     runs 023,
section 19                               to M7, with the function of release 1.2                 024
REJ accepted (release 1.4),              one word for a receiver's acknowledge and request at    runs 025,
section 20                               its first gap, made by a metal-only change on 1.3       026
64-slot derivative (release 1.5),        packages whose chiplets sit closer to the base die,     runs 027,
section 21                               with the function of release 1.4 on its own outline     028
=======================================  ======================================================  ==========

17. ECO 1: CRC error registers
==============================

Release 1.1 is release 1.0 with ECO 1, made on the routed 1.0 database with
the released RTL, bench, flow and database unchanged. The released files are
copied to ``build/eco1/src`` and patched there from ``eco/eco1.patch``.

17.1 Change
-----------

The interface specification gains ``CRC_ERROR_COUNT`` (0x0F) and
``CRC_ERROR_RX`` (0x20), sections 6.3 and 9. The RTL changes in four units.

==================  ==================================================================
Unit                Change
==================  ==================================================================
ack decoder         a registered ``crc_error`` beside ``discard``, set by a valid word
                    with a bad CRC from an enabled receiver
port registers      the count of the eight ``crc_error`` bits of a cycle, a 16-bit
                    saturating counter on that step, the write-1-to-clear receiver
                    bits, and both registers in the read select
ring node           addresses 0x0F and 0x20 start a handshake instead of returning
                    error
control and top     the eight ``crc_error`` bits from the decoders to the port
                    registers
==================  ==================================================================

17.2 Patch on the released layout
---------------------------------

Synthesis of the patched RTL gives 42,085 cells and 8,741 registers, against
41,405 and 8,709 for release 1.0. The patch takes from it only what changed.
Every net of both netlists gets a value on 32,768 random patterns of the
register outputs and input ports. Where the patterns cannot tell a register
input of the two netlists apart but the logic differs in form, a
combinational equivalence check decides. The same check confirms every layout
net that the patch reuses for a net of the new netlist. The patch then
changes the inputs of 62 registers (16 read-data registers of the port
registers and 46 ring node registers, whose start condition and reply
changed), adds 32 flops (8 ``crc_error``, 16 counter bits, 8 receiver bits)
and copies their cones down to nets that the layout already has.

==================================  =========
Patch figure                        Value
==================================  =========
cells added (32 of them flops)      592
gates removed, without loads        335
register inputs changed             62
nets that the patch connects        1,742
==================================  =========

New cells are placed beside the larger group of their neighbours, not between
two far groups, and then by incremental placement among the locked released
cells. A first plan that left cells on both sides of a macro column did not
route. Every released cell stays locked while the patch is placed, repaired
before routing, and repaired on extraction in ``func_a`` and then in
``scan_shift``, as in the 1.0 ECO stage. Routing is incremental: only the
nets that the patch or the repairs touch lose their wires.

17.3 Bounds of the ECO figures
------------------------------

The sign-off of the ECO compares its layout with the final 1.0 database.
Ports, pin order, pin shapes, outline, the placement of every released cell
and the clock tree stay as they are, with the patch's own cells and flops
excepted by name. The bounds below were set from the synthesized patch before
the ECO layout was signed off.

==================  =========  ===============================================================
Figure              Bound      Derivation
==================  =========  ===============================================================
cells added         1,184      twice the patch's 592 cells, for repeaters on the ``crc_error``
                               nets, which cross the die from the decoders to the port
                               registers, and hold buffers on the new flops' links
cells removed       335        the patch's removals; a locked released cell is never removed
cells moved         0          every released cell is locked
cells resized       0          every released cell is locked
nets rerouted       6,968      four times the 1,742 nets that the patch connects, since the
                               router rips up neighbours of each
==================  =========  ===============================================================

17.4 Scan
---------

The 32 new flops are scan flops on existing clock leaves of ``port_clk``.
Each takes the scan enable net of the nearest flop of its clock and is linked
into the chain link that it lengthens least, so chains 0 to 7 grow by the
flops that fall to them and chain 8 is unchanged. Leaving them off the chains
would have left the counter, the receiver bits and the ``crc_error`` stage
neither controllable nor observable in test.

17.5 Verification
-----------------

The patched bench keeps the twelve runs of section 13.1 and checks both new
registers wherever a bad CRC occurs. Its reference for the two registers is
a range, widened while an enable change, a port reset or a clearing write is
under way and narrowed again by the next clear. The runs add the checks
below.

==========  ======================================================================
Run         Checks added by ECO 1
==========  ======================================================================
ring        both addresses answer done with their reset values, 0x21 upward
            answers error; write 1 to clear, a write of 0 and bits 15:8 ignored;
            a counter write of any value clears it; a clearing write in the port
            cycle of one, three and eight bad words, before, on and after that
            cycle, for both registers
errors      every scripted word against the reference model, bad CRCs with every
            frame type; disabled receiver 7 alone and within bursts; bursts of
            one to eight bad words in one cycle and in consecutive cycles;
            saturation at 0xFFFF, a clear, and a flood across the limit
resets      reads of both registers started during a port reset, answered in
            the first cycle after it, with bad words during the reset
enable      a disabled receiver in traffic, then enabled in mid-traffic
traffic     random bad words in alternate phases, counted exactly at the drain
resend,     their corrupted words checked in both registers at each drain
rnr
==========  ======================================================================

The bench places a clearing write on a known port cycle from a calibration:
a flood of one bad word a cycle across a timed clear gives the word that
meets the clear, at the same offset as for ``DISCARD_COUNT(r)``. These checks
rest on the fixed ratio of ``port_clk`` to ``ring_clk`` in the bench, with
``rate_sel`` at 0.

18. Speed grade 1.25 GHz (release 1.2)
======================================

Release 1.2 is a faster grade of release 1.1 for base dies whose links
train at 1.25 GHz. It has exactly the function of release 1.1, the released
RTL with the ECO 1 patch applied, and is implemented anew from synthesis to
GDS. The RTL, the bench, the test vectors and the patch do not change.
Releases 1.0 and 1.1 are still built from the same tree and give their
released layouts by checksum.

18.1 Abstract
-------------

The grade keeps the outline of release 1.1 (die 112.698 x 156.330 um, core
110.538 x 154.170 um) and its abstract: the same ports, pin order, pin
shapes and layers. It therefore drops into the place of release 1.1 on the
base die. The floorplan takes each signal pin's layer, shape and place from
the final layout of release 1.1, and the frozen table of the grade's
sign-off and a comparison of the two LEF abstracts hold them equal.

18.2 Clocks
-----------

Only the A clock changes. The grade's clocks are given below.

==============  ========================  ========  ==========  =========
Clock           Modes                     Period    Setup unc.  Hold unc.
==============  ========================  ========  ==========  =========
``pll_a_clk``   all three                 800 ps    28 ps       8 ps
``pll_b_clk``   all three                 1,250 ps  38 ps       8 ps
``port_clk``    ``func_a``                800 ps    28 ps       8 ps
``port_clk``    ``func_b``                1,250 ps  38 ps       8 ps
``port_clk``    ``scan_shift``            10 ns     300 ps      8 ps
``ring_clk``    ``func_a``, ``func_b``    10 ns     300 ps      8 ps
``scan_clk``    ``scan_shift``            10 ns     300 ps      8 ps
==============  ========================  ========  ==========  =========

The setup uncertainty of the A clock stays at 28 ps, the floor that the
limits set, although 3% of 800 ps would be 24 ps. In ``scan_shift`` both
PLL clocks keep running at their periods (A at 800 ps) and clock the mux
sequencer and the branch synchronizers, while ``scan_mode`` holds both PLL
gates off.

18.3 Port budgets
-----------------

Port budgets keep the shares of the port clock that release 1.1 uses. The
table gives them in ``func_a`` in ps, counted as in section 10.1, so the
inside share is 800 ps less the outside delay and the 28 ps of setup
uncertainty.

===============  ====  =====  =======  ======
Ports            Dir   Share  Outside  Inside
===============  ====  =====  =======  ======
``fab_*``        in    45%    360      412
``fab_*``        out   45%    360      412
``ack_*``        in    50%    400      372
``eg_*``         out   40%    320      452
``ring_in_*``    in    4 ns   4,000    5,700
``ring_out_*``   out   4 ns   4,000    5,700
===============  ====  =====  =======  ======

The ring ports are timed on ``ring_clk``, 4 ns each way, and the budgets in
``func_b`` are those of section 10.1. Scan ports take 50% of the clock that
times them, which is 400 ps of ``port_clk`` in ``func_a``, 625 ps in
``func_b`` and 5 ns in ``scan_shift``. The pins of chain 8 take 5 ns of
``ring_clk`` or ``scan_clk``.

18.4 Bounds on the A period
---------------------------

The released constraints give 941 ps as a number in the A clock, in the
bounds between the PLL clocks and in the bound on the asynchronous inputs.
Synthesis and the released layouts read them, so they are left untouched.
The grade has a constraint set of its own, in which the A period is set
once and every bound below is derived from it again.

================  ============  ========  ===============================================
Bound             Modes         Value     Paths
================  ============  ========  ===============================================
PLL crossings     all three     800 ps    ``pll_a_clk`` to ``pll_b_clk`` and back, one A
                                          period
async inputs      all three     800 ps    ``rate_sel``, ``mux_rst_n``, ``port_rst_n`` and
                                          ``ring_rst_n`` to their synchronizers
ring handshake    ``func_a``    800 ps    ring to port and port to ring, one port period
ring handshake    ``func_b``    1,250 ps  ring to port and port to ring, one port period
================  ============  ========  ===============================================

Each bound is a ``set_max_delay -ignore_clock_latency`` with ``set_false_path
-hold``, as in section 7.5. The clock-gating checks at the two PLL branch
gates (enable setup and hold at each gate) are timed on the grade's
constraints in ``func_a`` and ``func_b`` at every corner, and so at the new
period.

18.5 Area budget
----------------

The outline is fixed, so the grade has an area budget. It is derived below
from the routed layout of release 1.1, with utilization counted as in
section 9.1 (cells, taps and macros over the core).

======================================  ==========  =================
Item                                    Area (um2)  Note
======================================  ==========  =================
core, 110.538 x 154.170 um              17,041.6
standard cells of release 1.1           6,743.9     routed
taps, 4,488 of 0.108 x 0.27 um          130.9
ten macros, 8.36 x 33.6 um              2,809.0
total of release 1.1                    9,683.8     56.8% of the core
59% of the core                         10,054.5    top of the band
budget of the grade                     370.7       about 370
======================================  ==========  =================

The band of section 9.1 is 3 points around 56%, so the grade may add about
370 um2 of cell area, hold buffers included, which puts utilization at
about 59%. A placement that ends over 59% is stopped before routing and its
cause is found.

18.6 Timing closure
-------------------

Every ``func_a`` path has 141 ps less slack than in release 1.1, because
the period falls from 941 to 800 ps and the setup uncertainty stays at
28 ps. The worst paths of release 1.1 (the window's minimum-offset
reduction, the resend queues of the ack decoders, the window head slot and
the CRC error counter) then need about 60 to 110 ps each. Two are loops on
one register, where useful skew gains nothing: the window base mask needs
about 58 ps, and the counter (+34.5 ps at 941 ps) about 106 ps, or 12% of
its path delay.

The means below are taken in this order, each only while paths still fail,
and LVT is the default cell.

======  ===============  =============================================================
Order   Means            Use
======  ===============  =============================================================
1       synthesis        at the grade's period
2       placement        the window loop and the bitmap in one cluster beside the ack
                         decoders, the counter beside the port registers
3       SLVT             put onto the failing cones by repair. It has the footprint of
                         LVT and is 13 to 17% faster, so it adds no area. Its share of
                         cells is reported at each stage against the limit of 35%.
4       sizing up        on the failing cones only
5       useful skew      off the two loops only, within 50 ps over the tree's own
                         skew, and only where hold at FF stays met in all three modes
======  ===============  =============================================================

The 50 ps is the 80 ps skew limit less the 29 ps of the tree of release
1.1. One tree serves both functional modes, with an insertion delay of at
most 350 ps and a skew of at most 80 ps from each PLL pin (section 10.3).

18.7 Power and IR drop
----------------------

Dynamic power rises with the clock by 941/800 = 1.18, so the standard-cell
power of the workload rises by about 18%. The drop check counts each macro
at its Liberty power plus the fixed 2.0 mW per macro of the limits, which
would scale to about 2.35 mW at 1.25 GHz. The figures per macro are given
below in mW, all estimates from the typical view.

=================================  ==========  ========
Item                               1.0625 GHz  1.25 GHz
=================================  ==========  ========
Liberty power                      5.7         6.7
added power, scaled with clock     2.0         2.35
total, scaled                      7.7         9.05
total, counted by the drop check   7.7         8.7
=================================  ==========  ========

At 1.25 GHz the drop check counts about 0.35 mW (4%) less per macro than the
scaled figure, or 3.5 mW for the ten. The static drop is held to 3% per
rail, and the grade's drop figure is stated as an estimate with that
difference. Scaled from the 1.29% of release 1.1, it is about 1.5%.

18.8 Sign-off
-------------

The grade has a sign-off configuration of its own. ``make signoff`` signs
off ``rtb``, ``rtb-eco1`` and ``rtb-fast`` in one run.

==================  ============================================================
Item                Value
==================  ============================================================
name                ``rtb-fast``
build folder        ``build/fast``
design description  generated from the patched one, with ``pll_a_clk`` at
                    0.800 ns
modes               ``func_a``, ``func_b`` and ``scan_shift``, on the grade's
                    constraint set
frozen table        starts from the final DEF of release 1.1 and keeps ports,
                    pin order, pins and outline
goal                ``period_ns`` (``pll_a_clk``) of 0.800 ns or less
==================  ============================================================

If three well-founded layout attempts miss 800 ps, the goal stays on the
pending list with the best figure and its cause, the verdict is SIGNOFF
OPEN, and the grade is not signed off at 1.25 GHz. The period and the goal
are never moved to what was met, because a slower part would fail on a
link trained at 1.25 GHz. The remedy for such a miss is an RTL change,
reviewed as an architecture change in a later release.

18.9 Verification
-----------------

The bench, gate simulation, workload activity and power of the grade run
at the grade's period, because its design description, generated from the
patched one, gives ``pll_a_clk`` 0.800 ns. The bench's PLL B period stays
1.25 ns, so the rate switch runs at a ratio of 1.25/0.800 = 1.5625 against
1.25/0.941 = 1.33 in release 1.1. The unchanged bench passed all twelve
runs at 0.800 ns under the sign-off command (run 020).

19. Spare-cell reserve (release 1.3)
====================================

Release 1.3 is the 1.25 GHz grade of release 1.2 with a reserve of spare
cells. A later functional fix can then be made by a metal-only change, with
new wires and vias on M1 to M7 between cells that are already in the base
layers. The function is that of release 1.2, and so is the synthesized
netlist of functional cells. The limits, the modes and the period goal are
those of the grade (``pll_a_clk`` and ``port_clk`` at 800 ps in
``func_a``), and the abstract is that of release 1.1 (ports, pin order, pin
shapes and outline).

The spare flops must be on the clock tree when it is built, so release 1.3
is a new layout of the grade's netlist from the floorplan on. Releases 1.0,
1.1 and 1.2 are still built from the same tree, and ``make signoff``
compares each of their layouts with its checksum.

19.1 Purpose and scope
----------------------

The reserve is sized for the usual metal-only fix: about 20 gates and 4
flops within about 15 um of the logic that the fix changes, in any unit,
and the same small change in all eight ack decoders at once. Two clusters
of section 19.2 hold 20 gates and 4 flops, so every logic cell must have two
clusters within reach.

The clock mux, the reset synchronizers and the two-flop synchronizers are
outside the reserve. Their cells (``u_clock_mux.*``, ``*reset_sync*`` and
``*_sync.*``) are not counted in the reach of section 19.3.

19.2 Cluster
------------

A cluster holds two scan flops, ten gates and a tie cell. The kit cells of a
cluster are given below, with their widths. The cells are LVT
(``_ASAP7_75t_L``) except those marked SLVT (``_ASAP7_75t_SL``) in a fast
cluster.

=============  ====================  ==========  ==============
Role           Cell                  Width (um)  Fast cluster
=============  ====================  ==========  ==============
flop0, flop1   ``SDFHx1``            1.350       LVT
nand0          ``NAND2xp5``          0.216       LVT
nand1          ``NAND2xp5``          0.216       SLVT
nor0           ``NOR2xp33``          0.216       LVT
nor1           ``NOR2xp33``          0.216       SLVT
aoi22          ``AOI22xp5``          0.324       SLVT
oai22          ``OAI22xp5``          0.324       LVT
xor            ``XOR2xp5``           0.486       SLVT
inv0           ``INVx1``             0.162       LVT
inv1           ``INVx1``             0.162       SLVT
buf0           ``BUFx2``             0.270       LVT
buf1           ``BUFx2``             0.270       LVT, fast only
tie            ``TIELOx1``           0.162       LVT
=============  ====================  ==========  ==============

The flop is the design's scan flop, whose only output is QN. A fast
cluster stands in a unit that sets the 800 ps period (the ack decoders, the
bitmap, the window and the port registers, section 18.6). A metal-only
change can neither swap a threshold voltage nor add a hold buffer, so half
of the gates of a fast cluster are SLVT and it carries one more buffer
(``buf1``) for hold, 14 cells in all. A plain cluster stands in any other
unit, and a ring cluster is a plain cluster with its flops on ``ring_clk``.
SLVT cells have the footprint of LVT, and all clusters have the same
outline.

A cluster takes two adjacent rows, with its flops at the west end. Its rows
are given below (row height 0.270 um).

=====  ================================================  ===============
Row    Cells from west to east                           Width (um)
=====  ================================================  ===============
one    flop0, nand0, nor0, aoi22, xor, inv0, tie         2.916
two    flop1, nand1, nor1, oai22, inv1, buf0, (buf1)     2.538 (2.808)
=====  ================================================  ===============

A cluster is therefore 2.916 x 0.540 um. Its cell area is 1.473 um2 with 13
cells and 1.546 um2 with 14. The tie cell drives the 21 gate inputs and the
2 D pins of a cluster, or 22 gate inputs and 2 D pins in a fast cluster.
Cells are named ``spare_NN_ROLE``, with ``NN`` the cluster number in two
digits, and the tie net ``spare_NN_tie_lo``. Clusters are numbered in the
order in which they are placed.

19.3 Grid and reach
-------------------

One cluster per 450 um2 gives a square pitch of sqrt(450) = 21.2 um. On an
open square grid of that pitch no point is farther than 21.2 um from its
second-nearest grid point, or 15.0 um (21.2/sqrt(2)) from its nearest. The
planned reach is therefore 21.2 um to the second-nearest cluster.

A square grid laid over the core does not keep that reach at the core's
edges and corners and beside the macro columns, where grid points are lost.
The grid is built from the placed core as follows.

* Columns stand in the free spans between the macro columns. A span ends at
  a macro with its 1.08 um halo or at a 2.0 um keep-out around each macro's
  signal pins, both found from the database. Each span is divided into parts
  of at most 30 um with a column in the middle of each, so that no cell is
  more than 15 um from a column.
* Rows run over the whole core height, with the outer rows at the core
  edges, at most sqrt(21.2^2 - 15^2) = 15.0 um apart. A cell up to 15 um
  from its column then has the grid points of the rows above and below it
  within 21.2 um, at the core edges as well.

On the placed core this gives 4 columns (x = 15.6, 46.7, 68.7 and 98.5 um)
and 12 rows 13.7 um apart, or 48 points. Extra clusters are added where fixes
are most likely, at the centroid of the registers of each of the eight ack
decoders, of the bitmap and of the window. The ring node takes two extra
clusters on ``ring_clk``, at the centroids of the two halves of its
registers. A grid point within 11 um of an extra cluster is left out, since
the extra cluster serves its cells.

A reach pass then measures, for each logic cell, the distance to its
second-nearest cluster. A ``ring_clk`` register counts ring clusters only,
and any other cell counts all clusters. While the worst cell is farther
than the reach less a margin of 1.0 um for later legalization (20.2 um), a
cluster is added at that cell, up to 12 in all. Before the pass the worst
cell was 28.5 um from its second cluster. The pass added two clusters, a
ring cluster at the ring node's output registers by the ``ring_out`` pins
(44.0, 2.2 um) and a port-register cluster at the west edge (2.6, 27.8 um).
The reserve that results is given below.

=========================================  ===================================
Item                                       Value
=========================================  ===================================
grid points                                48
left out beside extra clusters             7
grid clusters                              41
extra clusters                             12
clusters added for reach                   2
clusters                                   55 (26 plain, 26 fast, 3 ring)
cells                                      741 (110 flops), 130 of them SLVT
cell area                                  82.9 um2
utilization at placement                   55.02% without, 55.50% with the
                                           reserve
second-nearest cluster, worst              19.8 um at placement
second-nearest cluster, 95th percentile    16.6 um at placement
=========================================  ===================================

A cluster placed for a unit is counted in that unit, and any other in the
unit that has most registers within half a pitch (10.6 um) of its point.
The clusters by unit are given below.

===============  ========  ================================
Unit             Clusters  Kind
===============  ========  ================================
ack decoders     19        fast
egress           15        plain
ingress          10        plain
bitmap           4         fast
ring node        4         3 ring, 1 plain on ``port_clk``
port registers   2         fast
window           1         fast
===============  ========  ================================

The plan estimated about 42 clusters and 560 cells. The reserve is larger
because the rows reach both core edges and the columns are confined to the
spans between the macro columns, which gives 48 grid points where one per
450 um2 over the core would give about 38. The rise in utilization of
0.48 points stays well inside the stop at 59% (section 18.5). The plan also
named one ring node cluster. A ring register counts ring clusters only and
needs two within reach, so the ring node has two, and the reach pass added
a third.

19.4 Ties, clocks and chains
----------------------------

The gate inputs and flop D pins of a cluster are tied low through the
cluster's tie cell, and its gate outputs are left open. The flops' clock
and scan pins are used as on the functional flops, as given below.

==============  ==============================================================
Pin             Connection
==============  ==============================================================
``CLK``         root net of its domain before the tree is built, the output of
                the clock mux root for ``port_clk`` and that of the ring clock
                select for ``ring_clk``
``SE``          the scan enable net of the nearest functional scan flop of the
                same clock, on the ``scan_en`` tree
``SI``, ``QN``  stitched by location with the other flops of its clock, in
                chains 0 to 7 for ``port_clk`` and chain 8 for ``ring_clk``
``D``           tie net ``spare_NN_tie_lo``
==============  ==============================================================

Spare flops are on ``port_clk`` everywhere except in the ring node's
clusters, which are on ``ring_clk`` and in the ring chain. The tree builder
balances them with the functional flops, and a later change needs no clock
wiring. A spare flop on ``port_clk`` beside the ring node would have had to
move to ``ring_clk`` onto a net that the tree builder had not balanced, and
its chain link would cross into the ring tree in shift, where no hold buffer
can be added under fixed base layers.

Each port chain grows by 13 flops, to 1,092 (1,091 in chain 4), and the
ring chain by 6, to 83. Chains are restitched by clock leaf once the tree
stands, as in section 12.

19.5 Placement in the flow
--------------------------

Release 1.3 starts from the grade's synthesized netlist itself, the same
file that release 1.2 lays out, and the run record gives its checksum. It
keeps the outline and macro places of the grade, from the same floorplan
settings, and the pins of release 1.1. The reserve is placed by a stage of
its own after global placement, given below.

============  ==========================================
Item          Value
============  ==========================================
stage         ``3_1_spare``
script        ``flow/spare.tcl``
settings      ``flow/spare_settings.tcl``
plan          ``build/spare/reports/spare_plan.json``
============  ==========================================

The stage computes the grid from the placed core by query, creates and ties
the clusters, and places them as fixed cells (FIRM) before the chains are
stitched and detailed placement runs. Gates, tie cells and tie nets are
marked do-not-touch, so that repair neither buffers nor removes them. The
flops stay free for the tree builder and for hold repair.

19.6 Check of the reserve
-------------------------

The project's own check, ``scripts/check_spares.py``, reads the placed or
the final DEF with the stage's cluster plan. It fails on any of the
following.

* a missing or incomplete cluster
* an untied gate input or D pin
* a connected gate output
* a spare flop off the tree of its clock or off the chain of its clock
* a logic cell farther than 21.2 um from its second-nearest cluster of its
  clock

It prints the clusters and cells by unit, the SLVT count, and the worst and
95th-percentile distance to the second-nearest cluster. ``make
spare-check-placed`` runs it after detailed placement and ``make
spare-check`` on the final layout. ``make spares-bad``, part of ``make
own-checks-bad``, derives seven bad copies of the final layout and requires
the check to refuse each. They have a cluster cell removed, an input
untied, an output connected, a spare flop's clock moved off the tree, a
spare flop taken off its chain, a cluster moved away, and a ring spare flop
on the port clock.

19.7 Verification
-----------------

The own checks of release 1.3 (``make spare-own-checks``) are those of the
grade with the reserve added. They are given below.

==================================  =====================================
Check                               Layout or netlist
==================================  =====================================
SLVT share, reserve counted         final layout
insertion delay and skew            final layout, by mode and corner
mux gating                          final layout
layout targets                      placed and final layouts
reserve (section 19.6)              final layout
four-state reset                    final netlist
scan shift through each chain       final netlist
equivalence with the RTL            final netlist
LEF pins equal to release 1.1       abstract, by ``make handoff-spare``
==================================  =====================================

The sign-off command runs the directed testbench of section 13.1 on the RTL
only, so its bitmap and uncorrectable runs also run on the final netlists
of releases 1.2 and 1.3 (``make counters-netlists``).

19.8 Sign-off
-------------

Release 1.3 has a sign-off configuration of its own, given below. ``make
signoff`` signs off ``rtb``, ``rtb-eco1``, ``rtb-fast`` and ``rtb-spare``
in one run.

==================  ============================================================
Item                Value
==================  ============================================================
name                ``rtb-spare``
build folder        ``build/spare``
design description  that of the grade, with ``pll_a_clk`` at 0.800 ns
modes               ``func_a``, ``func_b`` and ``scan_shift``, on the grade's
                    constraint set
netlist             the grade's synthesized netlist
frozen table        starts from the final DEF of release 1.1 and keeps ports,
                    pin order, pins and outline
inserted cells      the reserve, with ``scan_en`` held at 0, placed in the
                    layout stage
goal                ``period_ns`` (``pll_a_clk``) of 0.800 ns or less
directed testbench  bitmap and uncorrectable runs, on the RTL
==================  ============================================================

The reserve is declared to the equivalence and structure checks of the
sign-off command by an ``[[inserted]]`` table, with its reason. The command
then compares the added cells in functional mode. If the structure check
still reports structures of the reserve, they are listed in ``[[allow]]``
tables, each with its reason. Only if these fail does an item stay open
with a reason that starts with ``tool:``, and the list of points that the
equivalence checker left unproved is its record. The results are given in
the run record of release 1.3.

19.9 Metal-only changes
-----------------------

A metal-only change can neither swap a threshold voltage, resize a cell nor
add a buffer, and the period cannot move. Release 1.3 therefore records the
setup slack of the worst path of each path class and of the two loops on
one register (the window base mask and the CRC error counter, section 18.6).

A later fix on this layout rewires on M1 to M7 only, and its frozen table
keeps ``base_layers``. That item compares the cells and their places, which
a metal-only change keeps, so the spare cells that the fix uses need no
except list. A fix is not made metal-only if its path would have a negative
setup slack, if it needs a hold buffer beyond ``buf1``, or if it needs a
cell that no cluster within reach holds.

20. REJ accepted, metal-only change (release 1.4)
=================================================

Release 1.4 is release 1.3 with one functional change. A REJ word, which
releases 1.0 to 1.3 discard and count, is taken as a cumulative acknowledge
and a request for one resend of N(R). The change is made on the routed
layout of release 1.3 as a metal-only change.

20.1 Purpose and scope
----------------------

The change lets a receiver acknowledge up to its first gap and ask for the
flit at the gap in one word. It is made by new wires and vias on M1 to M7
between cells that already stand in the layout of release 1.3, spare cells
of the reserve among them. No cell is added, removed, moved, resized or
swapped to another threshold voltage, and the fill is unchanged. The clock
tree, ports, pins and outline are those of release 1.3, so the abstract is
still that of release 1.1. The limits, the grade's constraint set and modes
and the period goal of 0.800 ns are those of release 1.3, with
``pll_a_clk`` and ``port_clk`` at 800 ps in ``func_a``.

Releases 1.0 to 1.3 are still built from the same tree, and ``make
signoff`` compares each of their layouts with its checksum.

20.2 REJ rule
-------------

The HDLC definition gives REJ N(R) two meanings. Every frame below N(R) has
been received, and the sender is to send again from N(R). The receivers of
this link are selective-repeat receivers, which keep later flits and cover
their selective acknowledges with their cumulative N(R). For them a REJ
means the acknowledge below the first gap and a request for the flit at the
gap, which takes two words (RR and SREJ) in releases 1.0 to 1.3. A receiver
that sends REJ for its first gap to release 1.3 loses both its acknowledge
and its request, and the flit at the gap waits for the retransmission timer
(1,024 cycles at reset).

From release 1.4 on, a REJ word from an enabled receiver r with a good CRC
and frame type 01 is taken as the two parts given below. Each part is
checked against the same window as every other word, with the offsets of
the Thornaby-RTB interface specification, section 4.2.

===========  =====================================  ==========================================
Part         Valid when                             Effect
===========  =====================================  ==========================================
acknowledge  off(P(r)) <= off(N(R)) <= off(send)    flits from P(r) up to N(R) - 1 are
                                                    acknowledged by r, P(r) becomes N(R), and
                                                    not-ready of r is cleared, as for a
                                                    cumulative RR
resend       off(N(R)) < off(send)                  one resend of flit N(R) is queued for r,
                                                    as for an SREJ
===========  =====================================  ==========================================

The word is accepted when either part is valid, and it is discarded and
counted in ``DISCARD_COUNT(r)`` only when neither is. The S bit (word bit
15) is ignored with REJ. With N(R) at the send pointer the resend part is
not valid, so the REJ is a plain cumulative acknowledge. There is still no
go-back-N, and the send pointer never moves back. Words from a disabled
receiver and words during a port reset are ignored, as before.

20.3 Edge cases
---------------

The outcome of each part and of the counters at the edges of the rule is
given below. Every case is a REJ word from an enabled receiver with a good
CRC and frame type 01 unless it states otherwise.

=========================  ====================  ==========================  ==========================
Case                       Acknowledge part      Resend part                 Counters
=========================  ====================  ==========================  ==========================
N(R) at P(r)               valid, no flit        valid while                 none
                           acknowledged          off(P(r)) < off(send), and
                                                 flit P(r) is queued
N(R) at the send pointer   valid, every sent     not valid                   none
                           flit acknowledged
N(R) behind P(r), not      not valid             valid, queued, then         none, the word is accepted
behind the base                                  dropped at issue because r
                                                 has acknowledged the flit
N(R) beyond the send       not valid             not valid                   ``DISCARD_COUNT(r)``
pointer or behind the
base
full resend queue          taken when valid      dropped when valid          ``QUEUE_DROP_COUNT``, not
                                                                             ``DISCARD_COUNT(r)``
receiver not ready         taken when valid,     queued when valid, and      none
                           and not-ready is      sent during not-ready
                           cleared
disabled receiver          ignored               ignored                     none
during a port reset        ignored               ignored                     none
bad CRC                    not taken             not taken                   ``DISCARD_COUNT(r)``, and
                                                                             from release 1.1 on
                                                                             ``CRC_ERROR_COUNT`` and
                                                                             bit r of ``CRC_ERROR_RX``
S bit set                  as with S clear       as with S clear             as with S clear
=========================  ====================  ==========================  ==========================

20.4 Latency
------------

The two parts use the existing paths of section 6.1. The resend part is
pushed into the queue as an SREJ is, so a REJ gives its resent flit in 9
cycles without contention and must meet the SREJ bound of 11 cycles. The
acknowledge part gives the clear masks of a cumulative RR, so its
freed-slot credit leaves in 6 cycles against the bound of 7.

20.5 Receiver duty
------------------

A receiver that sends REJ must keep the later flits that it holds and ask
for each other missing flit by SREJ, because a REJ asks for the flit at
N(R) alone. The Thornaby-RTB interface specification, section 4.6, gives
the duty.

Go-back-N receivers are not supported. Such a receiver drops every flit
after a gap and asks for none of them by SREJ, so it recovers only by the
retransmission timer, which resends one flit per ``RETX_TIMEOUT`` once the
window is full. For a gap at full rate the recovery takes about 120 x 1,024
cycles at the reset value of ``RETX_TIMEOUT``, or about 98 us at 1.25 GHz.
In releases 1.0 to 1.3, where the flit at the gap waits for the timer as
well, it takes about 121 x 1,024 cycles. Support for such receivers would
need the send pointer to move back, which needs a new layout.

The REJ testbench measures this recovery time with a receiver that drops
every flit after a gap. The figure is given in the run record of release
1.4.

20.6 RTL change and packaging
-----------------------------

In the ack decoder the change is one of the word-type decode. The
cumulative type gains code 10, and the SREJ type becomes code 1x, which
takes REJ and SREJ alike. The window checks, the clear mask, the queue push
and the counters are unchanged. The A1 outcome in ``rtb_ack_decoder`` then
reads as follows.

::

    assign take_cumulative = well_formed & (is_rnr | is_rej | (is_rr & !word[15])) & range_good;
    assign take_selective = well_formed & selective & single_good;
    assign take_srej = well_formed & (is_rej | is_srej) & single_good;

Every accepted cumulative word other than RNR clears not-ready, so the
acknowledge part of a REJ clears it with no further change. The selective
clear mask is chosen by RR with the S bit alone, so the S bit of a REJ has
no effect.

As for ECO 1, the released RTL, bench and vector files stay as they are.
The files of release 1.4 are given below.

=====================  =============================================================
Item                   Value
=====================  =============================================================
patch                  ``eco/eco2.patch``, the changes to the RTL, reference model,
                       main testbench and vector files
patched copy           ``build/eco2/src``, the released files with ``eco/eco1.patch``
                       and then ``eco/eco2.patch`` applied by make
REJ testbench          ``tests/rtb_rej_tb.sv``, a directed testbench of the same top
                       beside the counters testbench
resynthesized netlist  ``build/eco2/1_synth.v``, the patched RTL synthesized at the
                       grade's period with the grade's constraint set, its operators
                       built as in the grade's synthesis
=====================  =============================================================

The REJ testbench must drive the cases of section 20.3 and the go-back-N
receiver of section 20.5 on the patched copy. The resynthesized netlist is
the reference of the sign-off equivalence check of section 20.10. It is not
laid out. Synthesis builds its operators as the grade's synthesis recorded
them, so that the netlist keeps the grade's structure away from the change
and can be proved against the layout of release 1.3.

20.7 Metal-only patch
---------------------

No tool computes a functional patch, so the gate-level change is designed
by hand and made by a scripted stage on the final database of release 1.3.
For each of the eight decoders the stage finds the patch points by query,
tracing from the decoder's word register bits 2, 3 and 15. Synthesis keeps
register names but not gate and net names, and the eight decoders need not
have the same gates, so the script names no gate. The stage reconnects the
type-decode cone and takes the gates that the new function needs from the
nearest spare clusters of that decoder, SLVT gates where the path needs
them.

The stage writes a summary of the patch points, the spare cells used by
name and distance, and the nets changed. The gate counts are given in the
run record of release 1.4.

Before routing, the patched netlist is proved equal to the patched RTL by
the equivalence checker, with the stage records of the resynthesis as its
hints. The routing stage does not start without that proof.

20.8 Routing of the changed nets
--------------------------------

An incremental route on the database of release 1.3 cannot keep the
unchanged wiring, because the router rips up and moves neighbours and clock
trunks (ECO 1 connected 1,742 nets and rerouted 2,538). Release 1.3 has
+3.5 ps of hold in ``scan_shift`` at FF, and a metal-only change can add no
hold buffer. The changed nets are therefore routed apart, in these steps:

1. A scratch session is opened from the DEF of release 1.3.
2. Every unchanged net, the clock nets included, is made special with its
   existing shapes.
3. The changed nets alone are routed on M1 to M7.
4. Their wiring is spliced into the patched DEF.

An antenna on a changed net is fixed by a layer change in its route, never
by a diode, because a diode would be a new cell.

The type decode is a short branch beside the 10-bit window compares that
set the decoder paths. Their worst slack in release 1.3 is +32.5 ps for the
decoder state and +33.9 ps for the queues. The patch points are therefore
chosen where the slack of release 1.3 covers one or two more gates and
about 20 um of wire. The setup slack at SS and the hold at FF of each patch
path are recorded before and after the change, and the hold of every mode
at FF is compared with release 1.3. A change that cannot close as a
metal-only change is not forced. It stays a listed miss with its figure,
and its fix by a new layout belongs to a later release.

20.9 Reserve after the change
-----------------------------

The spare cells that the patch uses leave the reserve. The reserve check of
section 19.6 reads the patch summary, checks each cell listed there as used
and connected as the summary gives, and checks every other spare cell as
before. It prints what remains of the reserve per unit. A bad case for the
patch, with a used spare cell left out of the summary or a cell of the
summary left unconnected, must be refused as the seven of section 19.6 are.

20.10 Sign-off
--------------

Release 1.4 has a sign-off configuration of its own, given below. The
results are given in the run record of release 1.4.

==================  ============================================================
Item                Value
==================  ============================================================
name                ``rtb-eco2``
configuration       ``signoff/rtb_eco2.toml``
build folder        ``build/eco2``
design description  ``build/eco2/design.json``, the patched one with
                    ``pll_a_clk`` at 0.800 ns
modes               ``func_a``, ``func_b`` and ``scan_shift``, on the grade's
                    constraint set
netlist             ``build/eco2/1_synth.v`` (``files.synth``)
inserted cells      the remaining reserve, declared by ``[[inserted]]`` as in
                    release 1.3
frozen table        starts from ``build/spare/6_final.def`` and keeps
                    ``base_layers``, ``clock_tree``, ports, pin order, pins and
                    outline
goals               ``period_ns`` (``pll_a_clk``) of 0.800 ns or less, and
                    ``nets_rerouted`` at most the number of nets that the patch
                    connects
extra testbenches   counters (bitmap and uncorrectable runs) and REJ, on the RTL
==================  ============================================================

The used spare cells need no except list (section 19.9). They carry the
patched logic and are compared with the resynthesized netlist by the
equivalence check. The bound on ``nets_rerouted`` is taken from the patch
summary.

The own checks of the grade run on release 1.4 as given below.

==================================  =====================================
Check                               Layout or netlist
==================================  =====================================
SLVT share, reserve counted         final layout
insertion delay and skew            final layout, by mode and corner
mux gating                          final layout
layout targets                      final layout
reserve (section 20.9)              final layout and patch summary
four-state reset                    final netlist
scan shift through each chain       final netlist
equivalence with the patched RTL    final netlist
LEF pins equal to release 1.1       abstract, by ``make handoff-eco2``
REJ and counters testbenches        final netlist
==================================  =====================================

``make handoff-eco2`` writes the GDS, LEF abstract, netlist, SPEF, Liberty
per mode and SDC by mode of release 1.4. Its notes give the mask layers
that changed, from a layer-by-layer comparison of the GDS files of releases
1.3 and 1.4, and the number of rerouted nets from the frozen check. Only M1
to M7 and the vias between them may differ.

20.11 Protocol models
---------------------

Both protocol models took REJ before the RTL patch was written. The message
model sends REJ for a receiver's first gap and takes its two parts against
the window. The pipeline model decodes REJ in A1 as a cumulative and a
resend word at once and checks the clear mask, P(r) and the queue request
at the same edge. Neither found a counterexample in the rule. Their figures
are given below.

=====================  ==========  ==========  =====================================================
Model                  States      Time        REJ checks
=====================  ==========  ==========  =====================================================
ack messages           1,387,825   63 s        no flit cleared that its receiver lacks, resends only
                                               of held flits, no REJ of a correct receiver discarded
window pipeline        14,715,641  167 s       clear mask, P(r) and queue request of each REJ at one
                                               edge, both parts and the acknowledge part alone reached
=====================  ==========  ==========  =====================================================

The models fix four decisions. A REJ clears not-ready only through its
acknowledge part, so a receiver that is not ready asks for a missing flit
by SREJ. A receiver sends REJ only with N(R) at its first gap while it holds
a later flit, and may repeat it while the gap lasts. A receiver that holds a
flit beyond ``FIRST_SEQ(r)`` may send RR with S set, SREJ or REJ before it
has taken ``FIRST_SEQ(r)``. Both parts are checked against the window of the
A1 cycle before either is applied. A correct receiver's REJ always passes
the window checks, so the models cannot show a fault in them. The REJ
testbench covers those cases (N(R) beyond the send pointer, behind the base,
and behind P(r) inside the sent window) and the acknowledge part alone in
the first cycle after a port reset. The README beside the models gives the
planted faults and what each model leaves out.

21. Derivative: 64 slots (release 1.5)
======================================

Release 1.5 is a derivative of the block for packages whose compute
chiplets sit closer to the base die, so that a round trip of 64 cycles at
full rate covers them. It has the function of release 1.4 (the CRC error
registers of ECO 1 and REJ accepted) at ``SLOTS`` = 64, the low end of the
accepted range, with ten ``fakeregfile_64x64`` macros on an outline of its
own. Its targets are those of the block: the 1.0625 GHz port clock (941 ps)
and the 800 MHz reduced rate, the three modes on one layout with one tree,
the clock mux, port budgets and edges, 56% utilization, M1 to M7 for
signals, SLVT at most 35%, static IR drop within 3% per rail, and an
insertion delay of at most 350 ps with a skew of at most 80 ps in both
functional modes. The top module and abstract are named ``rtb64``, so that
both variants can stand in one library. Releases 1.0 to 1.4 are built from
the same tree and keep their checksums.

The round trip of section 6.2 sets the size. The block takes 9 cycles from
fabric to egress and 6 from the last acknowledge to the credit, so at 64
slots 49 cycles remain outside it, for the receivers' acknowledge round
trip and the fabric's credit turn-around together.

21.1 What the slot count changes
--------------------------------

The table lists what follows ``SLOTS`` and what does not.

================================  ================  ================  =================================
Item                              128 slots         64 slots          Note
================================  ================  ================  =================================
slot index                        7 bits            6 bits            ``$clog2(SLOTS)``
acknowledge bitmap                128 x 8 flops     64 x 8 flops      with its sent and acked flags
find-first-unacked search         128-way           64-way            window advance, one-cycle loop
decoder clear masks and ranges    8 groups of 16    4 groups of 16    per receiver
initial credit on ``fab_credit``  128               64                first cycle after ``fab_reset``
store full at                     128 flits         64 flits
register file macro               128 x 64          64 x 64           ten of them
sequence numbers                  10 bits           10 bits           modulo 1,024 at both sizes
datapath, ECC, CRC trees          unchanged         unchanged         544 bits of flit
counters, port registers, ring    unchanged         unchanged
ports                             unchanged         unchanged         names, widths, edges and order
latency bounds                    7 and 11 cycles   7 and 11 cycles   6 and 9 measured
================================  ================  ================  =================================

21.2 Sources
------------

The released RTL, bench and vectors stay as they are. The derivative's
change is a patch that make applies to a copy after the patches of ECO 1
and release 1.4. In the copy every width that follows the slot count is
derived from ``SLOTS``, and the store chooses its macro wrapper by
``SLOTS`` (``rtb_sram_128x64`` at 128, ``rtb_sram_64x64`` at 64). A width
that was written for 128 was a defect at 64, and the copy fixes each one.
At 128 the patched copy is proved equal to the RTL of release 1.4 (33,392
compared points), so the change keeps that release's function.

The derivative's top, ``rtb64``, is the patched top with its name and its
default of ``SLOTS`` changed, and make writes it with the benches of the
derivative from the patched copy. The main, counters and REJ benches take
``SLOTS`` as a parameter, so the same bench text runs at both sizes.

21.3 Planned size
-----------------

The first synthesis of the derivative gives its planned size, which the
table sets against release 1.1's at the same clocks and constraints.

=======================  ===========  ===========  ======
Item                     Release 1.1  Release 1.5  Change
=======================  ===========  ===========  ======
synthesized cells        42,085       35,107       -16.6%
registers                8,741        7,435        -14.9%
cell area (um2)          5,402.5      4,590.5      -15.0%
macro area (um2)         2,809.0      2,340.8      -16.7%
=======================  ===========  ===========  ======

The limits allow twice the derivative's estimate of 40,000 cells. The
routed layout holds 47,098 cells with taps, scan, tree and repair buffers
(run 027).

21.4 Outline
------------

The outline is sized from the first synthesis with the growth that release
1.0 measured from its synthesized netlist to its routed layout, plus the
spare-cell reserve and the macros, over 56%. Release 1.0 grew from 5,348.3
um2 of synthesized cells to 6,834.6 um2 routed (taps, scan flops, tree and
repair buffers included), a growth of 27.8%. The reserve of release 1.3,
82.9 um2 in a core of 17,043 um2, is scaled by core area. The table gives
the derivation (``make rtb64-outline`` repeats it and refuses settings that
differ).

==========================================  ==============  =====================
Item                                        Area (um2)      Note
==========================================  ==============  =====================
synthesized cells                           4,590.5         first synthesis
growth to routing                           1,275.8         27.8%
ten macros, 8.36 x 28.0 um                  2,340.8         234.08 each
spare-cell reserve                          71.9            scaled by core area
core at 56%                                 14,792          102.978 x 143.640 um
die, 1.08 um margin                         15,329          105.138 x 145.800 um
==========================================  ==============  =====================

The core's aspect is 1.395, with east and west the long edges, and its
width and height are whole sites and rows. The first placement measured
53.84% of the core, inside the band of 3 points around 56%, so the outline
was frozen without a recomputation and joined the derivative's sign-off as
a goal (die area at most 15,330 um2). The routed layout measures 55.71%
(run 027).

The macros stand in three columns of 4, 3 and 3, at 28.0, 48.5 and 69.0 um
from the core's west edge, stacked from the north edge in orientation MY,
as in section 9.2. A column of four is 122.8 um tall and a column of three
92.6 um. The columns sit 2 to 5 um further west than those of release
1.0, which keeps the ingress band of the west edge and leaves the east band
to egress, the decoders and the bitmap beside the ack pins.

21.5 Pins
---------

Pins are grouped by interface on the edges of section 9.3, with the same
order. Their positions follow the shorter edges. The floorplan places them
at least 0.192 um apart on each layer, which is four tracks of M4 and M5
(48 nm) or three of M6 and M7 (64 nm), and checks each edge's pins against
the places that this pitch leaves before any pin is placed. The table gives
that check for the derivative (run 027).

======  =====  ==========  =======================  ======
Edge    Pins   Layers      Places at 0.192 um       Spare
======  =====  ==========  =======================  ======
west    555    M4, M6      1,476 (738 per layer)    921
east    862    M4, M6      1,476 (738 per layer)    614
south   79     M5, M7      286 (143 per layer)      207
north   21     M5, M7      1,052 (526 per layer)    1,031
======  =====  ==========  =======================  ======

Each edge keeps 2 um free at its corners. The south pins take the middle
30% of the south edge, as in release 1.0.

21.6 Power grid
---------------

The grid is that of section 9.4 with the pitches of section 16: M1 and M2
rails on every row, M5 straps 0.12 um wide at a pitch of 4.32 um, M8 straps
0.544 um wide at 5 um and an M9 mesh 1.6 um wide at 10 um, with the block's
supply pins on M9. The M5 straps cross the M4 supply pins of each macro.
The derivative's settings give these pitches, so that they can change for
it alone.

21.7 Throughput beyond the covered round trip
---------------------------------------------

A slot is held for the block's 15 cycles and the outside loop. With the
outside loop at 49 cycles or less, 64 slots cover the round trip and the
block sustains one flit per cycle. With the loop k cycles above 49, each
slot is held 64 + k cycles, so the fabric is stalled for credit and the
block carries

    64 / (64 + k) flits per cycle

at 64 slots, and 128 / (128 + k) above 113 cycles at 128 slots. The
receivers' round trip and the fabric's credit turn-around add up in the
loop, so a receiver round trip of 49 cycles with a registered fabric credit
already gives k = 1 and 0.985 flits per cycle. The start-up burst of 64
credits hides the stall, so the rate is measured over a fixed window after
two full windows of 64 + k cycles.

21.8 Verification
-----------------

The main, counters and REJ benches run at both sizes from their ``SLOTS``
parameter. Every random process of the main bench draws from a stream of
its own, seeded from ``+seed`` and the process's name, and every run of the
three benches passes at seeds 1 to 4 on the RTL at 64 slots (``make
rtb64-seeds``). The sign-off runs the main bench at seed 1. Its description
holds twelve runs, so the register ring run, which does not depend on the
slot count, runs there as an extra bench of the same top.

The table gives the throughput runs of the main bench at both sizes.

===================  =========  ======================  ===========  ========
Run                  Size       Outside loop            Expected     Measured
===================  =========  ======================  ===========  ========
``workload``         64 slots   1 cycle, at most 49     1.000        1.000
``workload``         128 slots  1 cycle, at most 113    1.000        1.000
``workload_over``    64 slots   57 cycles (k = 8)       64 / 72      0.8889
``workload_over``    128 slots  129 cycles (k = 16)     128 / 144    0.8889
===================  =========  ======================  ===========  ========

The over-limit run splits its loop between the receivers' acknowledge delay
and a fabric credit delay, sets k to ``SLOTS`` / 8, and measures 16 whole
periods from 2 x (``SLOTS`` + k) cycles after the first flit, within 0.003
of the expected rate. The workload run fails if its outside loop exceeds
``SLOTS`` - 15 cycles. The counters bench takes every receiver through a
cumulative acknowledge at each end nibble of a group of 16 slots and
through several queued SREJs (its ``ranges`` and ``queues`` runs). A
go-back-N receiver, which the block does not support (section 20.5),
recovers from a gap at 64 slots in 50,834 cycles at the reset timeout of
1,024 in the REJ bench, against 109,956 at 128 slots. The rate
switch from A to B and back under sustained
traffic passes on the RTL and on the synthesized and final netlists (the
sign-off's netlist runs). Mutants are drawn over the whole design and
around the units that ``SLOTS`` changes (bitmap, window and decoders).

21.9 Sign-off
-------------

The derivative has its own limits, with 2.0 mW for each
``fakeregfile_64x64``, a cell ceiling of 80,000 and the throughput goal,
its own sign-off configuration ``rtb64`` with release 1.1's constraints,
the reserve as an inserted stage and the die-area goal, and the own checks
of release 1.3 (SLVT share, insertion and skew by mode and corner, mux
gating, layout targets, four-state reset, scan shift through every chain,
equivalence and the reserve). ``make handoff-64`` builds its views, and
the hand-off notes give its port timing and abstract tables.
