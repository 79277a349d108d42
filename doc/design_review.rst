..  ==========================================================================
..  design_review.rst
..  Review findings on the plan and their coverage
..  ==========================================================================

===============================
Thornaby-RTB design review
===============================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show with a failing case. The plan was then fixed, and the Thornaby-RTB
specification carries every fix.

The tests and runs named below are the planned coverage of each finding.
Their results stand in the run records and the README, not here.

1. Review of the architecture
=============================

Fourteen findings were reported. Thirteen changed the plan and one was
answered without a change. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Receiver 1 acknowledges below 2 with slots 0 to 7 sent. A minimum
       offset registered against base 0 is read after the base has moved to
       2, and slots 2 and 3 are freed though receiver 1 has neither.
     - high
     - The minimum pointer no longer feeds the all-acked flags. It drives
       only the retransmission timer.
     - window run; window pipeline model
   * - R2
     - Flit 5 is addressed to receiver 0 alone. Receiver 1 gets it with a
       link error and sends SREJ 5, but bit (5, 1) was never set, so the
       resend is dropped and receiver 1 is stuck at 5.
     - high
     - The bitmap row is set from the enabled receivers, a resend keeps the
       original mask with ``eg_resend``, and every receiver acknowledges
       every number.
     - enable run
   * - R3
     - With 128 flits held and sent, a 7-bit send pointer equals the base,
       RR 128 is discarded and the search covers no slot: deadlock.
     - high
     - Pointers carry the 10-bit sequence number, offsets run to ``SLOTS``,
       and a search that finds every sent slot acknowledged moves the base to
       the send pointer.
     - window run at the chosen ``SLOTS``; window pipeline model
   * - R4
     - An RR acknowledging four flits frees four slots in one cycle. At one
       credit a cycle the fourth leaves in cycle 10, over the bound of 7.
     - medium
     - ``fab_credit[7:0]`` carries the number of slots freed each cycle.
     - window run, credit latency assertion
   * - R5
     - The kit's Verilog model of the macro has one address and ORs write
       data into the array, so a netlist does not elaborate and a reused
       slot reads corrupted data.
     - medium
     - The project keeps its own model with the Liberty's pins, plain
       overwrite and a clocked read.
     - workload run on RTL and netlist
   * - R6
     - On a rate switch ``port_clk`` stops for a few cycles, but the fabric,
       ack senders and adapter keep running and take flits and credits twice
       or lose them.
     - high
     - ``port_clk`` is forwarded on ``port_clk_west`` and ``port_clk_east``,
       generated clocks on their ports, and the partners stop with it.
     - rate run on RTL and netlist
   * - R7
     - SREJ 40 waits behind a burst of resends while slot 40 is freed and
       written with sequence 168, whose bit is set again. The old request
       sends the new flit.
     - high
     - Queue entries hold the sequence number and issue only while it lies
       in the sent window and the requester's bit is set.
     - resend run
   * - R8
     - A ring reset in traffic resets the receiver-enable register, which
       frees every held flit or enables a dead receiver.
     - high
     - Receiver-enable and ECC-inject registers live in the port domain,
       reset by ``port_rst_n`` alone, and are written through a handshake
       that a ring reset cannot start.
     - enable run
   * - R9
     - RNR 200 is followed by an RR lost to a CRC error, so new traffic stops
       for good. A ninth lost flit overflows a resend queue of 8.
     - medium
     - RNR also ends on disable and on the RNR timeout. A retransmission
       timer on the minimum pointer resends the oldest unacknowledged flit.
     - resend and rnr runs
   * - R10
     - A selective acknowledge that is the last one missing frees its slot
       in 8 cycles, because the flags load from the registered bitmap.
     - high
     - The flags load from the bitmap's next state, so ack to credit is 6
       cycles on every route.
     - selective run, latency assertion
   * - R11
     - The mux chain at about 93 ps with OCV plus about 300 ps of LVT tree
       gives 393 ps insertion against 350 ps.
     - medium
     - ``scan_clk`` becomes a third gated branch into one OR3, the mux and
       clock buffers are SLVT, and clock nets use M5 to M7.
     - the project's insertion and skew measurement from each PLL pin after
       clock tree synthesis, ``func_a`` and ``func_b``
   * - R12
     - A 110 x 154 um core is at 56% on synthesized area, but buffers,
       resizing and taps add 8 to 24% and give 59 to 66%.
     - medium
     - The outline is sized with 15% growth (116 x 162 um) and recomputed at
       the first synthesis and placement.
     - the project's utilization measurement on the placed design
   * - R13
     - The cells setting of 100,000 is twice the estimate, and no figure goal
       holds latency, skew or utilization.
     - medium
     - No change. The setting is a ceiling, because synthesis settings alone
       move the count by half, and the size is tracked against 50,000 placed
       instances. The command's latency, skew and utilization figures do not
       count the macro clock pins or the path through the mux, so the
       project's own scripts measure these targets and fail on a miss. The
       die area joins the limits at RTL freeze.
     - the project's own measurements (R11, R12) and the latency assertions
   * - R14
     - The drop check adds 2.0 mW to the macro Liberty's own power (about
       5.7 mW from its clock pins), so each macro counts about 7.7 mW, more
       than the grid plan assumed.
     - medium
     - The grid is sized for 7.7 mW per macro. The limit stays at the
       required 2.0 mW.
     - the drop figure of the first routed layout
   * - none
     - SREJ to resent flit was counted as 8 cycles, but the macro registers
       its read address, which adds one.
     - correction
     - The plan counts 9 cycles, within the bound of 11.
     - resend run, latency assertion

