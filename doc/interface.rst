..  ==========================================================================
..  interface.rst
..  Ports, registers and behaviour seen at the boundary
..  ==========================================================================

==========================================
Thornaby-RTB interface specification
==========================================

Thornaby-RTB holds every flit that one broadcast port sends until each
enabled receiver has acknowledged it. This document specifies what is seen
at its ports and in its registers, fully enough to verify the block from.
The block parameter ``SLOTS`` (64 to 128) is the number of retention slots.
Sequence numbers are 10 bits wide and count modulo 1024 at every ``SLOTS``,
so the window covers at most ``SLOTS`` of the 1,024 numbers.

Two sizes are built, as listed below. The ports, their widths and order, the
registers and the protocol are the same at both sizes. Where a figure below
follows ``SLOTS``, the value at each size is given beside it.

===================  ===================  ===========
Item                 Releases 1.0 to 1.4  Release 1.5
===================  ===================  ===========
``SLOTS``            128                  64
top module           ``rtb``              ``rtb64``
===================  ===================  ===========

1. Ports
========

1.1 Port list
-------------

The ports are listed below by interface. Directions are seen from the block.
Every port of the fabric, ack and egress interfaces is registered at the
block edge.

=====================  =====  =====  ==========  ==========================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ==========================================
``fab_valid``          in     1      port_clk    a flit is on ``fab_flit``
``fab_flit``           in     544    port_clk    header [543:512], payload [511:0]
``fab_credit``         out    8      port_clk    slots freed this cycle (0 to ``SLOTS``)
``fab_reset``          out    1      port_clk    the fabric must clear its credit count
``ack_valid``          in     8      port_clk    bit r: a word is on ``ack_data[32r+31:32r]``
``ack_data``           in     256    port_clk    eight 32-bit ack words
``eg_valid``           out    1      port_clk    a flit is on the egress ports
``eg_payload``         out    512    port_clk    payload bytes 0 to 63, byte i in [8i+7:8i]
``eg_header``          out    32     port_clk    header as received
``eg_mask``            out    8      port_clk    effective destination mask
``eg_seq``             out    10     port_clk    sequence number
``eg_crc``             out    32     port_clk    CRC-32 of header and payload
``eg_resend``          out    1      port_clk    the flit was sent before
``eg_poison``          out    1      port_clk    the stored copy had an uncorrectable error
``port_clk_west``      out    1      --          forwarded ``port_clk`` for the fabric
``port_clk_east``      out    1      --          forwarded ``port_clk`` for the ack senders and adapter
``ring_in_valid``      in     1      ring_clk    a ring word is on ``ring_in_data``
``ring_in_data``       in     32     ring_clk    ring word
``ring_out_valid``     out    1      ring_clk    a ring word is on ``ring_out_data``
``ring_out_data``      out    32     ring_clk    ring word
``ring_node_id``       in     4      static      this node's number on the ring
``pll_a_clk``          in     1      --          full-rate clock, 1.0625 GHz
``pll_b_clk``          in     1      --          reduced-rate clock, 800 MHz
``ring_clk``           in     1      --          ring clock, 100 MHz
``rate_sel``           in     1      async       0 selects ``pll_a_clk``, 1 selects ``pll_b_clk``
``mux_rst_n``          in     1      async       stops ``port_clk`` and resets the clock mux
``port_rst_n``         in     1      async       resets the port domain
``ring_rst_n``         in     1      async       resets the ring node
``scan_clk``           in     1      --          shift clock, 100 MHz
``scan_mode``          in     1      static      1 in scan shift and capture
``scan_en``            in     1      scan_clk    1 while shifting
``scan_in``            in     9      scan_clk    chain inputs
``scan_out``           out    9      scan_clk    chain outputs
=====================  =====  =====  ==========  ==========================================

All port-clock ports are timed against ``port_clk`` as forwarded on
``port_clk_west`` (fabric) and ``port_clk_east`` (ack and egress). The
partners must be clocked from these outputs, so that they stop with the
block during a rate switch.

1.2 Flit format
---------------

A flit is 544 bits. The payload is ``fab_flit[511:0]`` and the header is
``fab_flit[543:512]``. The header's destination field is
``fab_flit[519:512]`` (header bits 7:0), one bit a receiver. All other header
bits are carried without change.

