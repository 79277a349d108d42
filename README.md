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

<img src="doc/layout.png" alt="Routed layout" width="300">

The picture shows the routed layout of run 011: ten macros in three columns
facing east, fabric pins on the west edge, ack and egress pins on the east,
clock mux and ring node at the south edge.

## Status

The design is signed off. `make signoff` on a clean checkout of commit
f804d92 rebuilt every result, passed the project's own checks and gave
`SIGNOFF PASS rtb: 29 passed` (run 012, excerpt in `runs/`). The RTL is
frozen at commit d794266 with `SLOTS` = 128. Later commits add bench tests
and records only, and CI checks the bench.

Closed: RTL, testbench (12 runs, 30 of 30 and 20 of 20 mutants caught,
99.3% lines and 99.2% branches covered), protocol models, three-mode
constraints, the flow from synthesis to GDS with an ECO stage, timing in
every mode and corner, clock insertion and skew, crossings, equivalence,
DRC, LVS, power and IR drop, hand-off views.

Open (listed in `signoff/pending`): utilization is 61.1% after routing
against the 56% target (57.1% after placement), because hold repair added
about 7,400 buffers, most on scan paths. Figures that touch the SRAM macros
rest on its typical-only timing view and on its Liberty power plus the
specified 2.0 mW, so they are estimates.

## Targets and results

The figures below come from `make signoff` on commit f804d92 (run 012,
equal to run 011) unless the row names another source. Times are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV unless stated.

| Target | Required | Measured | Source |
|---|---|---|---|
| Port clock, func_a | 1.0625 GHz (941 ps) | setup slack +45.8 ps, TNS 0 | sign-off slack |
| Reduced rate, func_b | 800 MHz (1.25 ns) | setup slack +340.5 ps | sign-off slack |
| Hold, every mode, FF and SS | 0 ps or more, 8 ps uncertainty | +11.3 ps (FF), +30.0 ps (SS) | sign-off slack |
| Throughput | 1 flit per cycle | 1.000 | bench workload |
| Ack to freed-slot credit | 7 cycles or fewer | 6, counted as the interface specification, section 10, defines it | bench assertion, window and selective runs |
| SREJ to resent flit | 11 cycles or fewer | 9 | bench assertion, resend and window runs |
| Insertion delay from each PLL pin | 350 ps or less | 268.9 ps (func_b), 267.4 ps (func_a) | `scripts/measure_clocks.tcl` |
| Clock skew | 80 ps or less | 45.6 ps | `scripts/measure_clocks.tcl` |
| SLVT share | 35% or less | 1.40% | `scripts/check_slvt.py` |
| Utilization | 56% | 57.1% placed, 61.1% routed | `tests/check_layout_targets.py`, sign-off placement |
| Aspect ratio | 1.4 or less, east and west long | 1.40 (110.3 x 154.2 um core) | `tests/check_layout_targets.py` |
| Static IR drop | 3% per rail | 1.30% (9.1 mV), estimate | sign-off ir |
| Signal layers | M1 to M7, M8 and M9 power | met | sign-off routing, layout-target check |
| Clock gating at the mux gates | clean in func_a and func_b | enable setup and hold met at every corner | `scripts/check_gating.tcl` |
| Rate switch A to B to A | no loss, duplicate or runt pulse | passes on RTL, synthesized and final netlists | bench rate run, sign-off gatesim |
| No unknown control output after reset | none | none on RTL and synthesized netlist | `make xcheck-rtl xcheck-synth` |
| Scan shift through nine chains | every chain | 8 x 1,074 to 1,075 flops, 1 x 77, all pass | `make scan-shift` on the final layout |
| Size | about 50,000 instances | 40,044 synthesized, 51,143 routed cells plus 4,488 taps, 10 macros | sign-off size and placement |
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
| `make picture` | `doc/layout.png` from the placed design |
| `make model` | the Murphi models of the ack protocol and the window pipeline (outside CI) |
| `make equiv-synth`, `make equiv-place` | equivalence of the netlists against the RTL |
| `make xcheck-rtl`, `make xcheck-synth` | four-state check that no control output is unknown after reset |
| `make scan-shift` | a pattern through each of the nine scan chains |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command (outside CI) |

`build/` holds every result and is not committed. It may be a link to a
folder elsewhere.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the design off. Synthesis, place and route, the
four-state simulator and the equivalence checker are the team's tools; their
versions and the step that each runs are in `tools/README.rst`, and every
file that names them is under `tools/`. The open tools used are Verilator,
OpenROAD (pictures), KLayout (GDS), Yosys, Python 3 with docutils, and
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
