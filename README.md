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

<img src="doc/layout.png" alt="Final layout, cells coloured by unit" width="480">

The picture shows the final layout of run 017: the ten macros in three
columns facing east, the standard cells coloured by unit (ingress to the
west, the store's read registers and egress to the east, the ack decoders,
bitmap and window to the south) and the pins by edge (fabric on the west
edge, ack and egress on the east, clocks, resets and ring at the south,
scan at the north). Logic cells that synthesis left without a unit name
take the unit of most of their neighbours, so the colouring at the borders
between units is approximate. A routed view is in
`runs/layout_routed.png`.

## Status

This is release 1.0. `make signoff` on a clean checkout of commit b9539e1
rebuilt every result from synthesis to GDS and the hand-off views, passed
the project's own checks and gave `SIGNOFF PASS rtb: 29 passed` with both
goals met (run 017, record and excerpt in `runs/`). Later commits add
records and documents only. The RTL is frozen at commit
d794266 with `SLOTS` = 128, and nothing under `rtl/` has changed since. The
changes since the freeze, to the flow, the constraints, the bench and the
views, are listed in the specification, section 16.

Closed: RTL, testbench (12 runs, 30 of 30 and 20 of 20 mutants caught,
99.3% lines and 99.2% branches covered), protocol models, three-mode
constraints, the flow from synthesis to GDS with an ECO stage, timing in
every mode and corner, clock insertion and skew, crossings, equivalence,
DRC, LVS, power and IR drop, routed utilization within 3 points of 56%,
the die-area goal, and the hand-off views with their tables in the
integration notes. Every own check has been seen to refuse a bad input
(`make own-checks-bad`).

Open: `signoff/pending` has no row. Figures that touch the SRAM macros rest
on its typical-only timing view and on its Liberty power plus the specified
2.0 mW, so they are estimates. Known weaknesses: the Hsiao code tables are
written twice (ingress and egress), 2,647 of the 3,561 hold buffers sit on
input-capture paths, which the minimum input delay of 0 asks for, and the
egress outputs keep the smallest hold margin of the hand-off tables
(integration notes, section 8.3).

## Targets and results

The figures below come from `make signoff` on commit b9539e1 (run 017)
unless the row names another source. Times are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV unless stated.

| Target | Required | Measured | Source |
|---|---|---|---|
| Port clock, func_a | 1.0625 GHz (941 ps) | setup slack +83.0 ps, TNS 0 | sign-off slack |
| Reduced rate, func_b | 800 MHz (1.25 ns) | setup slack +310.9 ps | sign-off slack |
| Hold, every mode, FF and SS | 0 ps or more, 8 ps uncertainty | +6.1 ps (FF, scan_shift), +8.3 ps (FF, func_a), +20.6 ps (SS) | sign-off slack |
| Throughput | 1 flit per cycle | 1.000 | bench workload |
| Ack to freed-slot credit | 7 cycles or fewer | 6, counted as the interface specification, section 10, defines it | bench assertion, window and selective runs |
| SREJ to resent flit | 11 cycles or fewer | 9 | bench assertion, resend and window runs |
| Insertion delay from each PLL pin | 350 ps or less | 242.0 ps (func_b), 241.0 ps (func_a) | `scripts/measure_clocks.tcl` on the routed extraction |
| Clock skew | 80 ps or less | 27.3 ps | `scripts/measure_clocks.tcl` on the routed extraction |
| SLVT share | 35% or less | 0.98% | `scripts/check_slvt.py` |
| Utilization | 56% | 54.6% placed, 56.6% routed | `tests/check_layout_targets.py`, sign-off placement |
| Die area | 17,620 um2 or less | 17,618 um2 (112.698 x 156.330 um) | sign-off goals |
| Aspect ratio | 1.4 or less, east and west long | 1.395 (110.538 x 154.170 um core) | `tests/check_layout_targets.py` |
| Static IR drop | 3% per rail | 1.29% (9.1 mV), estimate | sign-off ir |
| Signal layers | M1 to M7, M8 and M9 power | met | sign-off routing, layout-target check |
| Clock gating at the mux gates | clean in func_a and func_b | enable setup and hold met at every corner | `scripts/check_gating.tcl` |
| Rate switch A to B to A | no loss, duplicate or runt pulse | passes on RTL, synthesized and final netlists | bench rate run, sign-off gatesim |
| No unknown control output after reset | none | none on RTL and synthesized netlist | `make xcheck-rtl xcheck-synth` |
| Scan shift through nine chains | every chain | 8 x 1,074 to 1,075 flops, 1 x 77, all pass | `make scan-shift` on the final layout |
| Size | about 50,000 instances | 41,395 synthesized, 50,113 routed cells plus 4,488 taps, 10 macros | sign-off size and placement |
| Hold buffers | (none specified) | 3,561 (7,455 in run 014) | `scripts/hold_buffers.py` on the layout of runs 016 and 017 |
| DRC and LVS | no error beyond a stock block's | pass | sign-off drc, lvs |

## Building and testing

The test command, which CI runs, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
flow through placement, equivalence of the placed netlist against the RTL,
the sign-off command's early check on the placed design, and the check of
the placed design against the floorplan and scan targets. Other targets:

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
| `make handoff` | GDS, abstract, netlist, SPEF, Liberty and SDC views, final timing reports, pictures and the hand-off tables |
| `make own-checks` | the project's own checks on the final layout |
| `make own-checks-bad` | each own check on an input that it must refuse |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command (outside CI) |

`build/` holds every result and is not committed. It may be a link to a
folder elsewhere.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the design off. Synthesis, place and route, the
four-state simulator and the equivalence checker are the team's tools; their
versions and the step that each runs are in `tools/README.rst`, and every
file that names them is under `tools/`. The open tools used are Verilator,
OpenROAD (routed picture), KLayout (GDS and unit picture), Yosys, Python 3 with docutils, and
rumur for `make model`. The only process kit used is ASAP7.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: units, pipeline, latency, clocks, resets, floorplan, timing and power plans |
| `doc/interface.rst` | ports, registers and behaviour at the boundary, with the outcome wherever requests meet |
| `doc/integration.rst` | forwarded clocks, credit start-up, reset sequence, ring access, test entry, hand-off views |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `model/murphi/README.rst` | the protocol models, their sizes and results |
| `runs/` | the run table and a record of each run that decided something |