The effective mask is the destination field ANDed with the ``RX_ENABLE``
register in the cycle in which the flit is accepted. It is sent on
``eg_mask`` with the original flit and with every resend of it.

2. Fabric interface
===================

2.1 Credits
-----------

The fabric may send one flit a cycle, and only while it holds a credit. Each
flit sent uses one credit. ``fab_credit`` returns, every cycle, the number of
slots freed in that cycle, and the fabric adds it to its count.

``fab_reset`` is a register. It is 1 from the first ``port_clk`` edge after
the port reset is asserted until the first cycle after the port reset ends. While ``fab_reset`` is 1 the fabric must set its credit count to
zero and send nothing. In the first cycle in which ``fab_reset`` is 0,
``fab_credit`` carries ``SLOTS``, the initial credit, and from then on the
freed-slot count.

A flit that arrives while the store, counting flits still in the write
pipeline, already holds ``SLOTS`` flits was sent without a credit. It is
dropped and counted in ``OVERRUN_COUNT``.

The credit figures at the two sizes are given below. ``fab_credit`` is 8 bits
wide at both, so at 64 slots its bit 7 is always 0.

==============================================  =========  ========
Figure                                          128 slots  64 slots
==============================================  =========  ========
``fab_credit`` in the first cycle with          128        64
``fab_reset`` at 0 (the initial credit)
``fab_credit`` in any later cycle               0 to 128   0 to 64
flits held when the store is full               128        64
==============================================  =========  ========

2.2 Sequence numbers
--------------------

Each accepted flit gets the next sequence number, starting from 0 after a
port reset and counting modulo 1024.

3. Egress interface
===================

3.1 Flit out
------------

One flit leaves in each cycle with ``eg_valid`` at 1, new or resent, and
there is no back-pressure. In a cycle with ``eg_valid`` at 0 every other
``eg_`` output is 0. New flits leave in sequence order, each exactly once
with ``eg_resend`` at 0. A resend carries the original sequence number, mask,
header and payload with ``eg_resend`` at 1.

``eg_seq`` is carried through the read pipeline from the arbiter and is never
taken from the store, so an error in the store cannot change it.

3.2 Error correction
--------------------

The store keeps each payload word of 64 bits, and the 50-bit word of header,
mask and sequence number, with SEC-DED check bits. A single error in any
stored word is corrected, and the flit leaves intact with ``eg_poison`` at 0.
A double error in one word, or a stored sequence number that differs from
the carried one after correction, sets ``eg_poison``. The header, payload and
mask of a poisoned flit are then not specified, but ``eg_seq`` is correct.

Receivers must accept a poisoned flit by its sequence number and acknowledge
it like any other flit, so that the window can move on. A poisoned flit is
counted in ``UNCORRECTABLE_COUNT`` only, and any other flit with a corrected
error, in data or in check bits, in ``CORRECTED_COUNT``.

3.3 CRC-32
----------

``eg_crc`` is the 32-bit frame check sequence of PPP in HDLC-like Framing
(RFC 1662, section C.3): polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final complement. It    is computed over 68 bytes, first the four
header bytes (``eg_header[7:0]`` first), then payload bytes 0 to 63
(``eg_payload[7:0]`` first), as they leave the block. It equals
``zlib.crc32`` of those bytes.

4. Ack interface
================

4.1 Ack word
------------

Each receiver r has its own channel. A word is valid in a cycle with
``ack_valid[r]`` at 1, and the block takes at most one word a cycle from each
receiver. The supervisory field follows the HDLC supervisory frame of the
High-Level Data Link Control definition (section on frame types), with the
sequence number widened to 10 bits.

=====  ==========  ==================================================
Bits   Field       Values
=====  ==========  ==================================================
1:0    frame type  01 supervisory; any other value is discarded
3:2    code        00 RR, 01 RNR, 10 REJ, 11 SREJ
4      P/F         accepted and ignored
14:5   N(R)        10-bit sequence number
15     S           with RR: selective acknowledge of N(R) alone
31:16  CRC         FCS-16 over bits 15:0
=====  ==========  ==================================================

