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
cells, so that a late functional fix can be made by a metal-only change.

<img src="doc/layout_spare.png" alt="Final layout of release 1.3, cells coloured by unit, spare clusters in red" width="480">

The picture shows the final layout of release 1.3 (runs 023 and 024), with
the cells coloured by unit and the 55 spare-cell clusters in red. The ten
macros stand in three columns facing east, with ingress to the west, egress
to the east and the ack decoders, bitmap and window to the south.

## Releases

Four releases are built from this tree, each signed off by `make signoff`
on a clean checkout of the commit given below.

| Release | What it is | Layout | Sign-off configuration | Verdict | Run, commit |
|---|---|---|---|---|---|
| 1.0 | the block at 1.0625 GHz | `build/rtb` | `signoff/rtb.toml` | `SIGNOFF PASS rtb: 29 passed` | 017, b9539e1 |
| 1.1 | release 1.0 with the CRC error registers of ECO 1 | `build/eco1`, an ECO on 1.0 | `signoff/rtb_eco1.toml` | `SIGNOFF PASS rtb-eco1: 30 passed` | 019, 19f94e1 |
| 1.2 | the 1.25 GHz grade of release 1.1 (specification, section 18) | `build/fast`, a new layout | `signoff/rtb_fast.toml` | `SIGNOFF PASS rtb-fast: 30 passed` | 022, 44605d3 |
| 1.3 | release 1.2 with a spare-cell reserve (specification, section 19) | `build/spare`, a new layout of the 1.2 netlist | `signoff/rtb_spare.toml` | `SIGNOFF PASS rtb-spare: 30 passed` | 024, 7f1fe6e |

Run 024 rebuilt all four releases from a clean checkout, found releases
1.0, 1.1 and 1.2 equal to their checksums, and repeated the figures of runs
017, 019, 022 and 023.

## Targets and results

Figures come from each release's sign-off and own checks, at SS (0.63 V,
100 C) with 5% OCV unless stated. Release 1.0 is given where
ECO 1 moved a figure or run 022 names it. The release notes, section 7,
give the source and details.

| Target | Required | 1.0, run 017 | 1.1, run 019 | 1.2, run 022 | 1.3, run 024 |
|---|---|---|---|---|---|
| Period, func_a (ps) | 941, 800 for 1.2 and 1.3 | 941 | 941 | 800 | 800 |
| Setup slack, func_a (ps) | 0 or more | +83.0 | +34.5, +279.1 TT, +318.9 FF | +33.6, +204.0 TT, +250.4 FF | +38.8, +204.2 TT, +247.2 FF |
| Setup slack, func_b at 1.25 ns (ps) | 0 or more | +310.9 | +333.5, +423.6 TT, +463.4 FF | +335.2, +419.0 TT, +465.4 FF | +345.2, +419.2 TT, +462.1 FF |
| Setup slack, scan_shift (ps) | 0 or more | | +770.2 | +639.8 | +640.7 |
| Hold slack, func_a and func_b (ps) | 0 or more | | +8.3 FF, +17.2 TT, +28.6 | +7.5 FF, +16.5 TT, +27.1 | +9.2 FF, +15.4 TT, +24.5 |
| Hold slack, scan_shift (ps) | 0 or more | +6.1 FF | +5.9 FF, +11.4 TT, +20.4 | +5.9 FF, +16.3 TT, +27.1 | +3.5 FF, +15.4 TT, +24.5 |
| Throughput (flits per cycle) | 1 | | 1.000 | 1.000 | 1.000 |
| Ack to freed-slot credit (cycles) | 7 or fewer | | 6 | | |
| SREJ to resent flit (cycles) | 11 or fewer | | 9 | | |
| Insertion delay, func_a and func_b (ps) | 350 or less | 241.0, 242.0 | 242.9, 244.1 | 241.4, 243.1 | 239.2, 241.2 |
| Clock skew (ps) | 80 or less | 27.3 | 29.3 | 35.4 | 37.3 |
| Clock slew at TT (ps) | 60 or less | | 48.7 | 45.8 | 45.4 |
| SLVT share | 35% or less | 0.98% | 1.03% | 1.93% | 2.36% |
| Utilization, routed | 56% (band of 3 points) | 56.6% | 56.8% | 56.6% | 57.3% |
| Die area (um2) | 17,620 or less | 17,618 | unchanged | unchanged | unchanged |
| Aspect ratio | 1.4 or less | 1.395 | unchanged | unchanged | unchanged |
| Cell area (um2) | 1.2 at most about 370 over 1.1 | 6,703.8 | 6,743.9 | 6,708.6 | 6,827.4 |
| Power, workload, TT (mW) | | 106.38 | 106.04 | 120.3 | 120.7 |
| Static IR drop | 3% per rail | 1.29% | 1.29% | 1.47% | 1.46% |
| Signal layers | M1 to M7 | | met | | met |
| Abstract | 1.2 and 1.3 equal to 1.1 | | | equal | equal |
| Clock gating at the mux | clean in func_a and func_b | pass | pass | pass | pass |
| Unknown control output after reset | none | none | none | none | none |
| Scan shift, nine chains | every chain | pass | pass | pass | pass |
| Equivalence to the RTL | final netlist | proven | proven | proven | proven |
| Mutants caught by the main bench | 26 of 30, 14 of 20 | | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| DRC and LVS | no error beyond a stock block's | | pass | pass | pass |
| Size (instances) | about 50,000 | 41,395 synthesized | 42,075 synthesized, 50,435 routed | 43,069 synthesized, 50,722 routed | 43,069 synthesized, 51,564 routed |
| Spare-cell reserve | two clusters within 21.2 um of every logic cell | | | | 55 clusters, 741 cells (130 SLVT), worst 19.7 um, 95th percentile 16.7 um |
| Reserve check | every cluster complete, tied, on its tree and chain | | | | pass |

