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
(release 1.1). Release 1.2 is a faster grade of release 1.1 for base dies
whose links train at 1.25 GHz: the same function and abstract, with
`pll_a_clk` and `port_clk` at 800 ps in `func_a`, laid out anew.

<img src="doc/layout_fast.png" alt="Final layout of release 1.2, cells coloured by unit" width="480">

The picture shows the final layout of release 1.2 (run 021, equal to that
of run 022): the ten macros in three columns facing east, the standard
cells coloured by unit (ingress to the west, the store's read registers and
egress to the east, the ack decoders, bitmap and window to the south, the
port registers at the south-west), and the pins by edge (fabric on the west
edge, ack and egress on the east, clocks, resets and ring at the south, scan
at the north). Logic cells that synthesis left without a unit name take the
unit of most of their neighbours, so the colouring at the borders between
units is approximate. The picture of release 1.1, with the gates of ECO 1
marked, is `doc/layout_eco1.png`; that of release 1.0 is `doc/layout.png`,
and a routed view of it is in `runs/layout_routed.png`.

## Status

Three releases are built from this tree:

| Release | What it is | Layout | Sign-off configuration |
|---|---|---|---|
| 1.0 | the block at 1.0625 GHz | `build/rtb`, checksum in `eco/release_1.0.sha256` | `signoff/rtb.toml` (`rtb`) |
| 1.1 | release 1.0 with ECO 1, the CRC error registers `CRC_ERROR_COUNT` (0x0F) and `CRC_ERROR_RX` (0x20) of the interface specification, section 6.3 | `build/eco1`, an ECO on the 1.0 database, checksum in `eco/release_1.1.sha256` | `signoff/rtb_eco1.toml` (`rtb-eco1`) |
| 1.2 | the 1.25 GHz grade of release 1.1 (specification, section 18) | `build/fast`, a new layout from synthesis on, with the outline and pins of 1.1 | `signoff/rtb_fast.toml` (`rtb-fast`) |

The released RTL and bench are unchanged, and the flow still rebuilds the
1.0 and 1.1 layouts to their checksums. The RTL, model, vector and bench
changes of ECO 1 are kept in
`eco/eco1.patch`, which make applies to a copy in `build/eco1/src`. Release
1.2 builds that same patched copy, with its own constraint set
(`constraints/fast/`, the A period set once), its own settings variant
(`flow/fast_settings.tcl`) and its own design description, generated with
`pll_a_clk` at 0.800 ns by `scripts/fast_design.py`.

`make signoff` on a clean checkout of commit 44605d3 rebuilt the three
releases from synthesis to GDS and the hand-off views, found releases 1.0
and 1.1 equal to their checksums, passed the three sets of own checks, and
gave `SIGNOFF PASS rtb: 29 passed`, `SIGNOFF PASS rtb-eco1: 30 passed` and
`SIGNOFF PASS rtb-fast: 30 passed`, with every goal met (run 022, 82 min
56 s, record and excerpt in `runs/`). The grade's layout and every
generated document equal those of run 021 byte for byte. Later commits add
records, documents and tool logs only.