The CRC is the 16-bit frame check sequence of RFC 1662 (section C.2):
polynomial 0x1021, reflected, initial value 0xFFFF, final complement,
computed over bits 7:0 and then bits 15:8, each byte least significant bit
first.

4.2 Window terms
----------------

The base is the oldest sequence number still held, the send pointer the next
new sequence number to be sent, and the write pointer the next sequence
number to be given to an accepted flit. For a sequence number x, its offset is
(x - base) mod 1024. The sent window is the offsets from 0 to
off(send) - 1. The write pointer is never more than ``SLOTS`` ahead of the
base, so off(send) <= off(write) <= ``SLOTS``. Each receiver r has a
cumulative pointer P(r): every flit below it is acknowledged by r. P(r)
never lies behind the base. If the base passes P(r), P(r) moves to the
base.

4.3 Word handling
-----------------

Words are checked in this order. A word from a disabled receiver is ignored
and not counted. Every other word that is discarded is counted in that
receiver's ``DISCARD_COUNT``. From release 1.1 on, a word with a bad CRC
from an enabled receiver r is also counted in ``CRC_ERROR_COUNT`` and sets
bit r of ``CRC_ERROR_RX``, whatever its other fields hold (section 6.3).

==============================  ==========================================================
Word                            Outcome
==============================  ==========================================================
bad CRC                         discarded
frame type other than 01        discarded
REJ                             up to release 1.3, discarded (go-back-N is not part of
                                this link). From release 1.4 on, taken as two parts. The
                                acknowledge part is checked and applied as a cumulative
                                RR and the resend part as an SREJ, both with N(R). The
                                word is accepted when either part is valid, otherwise
                                discarded.
RR or RNR, S = 0                cumulative: valid when off(P(r)) <= off(N(R)) <= off(send);
                                flits from P(r) up to N(R) - 1 are acknowledged by r and
                                P(r) becomes N(R); otherwise discarded
RR, S = 1                       selective: valid when off(N(R)) < off(send); flit N(R)
                                alone is acknowledged by r; otherwise discarded
SREJ                            valid when off(N(R)) < off(send); one resend of flit N(R)
                                is queued for r; otherwise discarded
==============================  ==========================================================

An accepted RNR sets receiver r not-ready. An accepted RR, cumulative or
selective, clears it. The S bit is ignored with RNR, REJ and SREJ. A REJ
with N(R) at the send pointer has no valid resend part and is a plain
cumulative acknowledge. A REJ with N(R) from the base up to P(r) - 1 has a
valid resend part alone, so it is accepted and not counted, and its queue
entry is dropped at issue (section 4.5).

A word is checked against the window of the cycle before it is decoded. A
selective acknowledge, SREJ or cumulative word that names a flit freed in
the two cycles before may therefore be taken, with no effect beyond P(r) and
the not-ready state, instead of being discarded and counted. The parts of a
REJ are checked in the same way. Either outcome is correct there.

Because off(send) never exceeds ``SLOTS``, an N(R) can pass these checks
only at the offsets below, counted from the base of the window that the
word is checked against. A word, or a part of a REJ, with any other N(R)
is not valid.

==============================================  =========  ========
Word                                            128 slots  64 slots
==============================================  =========  ========
RR or RNR with S = 0, and from release 1.4 on   0 to 128   0 to 64
the acknowledge part of REJ
RR with S = 1, SREJ, and from release 1.4 on    0 to 127   0 to 63
the resend part of REJ
==============================================  =========  ========

4.4 Receiver not ready
----------------------

While any enabled receiver is not-ready, no new flit is sent, and resends
continue. Not-ready ends with an accepted RR from that receiver, when the
receiver is disabled, or when no word from it has been accepted for
``RNR_TIMEOUT`` cycles (0 disables the timeout). From release 1.4 on it also
ends with a REJ from that receiver whose acknowledge part is valid.

4.5 Resend queue
----------------

