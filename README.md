# Thornaby-RTB

Thornaby-RTB is the reliable-multicast retention buffer of one broadcast port
on an AI accelerator's I/O base die. It takes 544-bit flits from the on-die
fabric on a credit-based stream, keeps each one in a store of ten SRAM
macros with SEC-DED protection, and sends it toward the die-to-die adapter
with an 8-bit destination mask and a 10-bit sequence number, one flit per
cycle. Every flit is held until each enabled receiver has acknowledged it on
its own HDLC-style ack channel (cumulative and selective acknowledge,
selective reject, receiver-not-ready). The block is built in ASAP7 at a
1.0625 GHz port clock, with an 800 MHz reduced rate switched by a
glitch-free clock mux, in three modes (func_a, func_b, scan_shift) on one
layout with one clock tree. Releases 1.0 to 1.4 hold 128 slots in 128x64
macros: release 1.2 is a 1.25 GHz grade, 1.3 adds spare cells, and 1.4
accepts the REJ word by a metal-only change. Release 1.5, `rtb64`, is a
64-slot derivative with 64x64 macros on its own outline.

<img src="doc/layout_rtb64.png" alt="Final layout of release 1.5, cells coloured by unit, spare cells in red" width="480">

The picture shows release 1.5's final layout (run 027), 105.1 x 145.8 um,
cells coloured by unit, spare cells in red.

## Releases

Six releases are built from this tree. Releases 1.0 to 1.3 are each
signed off by `make signoff` on a clean checkout of the commit given below.

| Release | What it is | Layout | Sign-off configuration | Verdict | Run, commit |
|---|---|---|---|---|---|
| 1.0 | the block at 1.0625 GHz | `build/rtb` | `signoff/rtb.toml` | `SIGNOFF PASS rtb: 29 passed` | 017, b9539e1 |
| 1.1 | release 1.0 with the CRC error registers of ECO 1 | `build/eco1`, an ECO on 1.0 | `signoff/rtb_eco1.toml` | `SIGNOFF PASS rtb-eco1: 30 passed` | 019, 19f94e1 |
| 1.2 | the 1.25 GHz grade of release 1.1 (specification, section 18) | `build/fast`, a new layout | `signoff/rtb_fast.toml` | `SIGNOFF PASS rtb-fast: 30 passed` | 022, 44605d3 |
| 1.3 | release 1.2 with a spare-cell reserve (specification, section 19) | `build/spare`, a new layout of the 1.2 netlist | `signoff/rtb_spare.toml` | `SIGNOFF PASS rtb-spare: 30 passed` | 024, 7f1fe6e |
| 1.4 | release 1.3 with REJ accepted (specification, section 20) | `build/eco2`, a metal-only change of 1.3 | `signoff/rtb_eco2.toml` | `SIGNOFF OPEN rtb-eco2: 28 passed`, equiv open on a 'tool:' row | 025, 026, 7cd5d5a |
| 1.5 | the 64-slot derivative of release 1.4 (specification, section 21) | `build/rtb64`, its own outline | `signoff/rtb64.toml` | `SIGNOFF PASS rtb64: 29 passed` | 027, 028, 5bb80fe |

Run 028 rebuilt the six releases from a clean checkout of 5bb80fe, found
releases 1.0 to 1.4 equal to their checksums and release 1.5 equal to run
027's layout, and signed releases 1.0 to 1.2 and 1.5 off. It was stopped
before release 1.3's sign-off run ended (24 checks passed, none failed), so
1.3's last verdict is run 026's. Release 1.4 is not signed off.

## Targets and results

Figures come from each release's sign-off and own checks, at SS (0.63 V,
100 C) with 5% OCV unless stated. The release notes, section 9, give the
source of each figure, the other corners and releases 1.0 to 1.3.

| Target | Required | 1.4, run 025 | 1.5, run 027 |
|---|---|---|---|
| Period, func_a (ps) | 941, 800 for 1.2 to 1.4 | 800 | 941 |
| Setup slack, func_a (ps) | 0 or more | +38.8 | +107.2 |
| Setup slack, func_b at 1.25 ns (ps) | 0 or more | +345.1 | +312.2 |
| Setup slack, scan_shift (ps) | 0 or more | +640.7 | +780.3 |
| Hold slack at FF, func_a and func_b (ps) | 0 or more | +9.2 | +8.2 |
| Hold slack at FF, scan_shift (ps) | 0 or more | +3.4 | +7.3 |
| Throughput (flits per cycle) | 1 | 1.000 | 1.000 |
| Throughput, outside loop 8 cycles over (flits per cycle) | 64/72 at 64 slots |  | 0.8889 |
| Ack to freed-slot credit (cycles) | 7 or fewer | 6, REJ 6 | 6, REJ 6 |
| SREJ to resent flit (cycles) | 11 or fewer | 9, REJ 9 | 9, REJ 9 |
| Insertion delay, func_a and func_b (ps) | 350 or less | 239.5, 241.5 | 236.6, 237.6 |
| Clock skew (ps) | 80 or less | 37.5 | 38.4 |
| Clock slew at TT (ps) | 60 or less | 45.4 | 46.4 |
| SLVT share | 35% or less | 2.36% | 1.96% |
| Utilization, placed and routed | 56% (band of 3 points) | 57.3% routed | 53.8%, 55.7% |
| Die area (um2) and aspect ratio | 17,620 to 1.4, 15,330 for 1.5; 1.4 | 17,618, 1.395 | 15,329, 1.395 |
| Power, workload, TT (mW) |  | 120.7 | 103.1 |
| Static IR drop, VDD and VSS | 3% per rail | 1.46% | 1.92%, 2.69% |
| Signal layers | M1 to M7 | met | met |
| Abstract | 1.2 to 1.4 equal to 1.1 | equal | own, `rtb64` |
| Clock gating at the mux | clean in func_a and func_b | pass | pass |
| Unknown control output after reset | none | none | none |
| Scan shift, nine chains | every chain | pass | pass |
| Equivalence to the RTL | final netlist | proven (own check) | proven |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 |
| DRC and LVS | no error beyond a stock block's | pass | pass |
| Cells, synthesized and routed | about 50,000; 80,000 at most for 1.5 | 43,171, 51,564 | 35,107, 47,098 |
| Spare-cell reserve, checked | two clusters within 21.2 um of every logic cell | 16 used, 725 left, 19.7 um | 686 cells in 51 clusters, 19.2 um |
| REJ bench, RTL and final netlist | every run | pass | pass |

