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
scan_shift) on one layout with one clock tree. Release 1.2 is a 1.25 GHz
grade of the block, and release 1.3 is that grade with a reserve of spare
cells for metal-only fixes. Release 1.4 uses the reserve for the first
time: a REJ ack word, discarded up to release 1.3, is taken as a cumulative
acknowledge and an SREJ of N(R), by new wiring on release 1.3's layout.

<img src="doc/layout_eco2.png" alt="Final layout of release 1.4, cells coloured by unit, the spare cells that the REJ patch uses framed in red" width="480">

The picture shows the final layout of release 1.4 (run 025), with the cells
coloured by unit and the 16 spare gates that the REJ patch uses framed in
red, in four clusters among the ack decoders.

## Releases

Five releases are built from this tree. Releases 1.0 to 1.3 are each
signed off by `make signoff` on a clean checkout of the commit given below.

| Release | What it is | Layout | Sign-off configuration | Verdict | Run, commit |
|---|---|---|---|---|---|
| 1.0 | the block at 1.0625 GHz | `build/rtb` | `signoff/rtb.toml` | `SIGNOFF PASS rtb: 29 passed` | 017, b9539e1 |
| 1.1 | release 1.0 with the CRC error registers of ECO 1 | `build/eco1`, an ECO on 1.0 | `signoff/rtb_eco1.toml` | `SIGNOFF PASS rtb-eco1: 30 passed` | 019, 19f94e1 |
| 1.2 | the 1.25 GHz grade of release 1.1 (specification, section 18) | `build/fast`, a new layout | `signoff/rtb_fast.toml` | `SIGNOFF PASS rtb-fast: 30 passed` | 022, 44605d3 |
| 1.3 | release 1.2 with a spare-cell reserve (specification, section 19) | `build/spare`, a new layout of the 1.2 netlist | `signoff/rtb_spare.toml` | `SIGNOFF PASS rtb-spare: 30 passed` | 024, 7f1fe6e |
| 1.4 | release 1.3 with REJ accepted (specification, section 20) | `build/eco2`, a metal-only change of 1.3 | `signoff/rtb_eco2.toml` | `SIGNOFF OPEN rtb-eco2: 28 passed`, equiv open on a 'tool:' row | 025, 026, 7cd5d5a |

Run 026 rebuilt the five releases from a clean checkout of 7cd5d5a, found
releases 1.0 to 1.3 equal to their checksums and release 1.4 equal to run
025's layout, and signed releases 1.0 to 1.3 off again. Release 1.4 is not
signed off (Open items).

## Targets and results

Figures come from each release's sign-off and own checks, at SS (0.63 V,
100 C) with 5% OCV unless stated. The release notes, section 8, give the
source of each figure, the other corners and releases 1.0 and 1.1.

| Target | Required | 1.2, run 022 | 1.3, run 024 | 1.4, run 025 |
|---|---|---|---|---|
| Period, func_a (ps) | 941, 800 from 1.2 on | 800 | 800 | 800 |
| Setup slack, func_a (ps) | 0 or more | +33.6 | +38.8 | +38.8 |
| Setup slack, func_b at 1.25 ns (ps) | 0 or more | +335.2 | +345.2 | +345.1 |
| Setup slack, scan_shift (ps) | 0 or more | +639.8 | +640.7 | +640.7 |
| Hold slack at FF, func_a and func_b (ps) | 0 or more | +7.5 | +9.2 | +9.2 |
| Hold slack at FF, scan_shift (ps) | 0 or more | +5.9 | +3.5 | +3.4 |
| Throughput (flits per cycle) | 1 | 1.000 | 1.000 | 1.000 |
| Ack to freed-slot credit (cycles) | 7 or fewer |  |  | 6, REJ 6 |
| SREJ to resent flit (cycles) | 11 or fewer |  |  | 9, REJ 9 |
| Insertion delay, func_a and func_b (ps) | 350 or less | 241.4, 243.1 | 239.2, 241.2 | 239.5, 241.5 |
| Clock skew (ps) | 80 or less | 35.4 | 37.3 | 37.5 |
| Clock slew at TT (ps) | 60 or less | 45.8 | 45.4 | 45.4 |
| SLVT share | 35% or less | 1.93% | 2.36% | 2.36% |
| Utilization, routed | 56% (band of 3 points) | 56.6% | 57.3% | 57.3% |
| Die area and aspect ratio | 17,620 um2, 1.4 | unchanged | unchanged | unchanged |
| Cell area (um2) | 1.2 at most about 370 over 1.1 | 6,708.6 | 6,827.4 | 6,827.4 |
| Power, workload, TT (mW) |  | 120.3 | 120.7 | 120.7 |
| Static IR drop | 3% per rail | 1.47% | 1.46% | 1.46% |
| Signal layers | M1 to M7 |  | met | met |
| Abstract | equal to 1.1 from 1.2 on | equal | equal | equal |
| Clock gating at the mux | clean in func_a and func_b | pass | pass | pass |
| Unknown control output after reset | none | none | none | none |
| Scan shift, nine chains | every chain | pass | pass | pass |
| Equivalence to the RTL | final netlist | proven | proven | proven (own check) |
| Mutants caught by the main bench | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass |
| Cells, synthesized and routed | about 50,000 | 43,069, 50,722 | 43,069, 51,564 | 43,171, 51,564 |
| Spare-cell reserve, checked | two clusters within 21.2 um of every logic cell |  | 741 cells (130 SLVT) in 55 clusters, 19.7 um | 16 used, 725 left, 19.7 um |
| REJ bench, RTL and final netlist | every run | | | pass |
| Nets rerouted by the patch | at most 63, the nets it connects | | | 63 |
| Cells added, removed, moved, resized | 0 | | | 0 |
| Masks changed | M1 to M7 and vias at most | | | M2 to M7, V1 to V6 |