Each receiver has a resend queue of 8 entries at both sizes, each holding
the slot (7 bits at 128 slots, 6 bits at 64) and the sequence number. An
SREJ that finds the queue full is dropped and counted in
``QUEUE_DROP_COUNT``. From release 1.4 on, the resend part of a REJ is
queued as an SREJ is, with the same drop and count on a full queue, and it
meets other requests as an SREJ does (section 9). An entry issues only if
its sequence number still lies in the sent window and receiver r has not
yet acknowledged that flit; otherwise it is dropped at issue. A slot freed
and written again is never resent in place of its old occupant. The queues
of the eight receivers are served round robin, so no receiver's queued
resend waits while another receiver keeps requesting.

4.6 Duties of a receiver
------------------------

The adapter carries every flit to all eight receivers. Each enabled receiver
must:

- acknowledge every sequence number from ``FIRST_SEQ(r)`` on, addressed to it
  or not, and consume only the flits whose mask names it;
- send no word before it has received flit ``FIRST_SEQ(r)``, because words
  from r are discarded until that flit has been sent;
- keep its cumulative N(R) at the lowest sequence number that it has not
  received, so that it covers every flit that it has acknowledged
  selectively;
- start expecting at ``FIRST_SEQ(r)`` when it is enabled, and ignore flits
  below it;
- accept a poisoned flit by its sequence number (section 3.2);
- answer every duplicate flit (``eg_resend`` at 1 for a number it holds) with
  its current cumulative N(R), in an RR, or in an RNR while it is not ready;
- from release 1.4 on, keep the later flits that it holds when it sends REJ,
  and ask for each other missing flit by SREJ, because a REJ asks for the
  flit at N(R) alone.

The duty to answer duplicates lets the retransmission timer recover a lost
acknowledge.

Go-back-N receivers, which drop every flit after a gap, are not supported.
Such a receiver gets the later flits back only from the retransmission
timer, one flit per ``RETX_TIMEOUT`` once the window is full. The
Thornaby-RTB specification, section 20.5, gives the recovery time at 128
slots.

5. Retention window
===================

5.1 Acknowledge bitmap
----------------------

When a flit is written, its bitmap row is set to the receivers enabled when
it was accepted, whatever its mask, because every enabled receiver must
acknowledge every flit. Bit (s, r) is cleared by a cumulative acknowledge
from r that covers slot s, by a selective acknowledge of s from r, and while
receiver r is disabled.

5.2 Window advance
------------------

A flit is freed once it has been sent and its row is clear. The base moves
over freed flits in order and stops at the first sent flit whose row is not
clear, or at the send pointer. The slots passed in a cycle are returned on
``fab_credit``. When every sent flit is acknowledged the base reaches the
send pointer, also when all ``SLOTS`` slots are held.

5.3 Retransmission timer
------------------------

V(A) is the oldest cumulative pointer among the enabled receivers (the send
pointer when none is enabled). While the sent window is not empty and V(A)
has not moved for ``RETX_TIMEOUT`` cycles, flit V(A) is resent once, if it
lies in the sent window, and the timer restarts. 0 disables the timer. This
recovers a lost SREJ, a dropped queue entry and a lost acknowledge.

5.4 Receiver enable
-------------------

``FIRST_SEQ(r)`` is the write pointer in the first cycle in which
``RX_ENABLE[r]`` reads 1: the first flit whose row includes r. P(r) is set to
it. Flits accepted before it do not wait for r. Disabling r clears its
bitmap column, its not-ready state and its queue's claim on resends.

6. Register ring
================

6.1 Ring words
--------------

The ring carries one 32-bit word a ``ring_clk`` cycle with its valid bit.
Every word, whatever its content, leaves on ``ring_out_data`` and
``ring_out_valid`` exactly one ``ring_clk`` cycle after it arrived, also while
the ring node is in reset. A word is changed only when it is valid, names
this node and has none of done, busy and error set.

=====  =========  =====================================================
Bits   Field      Meaning
=====  =========  =====================================================
31:28  node       the node addressed (``ring_node_id``)
27     write      1 write, 0 read
26     done       set by the node: the access has completed
25     busy       set by the node: the access is under way, repeat it
24     error      set by the node: no register at this address
23:16  address    register address
15:0   data       write data, or read data when done
=====  =========  =====================================================

6.2 Access sequence
-------------------