Release 1.2 is signed off at 1.25 GHz. Its first layout attempt met the
period (run 021): synthesis at 800 ps and a new layout with the released
settings closed every path class of the baseline (release 1.1 timed at
800 ps: −131.6 ps, 2,269 failing endpoints, run 020), so the later measures
of the plan (a placed cluster of the window and bitmap, a region for the
counter, SLVT beyond repair's choice, useful skew) were not applied, and no
second attempt was made. The table gives the targets of release 1.2 beside
those of release 1.1, from the sign-off reports and own checks of run 022
and run 019. Times are at SS (0.63 V, 100 C) with 5% OCV unless stated.

| Target | Required | Release 1.1 (run 019) | Release 1.2 (run 022) | Source |
|---|---|---|---|---|
| Period, func_a | 941 ps (1.1), 800 ps (1.2) | 941 ps | 800 ps, goal `period_ns` at most 0.800 met | sign-off goals |
| Setup slack, func_a | 0 ps or more | +34.5 ps SS, +279.1 TT, +318.9 FF | +33.6 ps SS, +204.0 TT, +250.4 FF | sign-off slack |
| Setup slack, func_b (1.25 ns) | 0 ps or more | +333.5 ps SS, +423.6 TT, +463.4 FF | +335.2 ps SS, +419.0 TT, +465.4 FF | sign-off slack |
| Setup slack, scan_shift | 0 ps or more | +770.2 ps SS | +639.8 ps SS | sign-off slack |
| Hold slack, func_a and func_b | 0 ps or more, 8 ps uncertainty | +8.3 ps FF, +17.2 TT, +28.6 SS | +7.5 ps FF, +16.5 TT, +27.1 SS | sign-off slack |
| Hold slack, scan_shift | 0 ps or more, 8 ps uncertainty | +5.9 ps FF, +11.4 TT, +20.4 SS | +5.9 ps FF, +16.3 TT, +27.1 SS | sign-off slack |
| Throughput | 1 flit per cycle | 1.000 | 1.000 at 800 ps | bench workload |
| Insertion delay from each PLL pin | 350 ps or less | 242.9 ps (func_a), 244.1 ps (func_b) | 241.4 ps (func_a), 243.1 ps (func_b) | `scripts/measure_clocks.tcl`, SS, routed extraction |
| Clock skew | 80 ps or less | 29.3 ps | 35.4 ps | `scripts/measure_clocks.tcl` |
| Clock slew at TT | 60 ps or less | 48.7 ps | 45.8 ps | sign-off clocks |
| SLVT share | 35% or less | 1.03% | 1.93% | `scripts/check_slvt.py` |
| Utilization, routed | 56% (band of 3 points; 59% stop for 1.2) | 56.8% | 56.6% | sign-off placement |
| Cell area | 1.2: about 370 um2 over 1.1 at most | 6,743.9 um2 | 6,708.6 um2 | sign-off placement |
| Power, workload, TT | | 106.04 mW | 120.3 mW | sign-off power, estimate |
| Static IR drop | 3% per rail | 1.29% | 1.47% (VSS), 1.46% (VDD); about 1.5% with the macro's added power scaled to 1.25 GHz | sign-off ir, estimate |
| Abstract | equal to release 1.1 for 1.2 | | ports, pin order, pins and outline unchanged; 1,515 signal and 2 supply pins of the LEF equal | sign-off frozen, `scripts/compare_lef_pins.py` |
| Clock gating at the mux gates | clean in func_a and func_b | met at every corner | met at every corner at 800 ps (gate A enable setup 638.4 ps, hold 43.4 ps at worst) | `scripts/check_gating.tcl` |
| Scan shift through nine chains | every chain | 1,081 to 1,092 flops, and 77 | 1,078 or 1,079 flops, and 77, all pass | `make scan-shift` |
| No unknown control output after reset | none | none | none | xcheck on RTL and synthesized netlist |
| Equivalence | final netlist equal to the RTL | proven | proven | sign-off equiv and rtl, `make equiv-place` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 20 of 20; 30 of 30, 20 of 20 with the directed bench (run 022) | 30 of 30, 20 of 20 with the directed bench; 19 of 20 in control by the main bench alone | sign-off mutants |
| DRC and LVS | no error beyond a stock block's | pass; 151 of 192 windows with further seeds | pass; 154 of 192 windows with further seeds | sign-off drc, lvs, `make drc-seeds` |
| Size | about 50,000 instances | 42,075 synthesized, 50,435 routed | 43,069 synthesized, 50,722 routed | sign-off size and placement |

ECO 1 changed release 1.0 as the table below gives, from the sign-off of
both configurations in run 019.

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
| Power, workload, TT | 106.38 mW | 106.04 mW |
| Static IR drop | 1.29% | 1.29% |

Closed: releases 1.0 and 1.1 as before (runs 017 and 019); the grade's
constraint set, design description, settings, mode lists and sign-off
configuration; the baseline and its path classes; the grade's layout, its
own checks, its hand-off views with the LEF pins compared, and its sign-off
with every goal. Every own check has been seen to refuse a bad input (`make
own-checks-bad`, ten cases).

Open: `signoff/pending` has no row. Figures that touch the SRAM macros rest
on its typical-only timing view and on its Liberty power plus the specified
2.0 mW, so they are estimates; at 1.25 GHz the added 2.0 mW would scale to
about 2.35 mW per macro, which the drop check does not count (3.5 mW for the
ten, about 3% of the workload power). The main bench alone leaves one mutant in each of two draws, seen only when its timing happens to expose it: bitmap bit (121, 3) stuck at 0 in the ECO draw and bit 2 of `UNCORRECTABLE_COUNT` inverted in the grade's control draw. The directed bench `tests/rtb_counters_tb.sv`, an extra bench of both configurations, catches both at 0.941 and 0.800 ns, and the sign-off command counts an extra bench everywhere but in a `--release` run. It runs the directed bench on the RTL alone; its runs passed on the grade's netlists in a run by hand (run 022), which `make signoff` does not repeat. Known weaknesses: the Hsiao code tables are
written twice (ingress and egress); most hold buffers sit on input-capture
paths, which the minimum input delay of 0 asks for; the egress outputs keep
the smallest hold margin of the hand-off tables (integration notes, section
8.3); the bench's same-cycle checks of the CRC registers rest on its fixed
clock ratio (specification, section 17.5), which differs at 800 ps and still
passes; only the default draw of mutants was run on the new logic; the
bench's `+seed` plusarg seeds only its main process, so runs with other
seeds repeat the same ring traffic. The grade's repair keeps the released
behaviour of sizing cells across the design for slack and area, not only on
failing cones as the plan asks; the area stayed below release 1.1's. The
helper brief for the grade's specification section and review rows did not
carry the requirements' Style and Tools paragraphs in its text; that text
was read in full against them afterwards. The bench helper of ECO 1 had
those paragraphs only in a file of its working copy, and its bench code was
not reviewed line by line against them.

### What the sign-off command sampled or estimated

The sign-off command says in its notes what it left out or estimated. For
the three releases:

| Check | Releases 1.0, 1.1 and 1.2 |
|---|---|
| drc | ran on 39 of the die's 192 windows of 10 um (seed drawn, weighted to wired windows); the markers of the 14 rules that stock blocks break too (27,853, 29,006 and 28,671) are not judged; the SRAM macros are black boxes taken as their LEF pins. With further seeds, 151 windows of the release 1.1 layout (run 019) and 154 of the release 1.2 layout (runs 021 and 022) were checked in all, with no marker |
| lvs | the kit has no LVS deck: metal and vias were traced to the cells' pins, and no device was extracted; the macros are black boxes |
| rtl | compared with `scan_en` at 0, scan outputs not compared; not a full proof: 290 of 28,231 (1.0), 296 of 28,327 (1.1) and 236 of 28,327 (1.2) compare points, the Hsiao check and correction registers of egress stage 2 and 3 and the ingress write data, rest on 20,000 random cycles. The project's equivalence check proves each whole final netlist equal to its RTL, these registers included |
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
| size | 41,305 (1.0), 41,977 (1.1) and 42,834 (1.2) of the 100,000 cells planned |

## Targets and results

The figures below come from `make signoff` on commit 19f94e1 (run 019),
release 1.1, unless the row names another source; release 1.0's figures,
equal in runs 017 and 019, stand beside them where ECO 1 moved them. The
table of release 1.2 is given under Status. Times are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV unless stated.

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
model's vector files, the ECO configuration's lock, design, bench,
coverage and mutant checks on the patched copy, and for release 1.2 the
grade's lock, design and bench at 800 ps and its flow through placement
with the early check and the floorplan and scan targets. The grade's
placement takes its pins from the final layout of release 1.1, so CI also
builds release 1.0 to its final layout and ECO 1 on it. CI leaves to `make
signoff` the routed layouts' own checks, the hand-off views, the grade's
coverage, mutants, gate simulation, power and the rest of its sign-off.
`.ci/run` with an empty HOME passed on a clean clone of commit db74249 in
12 min 59 s at 8 threads (9 steps). Other targets:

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
| `make release-1.0-check`, `make release-1.1-check` | the rebuilt release 1.0 and 1.1 layouts against their checksums |
| `make fast-STAGE` | any stage or report of the flow for release 1.2 in `build/fast`, such as `fast-synth`, `fast-detail_place` or `fast-final` |
| `make fast-bench`, `make fast-early` | the grade's bench at 800 ps, and its flow through placement with the early check and the layout targets |
| `make fast-path-classes` | release 1.1 timed against the grade's constraints, and each stage of the grade, by path class |
| `make handoff-fast` | release 1.2: GDS, abstract (pins compared with release 1.1), netlist, SPEF, Liberty and SDC by mode, picture and hand-off tables |
| `make fast-own-checks` | the project's own checks on the final layout of release 1.2 |
| `make drc-seeds` | the DRC check on further seeds of sampled windows, and the windows checked in all (outside CI); `DRC_CONFIG` and `DRC_OUT` choose the release |
| `make signoff` | the three releases from a clean checkout to GDS, both checksums, the three sets of own checks, then the three sign-off configurations (outside CI) |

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
| `doc/spec.rst` | the specification: units, pipeline, latency, clocks, resets, floorplan, timing and power plans, ECO 1 (section 17) and the 1.25 GHz grade (section 18) |
| `doc/interface.rst` | ports, registers and behaviour at the boundary, with the outcome wherever requests meet |
| `doc/integration.rst` | forwarded clocks, credit start-up, reset sequence, ring access, test entry, hand-off views |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `model/murphi/README.rst` | the protocol models, their sizes and results |
| `eco/README.rst` | the ECO patch and the release checksums |
| `runs/` | the run table and a record of each run that decided something |