## Open items

Closed: releases 1.0 to 1.3 are signed off with every goal met. Release
1.4 meets every goal, including 63 rerouted nets against the bound of 63,
and its own checks pass. Every own check refuses a bad input
(`make own-checks-bad`, fourteen cases, in run 026).

Open:

- Release 1.4 is not signed off. The sign-off equivalence check leaves `u_egress.e3_partial[122]`, a CRC register that the patch does not touch, undecided, since the resynthesis maps its XOR tree differently. A 'tool:' row in `signoff/pending` holds it, and the project's own proof of the final netlist against the patched RTL stands in.
- Go-back-N ack senders are not supported: one recovers from a gap by the timer alone, in 109,956 cycles in the REJ bench (specification, section 20.5).
- The main bench fails `+test=enable +seed=5` at 800 ps, since it expects a noise word that its traffic leaves no room for. Sign-off runs seed 1.
- Hold in `scan_shift` at FF is +3.4 ps in release 1.4.
- SRAM figures are estimates (typical-only timing view, 2.0 mW added per macro, not scaled to 1.25 GHz).
- The main bench alone misses two mutants that the directed benches catch. Two mutants of the draw around the decoder change nothing reachable and survive (run 025).
- The Hsiao tables are written twice, and most hold buffers sit on input-capture paths.
- The bench's CRC register checks rest on a fixed clock ratio, and `+seed` seeds only its main process.
- The grade's repair sizes cells across the design, not only on failing cones (specification, section 18.6).
- The reserve has 55 clusters, not about 42 as planned. Its check knows buffers by name, measures straight-line distance, and does not compare cluster places with the plan.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the sign-off command's bench checks of releases 1.0, 1.1 and 1.4,
with mutants for 1.0 and around the decoder for 1.4, and the flow through
placement with the early check for releases 1.0, 1.2 and 1.3. Routing, the
metal-only stages, the final own checks, the directed benches on netlists,
the checksums and sign-off are left to `make signoff`, which runs the
machine's `signoff` command on the five releases outside CI.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make bench` | the twelve testbench runs |
| `make handoff`, `handoff-1.0`, `handoff-fast`, `handoff-spare`, `handoff-eco2` | hand-off views of release 1.1, 1.0, 1.2, 1.3 and 1.4 |
| `make own-checks`, `eco-own-checks`, `fast-own-checks`, `spare-own-checks`, `eco2-own-checks` | own checks of release 1.0 to 1.4 |
| `make eco2-final`, `eco2-paths`, `eco2-path-classes` | the metal-only change, and the slack of its paths and of each class against 1.3 |
| `make release-1.0-check` to `release-1.3-check` | the rebuilt layouts against their checksums |
| `make signoff` | the five releases from a clean checkout to sign-off |

The release notes, section 9, list every target. `build/` is not committed.

## Tools

The project needs the machine's `signoff` command, whose SIGNOFF PASS alone
signs the design off. The team's synthesis, place and route, simulator and
equivalence checker are described, with versions and steps, in
`tools/README.rst`. The open tools used are Verilator,
OpenROAD (routed picture), KLayout (GDS and unit picture), Yosys, ABC
(`yosys-abc`, the equivalence proofs of the ECO 1 patch), Python 3 with
docutils, and rumur for `make model`. The only process kit used is ASAP7.

## Documents

- `doc/spec.rst`, the specification, with ECO 1 in section 17, the grade in section 18, the reserve in section 19 and release 1.4 in section 20
- `doc/interface.rst`, the ports, registers and behaviour at the boundary
- `doc/integration.rst`, the integration notes on clocks, resets, ring access, test and views
- `doc/design_review.rst`, the review findings, fixes and covering runs
- `doc/release_notes.rst`, release histories, sign-off runs and what sign-off sampled
- `doc/handoff_tables.rst` and `handoff_tables_1_2.rst` to `handoff_tables_1_4.rst`, the port timing and abstract tables of releases 1.1 to 1.4
- `model/murphi/README.rst`, the protocol models and their results
- `eco/README.rst`, the patches of ECO 1 and release 1.4 and the release checksums
- `runs/`, the run table and a record of each run that decided something