``ID`` is read at once, also while an access is under way, and a frame with
an address that holds no register returns error at once. Every other
register lies in the port domain and is reached through a request and
acknowledge handshake. The first frame of an
access starts the handshake and returns with busy set. The host repeats the
same frame. Once the access has completed, the repeated frame returns with
done set, and read data in bits 15:0. A frame for another access while one is
under way returns busy and starts nothing. A frame for another access after
one has completed discards the completed one and starts its own. A
completed access is retired when its done frame leaves, and any other frame
for this node also retires it, so the next read of the same register starts
a new access. A write takes effect in the port domain before its done frame
returns.

If ``ring_rst_n`` interrupts an access, the access may or may not have taken
effect. The host repeats it after the reset. If ``port_rst_n`` is asserted
during an access, the access is carried out after the port reset ends, and a
port reset that follows a completed write returns the register to its reset
value. The host starts no access to a port register while ``mux_rst_n`` is
asserted, because the port side is not clocked then.

6.3 Registers
-------------

All registers are 16 bits. Counters (CNT) saturate at 0xFFFF, and a write
of any value clears them. A write to an RW1C register clears the bits
written as 1 and leaves the others. Bits not listed read 0 and ignore
writes. Addresses 0x0F and 0x20 hold registers from release 1.1 on; in
release 1.0 they return error.

=========  =========================  ====  ========  ==============================================
Address    Name                       Type  Reset     Function
=========  =========================  ====  ========  ==============================================
0x00       ``ID``                     RO    0x5254    block identifier
0x01       ``RX_ENABLE``              RW    0x00FF    [7:0] receivers enabled
0x02       ``ECC_INJECT``             RW    0x0000    error injection, below
0x03       ``RNR_TIMEOUT``            RW    0x1000    cycles of silence that end not-ready
0x04       ``RETX_TIMEOUT``           RW    0x0400    cycles that V(A) may stand before a resend
0x05       ``BASE_SEQ``               RO    0         [9:0] base
0x06       ``SEND_SEQ``               RO    0         [9:0] send pointer
0x07       ``WRITE_SEQ``              RO    0         [9:0] write pointer
0x08       ``VA_SEQ``                 RO    0         [9:0] V(A)
0x09       ``RNR_STATE``              RO    0         [7:0] receivers not ready
0x0A       ``CORRECTED_COUNT``        CNT   0         flits corrected at egress
0x0B       ``UNCORRECTABLE_COUNT``    CNT   0         flits sent poisoned
0x0C       ``OVERRUN_COUNT``          CNT   0         flits dropped without credit
0x0D       ``QUEUE_DROP_COUNT``       CNT   0         SREJ dropped on a full queue, all receivers,
                                                      and from release 1.4 on REJ resend parts
0x0E       ``RETX_COUNT``             CNT   0         flits resent by the timer
0x0F       ``CRC_ERROR_COUNT``        CNT   0         words with a bad CRC from enabled receivers;
                                                      every such word counts, up to eight in one cycle
0x10+r     ``FIRST_SEQ(r)``           RO    0         [9:0] first flit whose row includes r
0x18+r     ``DISCARD_COUNT(r)``       CNT   0         words discarded from receiver r
0x20       ``CRC_ERROR_RX``           RW1C  0x0000    [7:0] bit r set by a word with a bad CRC from
                                                      enabled receiver r
=========  =========================  ====  ========  ==============================================

The pointer registers and ``FIRST_SEQ(r)`` hold 10-bit sequence numbers at
both sizes. In the port domain ``WRITE_SEQ`` is never more than ``SLOTS``
(128, or 64 in release 1.5) ahead of ``BASE_SEQ``, and ``SEND_SEQ`` lies
between them. Each register is read by its own access, so values read in
different accesses need not meet these bounds.

A word with a bad CRC that is on ``ack_data[r]`` with ``ack_valid[r]`` in
cycle t is counted in ``CRC_ERROR_COUNT`` and ``CRC_ERROR_RX`` from cycle
t + 3 on, as in ``DISCARD_COUNT(r)``. Whether r is enabled is taken in
cycle t + 1, the cycle in which the word is checked. ``CRC_ERROR_COUNT``
adds every bad word of a cycle, up to eight, and stops at 0xFFFF.