2. Second review of the plan
============================

A second review of the revised plan worked the mode changes, resets and
error cases again. It reported the six cases below, and each changed the
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rate_sel`` is set to 1 and cleared again before the switch ends.
       Each branch acted on its own view of ``rate_sel``, so the A branch
       opened again while the B branch, which had already seen A off, opened
       too, and both clocks reached the OR3.
     - high
     - One registered select, held by a sequencer on ``pll_b_clk``, which
       acts on a new ``rate_sel`` only after a switch has completed.
     - rate run
   * - S2
     - A receiver is enabled while flits are being accepted. Nothing said
       which flit was the first to wait for it, so it could not tell which
       flits it owed an acknowledge.
     - medium
     - ``FIRST_SEQ(r)`` is defined as the write pointer in the first cycle
       with the enable bit set, readable on the ring, and the receiver starts
       there.
     - enable run
   * - S3
     - After a port reset in traffic the store is empty, but the fabric still
       counts the credits it held before, so it overruns the store or waits
       for credits that never come.
     - high
     - The ``fab_reset`` output tells the fabric to clear its count, and the
       first cycle after it carries the initial credit of ``SLOTS``.
     - resets run
   * - S4
     - ``mux_rst_n`` asserted in a high phase of ``port_clk`` clears the gate
       enables at once and cuts the pulse short, although the port domain
       keeps its state through a mux reset.
     - high
     - ``mux_rst_n`` is a stop request through each branch's synchronizer,
       and the gate-enable flops have no asynchronous clear.
     - rate run
   * - S5
     - A double error in the stored sequence number of one flit sends it with
       a wrong number. No receiver acknowledges the real number, and the base
       stops there until the window is full.
     - medium
     - ``eg_seq`` is carried from E0 and never read from the store. A stored
       number that differs sets ``eg_poison``, and receivers acknowledge
       poisoned flits.
     - ecc run
   * - S6
     - The acknowledge of the last flit before a pause is lost. The timer
       resends that flit, but the receivers already hold it and drop the
       duplicate silently, so it is resent forever and never freed.
     - medium
     - Receivers answer every duplicate with their current cumulative N(R),
       in an RR, or in an RNR while not ready.
     - resend run