## Open items

Closed: releases 1.0 to 1.2 and 1.5 are signed off with every goal met in
run 028, and release 1.3 in run 026. Release 1.4 meets every goal and its own checks pass. Every own
check refuses a bad input (`make own-checks-bad`, seventeen cases, in run
028).

Open:

- Run 028 stopped before release 1.3's sign-off run ended. A full `make signoff` takes about 2.6 hours.
- Release 1.4 is not signed off. The sign-off equivalence check leaves `u_egress.e3_partial[122]`, a CRC register that the patch does not touch, undecided, since the resynthesis maps its XOR tree differently. A 'tool:' row in `signoff/pending` holds it, and the project's own proof of the final netlist against the patched RTL stands in.
- Go-back-N ack senders are not supported: one recovers from a gap by the timer alone, in 109,956 cycles at 128 slots and 50,834 at 64 in the REJ bench (specification, sections 20.5 and 21.8).
- The released main bench fails `+test=enable +seed=5` at 800 ps (a bench assumption); sign-off runs seed 1. The derivative's bench passes every run at seeds 1 to 4.
- Hold in `scan_shift` at FF is +3.4 ps in release 1.4.
- The derivative's VSS drop is 2.69% against 3%, at the middle macro column.
- SRAM figures are estimates (typical-only timing view, 2.0 mW added per macro, not scaled to 1.25 GHz).
- The main bench alone misses mutants that the directed benches catch (runs 025, 027). The draws around release 1.4's decoder and the derivative's slot logic each leave a pop mutant that acts only on an empty queue entry (runs 025, 028).
- Older items remain: Hsiao tables written twice, hold buffers on input-capture paths, the released bench's fixed clock ratio and single seeded process, the grade's repair across the design, and a reserve check that knows buffers by name and measures straight lines.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the sign-off command's bench, coverage and mutant checks of release
1.5, its flow through placement with the early check, layout targets,
reserve and placed proof, release 1.0's placement and layout targets, the
patch vectors of releases 1.1 and 1.4, and release 1.3's flow through
placement with the early check. Everything else, routing to sign-off for
the six releases, is left to `make signoff`, which runs the machine's
`signoff` command outside CI.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make bench` | the twelve testbench runs |
| `make handoff`, `handoff-1.0`, `handoff-fast`, `handoff-spare`, `handoff-eco2`, `handoff-64` | hand-off views of release 1.1, 1.0, 1.2, 1.3, 1.4 and 1.5 |
| `make own-checks`, `eco-own-checks`, `fast-own-checks`, `spare-own-checks`, `eco2-own-checks`, `rtb64-own-checks` | own checks of release 1.0 to 1.5 |
| `make rtb64-final`, `rtb64-seeds`, `rtb64-equiv-rtl`, `rtb64-outline` | the derivative's layout, its benches at four seeds, its patch at 128 slots against release 1.4, and its outline rule |
| `make release-1.0-check` to `release-1.4-check` | the rebuilt layouts against their checksums |
| `make signoff` | the six releases from a clean checkout to sign-off |

The release notes, section 10, list every target. `build/` is not committed.

## Tools

The project needs the machine's `signoff` command, whose SIGNOFF PASS alone
signs the design off. The team's synthesis, place and route, simulator and
equivalence checker are described, with versions and steps, in
`tools/README.rst`. The open tools used are Verilator,
OpenROAD (routed picture), KLayout (GDS and unit picture), Yosys (the
proof of the derivative's patch at 128 slots), ABC (`yosys-abc`, the
equivalence proofs of the ECO 1 patch), Python 3 with
docutils, and rumur for `make model`. The only process kit used is ASAP7.

## Documents

- `doc/spec.rst`, the specification, with ECO 1 in section 17, the grade in section 18, the reserve in section 19, release 1.4 in section 20 and the derivative in section 21
- `doc/interface.rst`, the ports, registers and behaviour at the boundary
- `doc/integration.rst`, the integration notes on clocks, resets, ring access, test and views
- `doc/design_review.rst`, the review findings, fixes and covering runs
- `doc/release_notes.rst`, release histories, sign-off runs and what sign-off sampled
- `doc/handoff_tables.rst` and `handoff_tables_1_2.rst` to `handoff_tables_1_5.rst`, the port timing and abstract tables of releases 1.1 to 1.5
- `model/murphi/README.rst`, the protocol models and their results
- `eco/README.rst`, the patches of ECO 1, release 1.4 and release 1.5 and the release checksums
- `runs/`, the run table and a record of each run that decided something