A zero in ``RNR_TIMEOUT`` or ``RETX_TIMEOUT`` turns that recovery off. With
the RNR timeout off, a lost RR after an RNR stops new flits for good, and with
the retransmission timer off, a flit lost on its way to an enabled receiver
is held for good. Both must therefore be nonzero while traffic runs.

``ECC_INJECT`` flips chosen bits of the next flit written after it is armed,
as stored. Bit 0 arms it and clears itself when the flit is written. Bit 1
selects a double error: bit b and bit (b + 1) mod 64 of the word. Bits 5:2
give the macro (0 to 7 payload words, 8 their check bits, 9 the header word
with its check bits) and bits 11:6 the bit b. Bits of macro 9 from 57 up are
not stored, and flipping them has no effect. A double setting therefore
gives a double error in one word except in two cases: in macro 8 with b mod 8
equal to 7 the two bits lie in the check bytes of two payload words, which
are both corrected, and in macro 9 with b from 56 up at most one stored bit
is flipped.

7. Clocks
=========

7.1 Port clock and rate switch
------------------------------

``port_clk`` carries ``pll_a_clk`` while ``rate_sel`` is 0 and ``pll_b_clk``
while it is 1, in the functional modes. Both PLL clocks must run whenever
``mux_rst_n`` is 1. ``rate_sel`` is asynchronous. After it changes,
``port_clk`` stops low, then starts on the other clock. Every high and low
phase of ``port_clk`` is at least as long as the phase of the clock that it
carries. The stop lasts at most 16 cycles of ``pll_b_clk``. At power-up
``port_clk`` is not defined until ``mux_rst_n`` has been low for 4 cycles of
each PLL clock, and after ``mux_rst_n`` is released ``port_clk`` starts within
24 cycles of ``pll_b_clk``. A change of
``rate_sel`` during a switch is acted on once the switch has completed, so
the two branches are never on together. No port clock state is lost: the
port domain holds its state while ``port_clk`` is stopped, and the partners
stop with it.

7.2 Scan
--------

With ``scan_mode`` at 1, ``port_clk`` and the ring node's clock carry
``scan_clk``, and both PLL branches are off. ``scan_mode`` changes only while
all clocks are stopped. Nine chains run from ``scan_in[i]`` to ``scan_out[i]``:
chains 0 to 7 hold the port-domain registers and chain 8 the ring-domain
registers. The clock mux registers, the synchronizers of every clock domain
crossing and the reset synchronizers are not on a chain, and neither are the
macros. ``scan_en`` must be 0 outside scan shift.

8. Resets
=========

Each domain has its own reset. Each is asserted asynchronously and released
through a synchronizer in its domain. A port accepts nothing while the logic
behind it is in reset.

==============  ==============================  ===================================================================
Reset           Minimum length                  Effect of this reset alone
==============  ==============================  ===================================================================
``mux_rst_n``   16 cycles of ``pll_b_clk``      ``port_clk`` stops low as in a rate switch and restarts on the
                (20 ns), with both PLL clocks   branch that ``rate_sel`` selects. The port and ring domains keep
                running                         their state. It is required at power-up.
``port_rst_n``  16 cycles of ``port_clk`` at    The store is emptied, pointers and counters return to their reset
                800 MHz (20 ns)                 values, every pending resend is dropped and the port registers
                                                return to their reset values. ``fab_reset`` is 1, ``fab_credit``
                                                is 0, acks are ignored and ``eg_valid`` is 0. Traffic restarts
                                                with sequence number 0 and the initial credit.
``ring_rst_n``  4 cycles of ``ring_clk`` (40    The ring node forgets any access under way and passes every word
                ns)                             unchanged. Port registers, traffic and the receiver set are not
                                                changed.
==============  ==============================  ===================================================================

If ``port_rst_n`` is released while ``port_clk`` is stopped, the port
logic is cleared at the first two ``port_clk`` edges after the clock starts
again. Resets may be asserted together. At power-up all three are asserted
together for at least the longest of their minimum lengths.

9. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
slot, pointer or resource.

====================================================  ===========================================================
Requests                                              Outcome
====================================================  ===========================================================
an ack and a write on one slot                        cannot meet: a slot is written only while free, and an ack
                                                      naming a flit not yet sent is discarded