3. Findings of the layout closure
=================================

The closure of the first signed-off layout read its constraints, flow,
records and picture against the specification, and the hand-off views
against what the top needs. The findings below changed the flow, the
constraints or the bench. None changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan derived the die from the synthesized cell area in every
       run, so a change of synthesis settings or of the barred cells moved
       the die and the abstract.
     - medium
     - Die and core are fixed at the outline of the RTL freeze, and the
       layout-target check compares the placed die with it.
     - layout-target check, run 016
   * - C2
     - A hold margin of 10 ps was applied at the tree, at global route and
       on extraction, on top of the 8 ps hold uncertainty.
     - medium
     - Margins of 3, 2 and 2 ps from the measured correlation of hold slack
       between the tree estimate and extraction.
     - runs 014 and 015
   * - C3
     - Chains were ordered before the tree existed, and 2,723 links joined
       flops on different clock leaves, each a hold path over the skew
       between them.
     - medium
     - The chains are restitched after the tree so that flops of one leaf
       follow each other (350 leaf changes).
     - run 015, scan shift simulation
   * - C4
     - In ``scan_shift`` the ring node took ``scan_clk`` 118 ps ahead of the
       port registers, and 115 hold buffers made up that skew.
     - low
     - A delay chain on the ring clock select's ``scan_clk`` input brings
       the ring node to the port registers' mean arrival.
     - run 015
   * - C5
     - The fractional-drive cells, the kit's hold cells among them, were
       barred with no reason.
     - medium
     - They are free in synthesis and layout. The router reaches their pins
       with no violation.
     - run 016, sign-off DRC and routing
   * - C6
     - The own clock check read the routed layout on placement estimates,
       where skew showed 45.6 ps. On the extraction it was 27.7 ps, but the
       macros, clocked 5 to 20 ps after the mean register arrival, were
       still the latest pins.
     - low
     - The check reads the routed extraction. Each macro takes the tap net
       and buffer size whose arrival is nearest the register mean.
     - run 016, clock check
   * - C7
     - The repair at the tree stage removed the buffer of ``port_rst_n``.
     - medium
     - Port buffers are BUFx2, placed explicitly, and kept from placement on.
     - run 016, sign-off electrical
   * - C8
     - The pins of the ring node's chain were timed against the port clock,
       so the chain's first input met the port-to-ring crossing bound.
     - low
     - ``scan_in[8]`` and ``scan_out[8]`` are timed against the clock that
       shifts the ring node.
     - run 016, sign-off slack
   * - C9
     - The bench dated each credit one cycle early and printed an ack to
       credit latency of 5 where the interface specification gives 6.
     - low
     - The credit is sampled after the cycle count moves, and the bound of 7
       is asserted on the specification's count.
     - window and selective runs
   * - C10
     - The abstract closed M8 and M9 over the whole block, so the top could
       not take its grid across it.
     - medium
     - M1 to M7 are closed over the block, and M8 and M9 only at the block's
       own straps.
     - hand-off views

4. Review of the speed grade plan
=================================