## Open items

Closed: releases 1.0 to 1.3 are signed off with every goal met, and
`signoff/pending` has no row. Every own check refuses a bad input
(`make own-checks-bad`, eleven cases, run 023).

Open:

- Figures that touch the SRAM macros are estimates (typical-only timing view, Liberty power plus 2.0 mW).
- At 1.25 GHz the added 2.0 mW would be about 2.35 mW per macro, which the drop check does not count.
- The main bench alone misses bitmap bit (121, 3) stuck at 0 (ECO draw) and bit 2 of `UNCORRECTABLE_COUNT` inverted (control draw) unless its timing exposes them; the directed bench catches both.
- The Hsiao code tables are written twice, in ingress and in egress.
- Most hold buffers sit on input-capture paths, which the minimum input delay of 0 asks for.
- The bench's same-cycle CRC register checks rest on a fixed clock ratio (specification, section 17.5).
- Only the default draw of mutants was run on the new logic, and `+seed` seeds only the bench's main process.
- The grade's repair sizes cells across the design, not only on failing cones (specification, section 18.6).
- The reserve has 55 clusters against the plan's estimate of about 42 (specification, section 19.3).
- The reserve check knows buffers by name, measures straight-line distance, and does not compare cluster places with the plan.
- Hold in `scan_shift` at FF is +3.5 ps in release 1.3, the smallest margin of the four releases.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the sign-off command's lock, design and bench checks, and the flow
through placement with the early check for releases 1.0, 1.2 and 1.3 (for
1.3 with the reserve check on the placed layout). Routing, the ECOs,
the final own checks, the directed bench on netlists, the checksums and
sign-off are left to `make signoff`, which runs the machine's `signoff`
command on the four releases outside CI.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make bench` | the twelve testbench runs |
| `make handoff`, `handoff-1.0`, `handoff-fast`, `handoff-spare` | hand-off views of release 1.1, 1.0, 1.2 and 1.3 |
| `make own-checks`, `eco-own-checks`, `fast-own-checks`, `spare-own-checks` | own checks of release 1.0, 1.1, 1.2 and 1.3 |
| `make spare-check`, `spare-path-classes` | the reserve check, and slack by path class of 1.3 against 1.2 |
| `make release-1.0-check` to `release-1.2-check` | the rebuilt layouts against their checksums |
| `make signoff` | the four releases from a clean checkout to sign-off |

The release notes, section 8, list every target. `build/` holds every
result and is not committed.

## Tools

The project needs the machine's `signoff` command, whose SIGNOFF PASS alone
signs the design off. The team's synthesis, place and route, simulator and
equivalence checker are described, with versions and steps, in
`tools/README.rst`. The open tools used are Verilator,
OpenROAD (routed picture), KLayout (GDS and unit picture), Yosys, ABC
(`yosys-abc`, the equivalence proofs of the ECO patch), Python 3 with
docutils, and rumur for `make model`. The only process kit used is ASAP7.

## Documents

- `doc/spec.rst`, the specification, with ECO 1 in section 17, the grade in section 18 and the reserve in section 19
- `doc/interface.rst`, the ports, registers and behaviour at the boundary
- `doc/integration.rst`, the integration notes on clocks, resets, ring access, test and views
- `doc/design_review.rst`, the review findings, their fixes and the runs that cover them
- `doc/release_notes.rst`, the release histories, sign-off runs and what the sign-off sampled
- `doc/handoff_tables.rst`, `handoff_tables_1_2.rst`, `handoff_tables_1_3.rst`, the port timing and abstract tables of releases 1.1 to 1.3
- `model/murphi/README.rst`, the protocol models and their results
- `eco/README.rst`, the ECO patch and the release checksums
- `runs/`, the run table and a record of each run that decided something