a selective and a cumulative ack in one cycle         from different receivers: both apply, to their own columns.
                                                      One receiver sends at most one word a cycle.
a selective ack of a flit that a cumulative ack       both apply; the second finds the bit already clear
already covered
a queued resend and the free of its slot              checked at issue: if the flit is no longer in the sent
                                                      window the entry is dropped. A resend issued in the cycle
                                                      in which its slot is freed is sent with the old content.
a disable and an ack from that receiver               the disable wins; the word is ignored
a timeout resend and a queued resend                  the timeout resend goes first
an SREJ that meets a full queue in the cycle in       the order is free: the SREJ may be queued or dropped
which an entry issues                                 and counted
a timer resend of a flit freed in the cycle before    the order is free: the flit may be sent again with
                                                      ``eg_resend`` set; its content is intact
resends and new flits                                 resends go first; a dropped entry may take a cycle
an SREJ during not-ready                              the resend is sent
a ring write of ``RX_ENABLE`` and a flit accepted     the flit takes the enable value of the cycle in which it
in the same cycle                                     is accepted, which defines ``FIRST_SEQ(r)``
an ``ECC_INJECT`` write and traffic                   the flips apply to the next flit written after the write
                                                      has taken effect
a rate switch and traffic                             ``port_clk`` stops; nothing is lost or repeated
a reversal of ``rate_sel`` during a switch            the switch completes, then the new value is acted on
a counter event and a write that clears the counter   the clear wins; the event is not counted
in the same cycle
bad CRCs and a write that clears ``CRC_ERROR_COUNT``  the clear wins: the counter reads 0 afterwards, and the
in the same cycle                                     words of that cycle are not counted (as every counter)
a bad CRC from r and a write to ``CRC_ERROR_RX``      the new error wins: bit r stays set, whether or not the
in the same cycle                                     write clears it; other bits written as 1 are cleared
``inject_done`` and an ``ECC_INJECT`` write in the    the write wins; the register holds the written value
same cycle
====================================================  ===========================================================

10. Latency
===========

10.1 Request to result
----------------------

The latencies below are counted in ``port_clk`` cycles from the cycle in
which the request is on the input ports to the cycle in which its result is
on the output ports, without contention.

===================================  =========  ==========
Path                                 Design     Bound
===================================  =========  ==========
ack to freed-slot credit             6          7
SREJ to resent flit on egress        9          11
``fab_valid`` to ``eg_valid``        9          --
===================================  =========  ==========

The latencies are the same at both sizes. From release 1.4 on, the resend
part of a REJ takes the SREJ path and its acknowledge part the ack path,
with the same latencies and bounds.

10.2 Round trip
---------------

A slot is held from the cycle in which its flit is on ``fab_flit`` to the
cycle in which its credit is on ``fab_credit``. The port carries one flit a
cycle only while that loop fits in ``SLOTS`` cycles. Inside the block it
takes 9 cycles from ``fab_valid`` to ``eg_valid`` and 6 from the last
acknowledge to the credit. The rest lies outside the block and is shared
by the receivers' acknowledge round trip, the adapter and link included,
and the fabric's credit turn-around. The figures at the two sizes are
given below in ``port_clk`` cycles.

==============================================  =========  ========
Figure                                          128 slots  64 slots
==============================================  =========  ========
loop covered at one flit a cycle                128        64
taken inside the block                          15         15
left outside the block, receivers and fabric    113        49
together
==============================================  =========  ========

At 1.0625 GHz the loop lasts 120 ns at 128 slots and 60 ns at 64 slots, of
which 106 ns and 46 ns lie outside the block. The cycle counts hold at
every port clock rate.

When the outside loop is k cycles longer than the cycles left to it, a
slot returns every ``SLOTS`` + k cycles, and the port carries ``SLOTS`` /
(``SLOTS`` + k) flits a cycle. The initial credit lets the first ``SLOTS``
flits through at full rate, so the rate must be measured over whole
periods of ``SLOTS`` + k cycles, starting no earlier than two periods after
the first flit. At 64 slots and k = 8, for example, the rate is 64/72 =
0.889 flits a cycle.