The plan of the 1.25 GHz grade of release 1.2 was reviewed by reading, and
checked against the requirements, the rest of the plan, the limits of the
specification and the documents of the released design. Five faults were
shown with a failing case, and the plan was fixed. The Thornaby-RTB
specification, section 18, carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The released constraints of ``func_a``, the functional modes, the
       ports and ``scan_shift`` give 941 ps as a number, synthesis reads
       them, and the three modes stand in the include that every sign-off
       configuration shares. A grade configuration with that include is
       timed at 941 ps and fails its period goal. Setting the released files
       to 800 ps re-times release 1.0 to about -58 ps and release 1.1 to
       about -106 ps, and breaks the checksum of 1.0 and the frozen table
       of 1.1.
     - high
     - The grade has its own constraint set with the A period set once, its
       own design description and its own mode list. Each top configuration
       lists its modes, and the layout checksum of release 1.1 is kept
       beside that of release 1.0.
     - sign-off of ``rtb``, ``rtb-eco1`` and ``rtb-fast`` from one ``make
       signoff``, with the checksums of release 1.0 and 1.1 (run 022)
   * - G2
     - The outline is fixed and release 1.1 routes at 56.8%, so the band of
       3 points leaves about 370 um2. Sizing up to meet 800 ps, at about 23%
       more cell area, gives about 66%, and hold buffers alone once took
       this layout to 61.1%.
     - high
     - An area budget of about 370 um2, hold buffers included. Vt swaps come
       first because they add no area, sizing up is used only on failing
       cones, and a placement over 59% is stopped before routing.
     - layout-target check on the grade's placed and routed layouts (runs
       021 and 022)
   * - G3
     - The window base mask and the CRC error counter are loops on one
       register and need about 58 ps and 106 ps, where useful skew gains
       nothing. Elsewhere the 80 ps limit less the tree's 29 ps leaves about
       50 ps, and hold at FF has 6 to 8 ps.
     - medium
     - The loops close with cells, SLVT and sizing on their cones. Useful
       skew stays off them, within 50 ps, and is used only where hold at FF
       is met in all three modes.
     - path-class tables of the grade's run record and the own insertion
       and skew check (runs 021 and 022)
   * - G4
     - The patched design description gives the bench 0.941 ns, so the
       workload, the rate switch (ratio 1.33 instead of 1.56), gate
       simulation and power activity are not the grade's. The macro's
       Liberty power also rises, to about 6.7 mW, with 2.0 mW counted on
       top.
     - medium
     - The grade's design description sets ``pll_a_clk`` to 0.800 ns, so
       the unchanged bench runs at the grade's period. Power and drop come
       from that run and are stated as estimates. A bench run that fails at
       the new ratio stays in as a listed miss.
     - the grade's sign-off bench, gatesim, power and ir (runs 020 and 022)
   * - G5
     - Signing off at the shortest period met moves the constraints and the
       goal, which relaxes the target, and a slower part fails on a link
       trained at 1.25 GHz.
     - high
     - A miss after three well-founded attempts stays on the pending list
       with its best figure and cause, the verdict is SIGNOFF OPEN, and the
       README says so. The remedy is an RTL change, reviewed as an
       architecture change. The goal is on ``period_ns`` of ``pll_a_clk``,
       the first clock of the grade's constraints.
     - the grade's sign-off goals (run 022)

5. Review of the spare-cell reserve plan
========================================

