# Thornaby-RTB

Thornaby-RTB is the reliable-multicast retention buffer of one broadcast port
on an AI accelerator's I/O base die. It takes 544-bit flits from the on-die
fabric on a credit-based stream, keeps each one in a 128-slot store of ten
128x64 SRAM macros with SEC-DED protection, and sends it toward the
die-to-die adapter with an 8-bit destination mask and a 10-bit sequence
number, one flit per cycle. Every flit is held until each enabled receiver
has acknowledged it on its own HDLC-style ack channel (cumulative and
selective acknowledge, selective reject, receiver-not-ready). The block is
built in ASAP7 at a 1.0625 GHz port clock, with an 800 MHz reduced rate
switched by a glitch-free clock mux, in three modes (func_a, func_b,
scan_shift) on one layout with one clock tree.

The block also counts the ack words with a bad CRC from each receiver
(release 1.1).

<img src="doc/layout_eco1.png" alt="Final layout of release 1.1, cells coloured by unit, ECO 1 gates marked" width="480">

The picture shows the final layout of release 1.1 (run 019): the ten macros
in three columns facing east, the standard cells coloured by unit (ingress
to the west, the store's read registers and egress to the east, the ack
decoders, bitmap and window to the south), the gates of ECO 1 in red, and
the pins by edge (fabric on the west edge, ack and egress on the east,
clocks, resets and ring at the south, scan at the north). Logic cells that
synthesis left without a unit name take the unit of most of their
neighbours, so the colouring at the borders between units is approximate.
The picture of release 1.0 is `doc/layout.png`, and a routed view of it is
in `runs/layout_routed.png`.

## Status

This is release 1.1: release 1.0 with ECO 1, which adds the CRC error
registers `CRC_ERROR_COUNT` (0x0F) and `CRC_ERROR_RX` (0x20) of the
interface specification, section 6.3. The ECO was made on the routed 1.0
database. The released RTL, bench, flow and database are unchanged; the RTL,
model, vector and bench changes are kept in `eco/eco1.patch`, which make
applies to a copy in `build/eco1/src`.

`make signoff` on a clean checkout of commit 19f94e1 rebuilt release 1.0
and the ECO from synthesis to GDS and the hand-off views, passed both sets
of own checks and gave `SIGNOFF PASS rtb: 29 passed` and
`SIGNOFF PASS rtb-eco1: 30 passed`, with every goal met: throughput and die
area for both, and the five ECO figures for 1.1 (run 019, record and
excerpt in `runs/`). The rebuilt 1.0 layout has the checksum kept in
`eco/release_1.0.sha256`, which the rebuild at the start of this work gave
while reproducing run 017's generated documents byte for byte. Later
commits add records, documents, generated documents and tool logs only.

The table gives what ECO 1 changed, from the sign-off of both
configurations in run 019.

| Figure | Release 1.0 (runs 017 and 019) | Release 1.1 (run 019) |
|---|---|---|
| Cells added, removed, moved, resized | | 657, 335, 0, 0 (bounds 1,184, 335, 0, 0) |
| Nets rerouted | | 2,538 (bound 6,968) |
| Registers | 8,709 | 8,741 |
| Synthesized cells | 41,395 | 42,075 |
| Cell area | 6,703.8 um2 | 6,743.9 um2 |
| Routed utilization | 56.6% | 56.8% |
| Setup slack, func_a, SS | +83.0 ps | +34.5 ps (the new counter) |
| Setup slack, func_b, SS | +310.9 ps | +333.5 ps |
| Hold slack, worst (FF, scan_shift) | +6.1 ps | +5.9 ps |
| Hold slack, func_a, FF | +8.3 ps | +8.3 ps |
| Power, workload, TT | 106.38 mW | 106.04 mW |
| Static IR drop | 1.29% | 1.29% |

Closed: the ECO's RTL change, reference model and bench (twelve runs on the
patched RTL, 29 of 30 and 20 of 20 mutants caught, 99.35% lines and 99.17%
branches covered, gate simulation on the synthesized and final netlists),
the patch on the released layout with every released cell locked, the ECO's
frozen figures within the bounds of the specification (section 17.3), both
sign-off configurations, the own checks on both layouts, and the hand-off
views of release 1.1 with their tables. Every own check has been seen to
refuse a bad input (`make own-checks-bad`).

Open: `signoff/pending` has no row. Figures that touch the SRAM macros rest
on its typical-only timing view and on its Liberty power plus the specified
2.0 mW, so they are estimates. Known weaknesses: the Hsiao code tables are
written twice (ingress and egress); most hold buffers sit on input-capture
paths, which the minimum input delay of 0 asks for; the egress outputs keep
the smallest hold margin of the hand-off tables (integration notes, section
8.3); the bench's same-cycle checks of the new registers rest on the fixed
clock ratio of the bench (specification, section 17.5), and only the
default draw of mutants was run on the new logic. One mutant of the ECO
configuration's draw survives and has no better test yet: a bit of the
acknowledge bitmap (`rtb_ack_bitmap.sv`, line 47, `row[971]`) stuck at 0; the bar of 26 of 30 passes with 29. The bench's
`+seed` plusarg seeds only its main process, so runs with other seeds
repeat the same ring traffic.