The plan of the spare-cell reserve of release 1.3 was reviewed by reading,
and its figures were recomputed. Its first allocation came to 36 clusters
of 13 cells (468 cells, about 50 um2, 0.9% of the cells), not 40 clusters
of 12. Five faults were shown with a failing case, and the plan was fixed.
The Thornaby-RTB specification, section 19, carries every fix. The rows
S1 to S5 below belong to this section, and the cases S1 to S6 of section 2
are a separate list.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every input of a cluster but the clock is tied low, which ties the
       spare flops' scan enable and scan input. The flops then cannot be on
       a chain, and if they are stitched they break the rules on tied
       inputs and open outputs.
     - medium
     - Only gate inputs and flop D pins are tied. Scan enable joins
       ``scan_en``, and scan input and output are stitched into the chain.
       The reserve check tests these connections.
     - the reserve check on the final layout and its bad cases (``make
       spares-bad``, in ``make own-checks-bad``), scan shift through every
       chain of release 1.3 (``make spare-own-checks``, run 024)
   * - S2
     - Four clusters in the ingress band of 25 x 156 um stand about 39 um
       apart, so a flop midway between two has no two clusters within
       15 um. The channels between the macro columns are barred, which
       leaves the read registers there with none.
     - medium
     - A grid over the whole placeable core, channels included outside the
       pin-access keep-outs, of about one cluster per 450 um2 and with two
       clusters within about 21 um of every logic cell. Extra clusters
       stand in the ack decoders, the bitmap and the window.
     - worst and 95th-percentile distance of the reserve check on the
       final layout (runs 023 and 024)
   * - S3
     - The spare flops of the ring node's cluster are on ``port_clk``. A
       fix there would move them to a ``ring_clk`` net that the tree does
       not balance, and in shift their chain crosses into the ring tree,
       where no hold buffer can be added under fixed base layers.
     - medium
     - The ring node's spare flops are on ``ring_clk`` and in the ring
       chain. The clock mux and the synchronizers are outside the reserve.
     - clock and chain of each spare flop in the reserve check, and scan
       shift
   * - S4
     - A metal-only change can neither swap a threshold voltage, resize a
       cell nor add a buffer, and the period cannot move. A fix in a unit
       that closed at 800 ps with little margin needs faster spare gates
       and a hold buffer of its own.
     - high
     - Clusters in the ack decoders, bitmap, window and port registers
       hold half of their gates in SLVT and one more buffer. Release 1.3
       records the setup slack of the worst path of each class and of the
       two loops on one register. A change that would leave a negative
       slack is not made metal-only.
     - SLVT share check with the reserve counted, and the slack table by
       path class in the run record (runs 023 and 024)
   * - S5
     - The plan left the spare registers as a ``tool:`` item. The sign-off
       command compares added cells in functional mode once they are
       declared with ``[[inserted]]``, and takes allowed structures from
       ``[[allow]]``.
     - low
     - The reserve is declared with those tables, with reasons. A
       ``tool:`` item is left only if they fail, with the list of unproved
       points as its record.
     - sign-off equiv, rtl and structure of ``rtb-spare`` (run 024)

6. Review of the metal-only change
==================================

The plan of release 1.4, which accepts the REJ word by a metal-only change
on the layout of release 1.3, was reviewed by reading. It was checked
against the requirements, the rest of the plan, the limits and the
documents, RTL, models and records of the released design. The review
found that adding code 10 to the cumulative type and taking SREJ as code 1x
gives both parts of a REJ with the window checks, clear mask and queue push
unchanged, that latency stays at 6 and 9 cycles, that scan shift and the
rate switch are unaffected, and that two spare gates per decoder suffice.
Two faults were shown with a failing case, and the plan was fixed. The
Thornaby-RTB specification, section 20, carries every fix, and the
interface specification, section 4.6, carries the receiver duty. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Unchanged wiring was promised without a method or a check. An
       incremental route on the database of release 1.3 rips up and moves
       neighbours and clock trunks (ECO 1 connected 1,742 nets and
       rerouted 2,538), and marking the existing wires as fixed does not
       stop it. Hold in ``scan_shift`` at FF is +3.5 ps, and a metal-only
       change can add no hold buffer. The frozen items ``base_layers`` and
       ``clock_tree`` compare cells and sinks, not wires, so no check would
       see the change.
     - high
     - The changed nets are routed alone in a scratch session opened from
       the DEF of release 1.3, with every unchanged net made special with
       its shapes, and their wiring is spliced into the patched DEF. A goal
       bounds ``nets_rerouted`` at the number of nets that the patch
       connects.
     - ``nets_rerouted`` of the frozen check in ``rtb-eco2``, and hold of
       every mode at FF against release 1.3 (run record of release 1.4)
   * - E2
     - The rule did not give the whole HDLC meaning of REJ, and the plan
       said that later flits come back by SREJ, which a go-back-N receiver
       never sends. Such a receiver recovers by the timer only, one flit per
       ``RETX_TIMEOUT`` once the window is full. For a gap at full rate
       this takes about 120 x 1,024 cycles (about 98 us at 1.25 GHz),
       against about 121 x 1,024 cycles in release 1.3.
     - medium
     - The motivation is stated for selective-repeat receivers. A receiver
       that sends REJ must keep later flits and ask for each other missing
       flit by SREJ, and go-back-N receivers are listed as unsupported.
     - the go-back-N run of the REJ testbench, with its recovery time
       (run record of release 1.4)