### What the sign-off command sampled or estimated

The sign-off command says in its notes what it left out or estimated. For
both releases:

| Check | Release 1.0 and release 1.1 |
|---|---|
| drc | ran on 39 of the die's 192 windows of 10 um (seed drawn, weighted to wired windows); the markers of the 14 rules that stock blocks break too (27,853 and 29,006) are not judged; the SRAM macros are black boxes taken as their LEF pins. With twelve further seeds, 151 windows of the release 1.1 layout were checked in all, with no marker (run 019) |
| lvs | the kit has no LVS deck: metal and vias were traced to the cells' pins, and no device was extracted; the macros are black boxes |
| rtl | compared with `scan_en` at 0, scan outputs not compared; not a full proof: 290 of 28,231 (1.0) and 296 of 28,327 (1.1) compare points, the Hsiao check and correction registers of egress stage 2 and 3 and the ingress write data, rest on 20,000 random cycles. The project's equivalence check proves each whole final netlist equal to its RTL, these registers included (run 019, section 8) |
| equiv | compared with `scan_en` at 0, scan outputs not compared |
| slack | paths that touch the SRAM macro are estimates: its timing views are typical only |
| power, ir | activity from a run without cell delays, so glitch power is left out; the macro's power is its Liberty figure plus the specified 2.0 mW, so power and IR drop are estimates; IR drop is static, with ideal supplies on the 11 M9 pin shapes of each rail |
| corners | one set of RC rules serves the slow and the fast corner |
| crossings | structure only (Gray coding, pulse widths and data stability are left to the bench); `ring_node_id` is static on its stated reason, not verified; scan inputs and `scan_mode` are taken as 0 |
| constrained | the resets, `rate_sel` and `ring_node_id` are timed by `set_max_delay` alone |
| exceptions | paths through three disabled arcs of the constraints are not timed |
| electrical | neither Liberty nor the constraints limit fanout |
| routing | nets with a non-default rule were held to the LEF's spacing, not to the rule's |
| coverage | 37 points in constant functions, or in code that constants switch off, are not counted |
| size | 41,305 (1.0) and 41,977 (1.1) of the 100,000 cells planned |

## Targets and results

The figures below come from `make signoff` on commit 19f94e1 (run 019),
release 1.1, unless the row names another source; release 1.0's figures,
equal in runs 017 and 019, stand beside them where ECO 1 moved them. Times are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated.

| Target | Required | Release 1.1 (run 019) | Source |
|---|---|---|---|
| Port clock, func_a | 1.0625 GHz (941 ps) | setup slack +34.5 ps, TNS 0 (release 1.0: +83.0 ps) | sign-off slack |
| Reduced rate, func_b | 800 MHz (1.25 ns) | setup slack +333.5 ps (release 1.0: +310.9 ps) | sign-off slack |
| Hold, every mode, FF and SS | 0 ps or more, 8 ps uncertainty | +5.9 ps (FF, scan_shift), +8.3 ps (FF, func_a), +20.4 ps (SS) | sign-off slack |
| Throughput | 1 flit per cycle | 1.000 | bench workload |
| Ack to freed-slot credit | 7 cycles or fewer | 6, counted as the interface specification, section 10, defines it | bench assertion, window and selective runs |
| SREJ to resent flit | 11 cycles or fewer | 9 | bench assertion, resend and window runs |
| Insertion delay from each PLL pin | 350 ps or less | 244.1 ps (func_b), 242.9 ps (func_a); release 1.0: 242.0 and 241.0 ps | `scripts/measure_clocks.tcl` on the routed extraction |
| Clock skew | 80 ps or less | 29.3 ps (release 1.0: 27.3 ps) | `scripts/measure_clocks.tcl` on the routed extraction |
| SLVT share | 35% or less | 1.03% (release 1.0: 0.98%) | `scripts/check_slvt.py` |
| Utilization | 56% | 56.8% routed (release 1.0: 54.6% placed, 56.6% routed) | sign-off placement |
| Die area | 17,620 um2 or less | 17,618 um2 (112.698 x 156.330 um), unchanged | sign-off goals |
| Aspect ratio | 1.4 or less, east and west long | 1.395 (110.538 x 154.170 um core), unchanged | `tests/check_layout_targets.py` |
| Static IR drop | 3% per rail | 1.29% (9.1 mV), estimate | sign-off ir |
| Signal layers | M1 to M7, M8 and M9 power | met | sign-off routing, layout-target check |
| Clock gating at the mux gates | clean in func_a and func_b | enable setup and hold met at every corner | `scripts/check_gating.tcl` |
| Rate switch A to B to A | no loss, duplicate or runt pulse | passes on RTL, synthesized and final netlists | bench rate run, sign-off gatesim |
| No unknown control output after reset | none | none on the patched RTL and its synthesized netlist | `make eco-own-checks` (xcheck) |
| Scan shift through nine chains | every chain | 1,081, 1,075, 1,075, 1,075, 1,074, 1,092, 1,084, 1,075 and 77 flops, all pass | `make scan-shift` on the ECO layout |
| CRC error registers | interface specification, sections 6.3 and 9 | bench checks pass on RTL, synthesized and final netlists | patched bench, sign-off bench and gatesim |
| ECO figures | specification, section 17.3 | 657 cells added, 335 removed, 0 moved, 0 resized, 2,538 nets rerouted | sign-off frozen and goals |
| Equivalence | final netlist equal to the RTL | proven for both releases | sign-off equiv and rtl, `make equiv-place` |
| Size | about 50,000 instances | 42,075 synthesized, 50,435 routed cells plus 4,488 taps, 10 macros | sign-off size and placement |
| DRC and LVS | no error beyond a stock block's | pass; DRC on 39 windows in sign-off and 151 of 192 with further seeds | sign-off drc, lvs, `make drc-seeds` |