7. Review of the 64-slot derivative
===================================

The plan of release 1.5, which builds the function of release 1.4 at 64
slots as ``rtb64``, with ten ``fakeregfile_64x64`` macros on an outline of
its own, was reviewed by reading. It was checked against the requirements,
the rest of the plan, the limits and the records of the released design.
The review found that the 862 pins of an east edge of about 146 um need far
fewer than the tracks of M4, and that the wiring across the macro columns,
the insertion delay, the latency bounds, sequence wrap, a full window and
the resend checks hold at 64 slots. The CI time and the run time of ``make
signoff`` could not be checked, because the plan gives no run-time figures.
Three faults were shown with a failing case, and the plan was fixed. The
Thornaby-RTB specification, section 21, carries the fixes. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan sizes the core as the synthesized cells with 15% growth,
       plus the macros, over 0.56, and elsewhere puts the growth at about
       2.5%. Neither figure matches this flow. Release 1.0 had 5,348.3 um2
       of cells in its synthesized netlist and 6,834.6 um2 in its routed
       layout, taps, scan flops, tree and repair buffers included, which is
       a growth of 27.8%. Sized with 15%, the derivative's core would hold
       its routed cells at about 61%, and sized with 2.5% at about 66%,
       both outside the band of 3 points.
     - medium
     - The core is sized from the first synthesis with the growth that
       release 1.0 measured, plus the macros and release 1.3's reserve
       scaled by core area, over 0.56. It is frozen only when the first
       placement measures 56% within the band, and is otherwise recomputed
       once from the measured figure.
     - the first placement, at 53.84% of the core and within the band, so
       the outline was kept (die 105.138 x 145.800 um, 15,329 um2, run
       027), and its layout-target check; ``scripts/rtb64_outline.py`` and
       ``make rtb64-outline``, which refuse settings that differ from the
       rule
   * - D2
     - Taking the outline, the macro columns and the pin pitch from the
       design's figures in the shared floorplan scripts would change the
       floorplans of releases 1.0 and 1.1. Their checksums would then fail,
       and the frozen starts of releases 1.2 to 1.4 would move.
     - medium
     - The derivative's figures stand in a settings file of its own,
       ``flow/rtb64_settings.tcl``. The shared scripts read them from the
       settings, and the settings of the released layouts give
       byte-identical results.
     - the five checksum comparisons of ``make signoff``. In development,
       release 1.0 rebuilt from scratch gave its released final DEF
       (04866da4), and release 1.3 rebuilt gave 3013fd0d.
   * - D3
     - The 49 cycles left outside the block at 64 slots hold the fabric's
       credit turn-around as well as the receivers' round trip. A receiver
       round trip of 49 cycles with a registered fabric credit gives a loop
       of 65 cycles and 64/65 = 0.985 flits a cycle, which fails the
       throughput goal on a correct block. A run over the limit that is
       measured from the start-up burst reads 1.0.
     - low
     - In the throughput run the receivers and the fabric together stay
       within 49 cycles. A run over the limit at 49 + k cycles expects
       64/(64 + k), measured over a fixed window that starts two full
       periods of 64 + k cycles after the first flit.
     - the workload run of the main testbench at 64 slots, at 1.000 flit a
       cycle, which fails if its outside loop exceeds ``SLOTS`` - 15; its
       workload_over run, with k = ``SLOTS``/8 = 8 and an outside loop of 57
       cycles, at 0.8889 = 64/72 within 0.003 over 16 periods of 72 cycles
       from 2 x 72 cycles after the first flit. Both pass at seeds 1 to 4
       (run 027).