## Building and testing

The test command, which CI runs, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
flow through placement, equivalence of the placed netlist against the RTL,
the sign-off command's early check on the placed design, the check of
the placed design against the floorplan and scan targets, the patched
model's vector files, and the ECO configuration's lock, design, bench,
coverage and mutant checks on the patched copy. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs under the sign-off command |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make placed_timing` | placed timing in every mode |
| `make picture` | `doc/layout.png` by unit and `runs/layout_routed.png` from the final layout |
| `make model` | the Murphi models of the ack protocol and the window pipeline (outside CI) |
| `make equiv-synth`, `make equiv-place` | equivalence of the netlists against the RTL |
| `make xcheck-rtl`, `make xcheck-synth` | four-state check that no control output is unknown after reset |
| `make scan-shift` | a pattern through each of the nine scan chains |
| `make handoff` | release 1.1: GDS, abstract, netlist, SPEF, Liberty and SDC views, final timing reports, the ECO picture and the hand-off tables, from the ECO layout |
| `make handoff-1.0` | the same views of release 1.0 alone, with its pictures, in `build/rtb` |
| `make eco-src`, `make eco-synth`, `make eco-final` | the patched copy of the released sources, its synthesis, and the ECO stages on the release 1.0 layout |
| `make eco-bench`, `make eco-mutants`, `make eco-vectors` | the ECO configuration's bench, coverage and mutants on the patched copy, and its vector files against the patched model |
| `make eco-frozen`, `make eco-frozen-check` | the frozen table of the ECO sign-off from the patch, and its check |
| `make own-checks`, `make eco-own-checks` | the project's own checks on the final layout of release 1.0 and of the ECO |
| `make own-checks-bad` | each own check on an input that it must refuse |
| `make release-1.0-check` | the rebuilt release 1.0 layout against its checksum |
| `make drc-seeds` | the DRC check on further seeds of sampled windows, and the windows checked in all (outside CI) |
| `make signoff` | both releases from a clean checkout to GDS, both sets of own checks, then both sign-off configurations (outside CI) |

Release 1.0 alone is built by `make own-checks` (its layout, views and own
checks in `build/rtb`) and signed off by `signoff run signoff/rtb.toml`; its
sources, flow and constraints are those of the release.

`build/` holds every result and is not committed. It may be a link to a
folder elsewhere.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the design off. Synthesis, place and route, the
four-state simulator and the equivalence checker are the team's tools; their
versions and the step that each runs are in `tools/README.rst`, and every
file that names them is under `tools/`. The open tools used are Verilator,
OpenROAD (routed picture), KLayout (GDS and unit picture), Yosys, ABC
(`yosys-abc`, the equivalence proofs of the ECO patch), Python 3 with
docutils, and rumur for `make model`. The only process kit used is ASAP7.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: units, pipeline, latency, clocks, resets, floorplan, timing and power plans, and ECO 1 (section 17) |
| `doc/interface.rst` | ports, registers and behaviour at the boundary, with the outcome wherever requests meet |
| `doc/integration.rst` | forwarded clocks, credit start-up, reset sequence, ring access, test entry, hand-off views |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `model/murphi/README.rst` | the protocol models, their sizes and results |
| `eco/README.rst` | the ECO patch and the release 1.0 checksum |
| `runs/` | the run table and a record of each run that decided something |
