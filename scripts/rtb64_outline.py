#!/usr/bin/env python3
# ============================================================================
# rtb64_outline.py
# Outline of the 64-slot derivative from its synthesis
# ============================================================================

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the derivative's synthesized netlist")
parser.add_argument("--release-netlist", required=True, help="release 1.0's synthesized netlist")
parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
parser.add_argument("--release-final-log", required=True, help="release 1.0's final stage log")
parser.add_argument("--reserve-logs", nargs=2, required=True, metavar=("PLACE", "SPARE"),
                    help="release 1.3's placement and reserve stage logs")
parser.add_argument("--settings", help="settings file whose die size must equal the result")
parser.add_argument("--placed-utilization", type=float,
                    help="utilization of the first placement, for the one recomputation")
parser.add_argument("--aspect", type=float, default=1.395)
args = parser.parse_args()

UTILIZATION = 0.56
BAND = 0.03
MARGIN = 1.08
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def fail(message):
    sys.exit(f"rtb64_outline: FAIL, {message}")


def read(path, pattern, what):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(pattern, text, flags=re.MULTILINE)
    if not match:
        fail(f"no {what} in {path}")
    return [float(value) for value in match.groups()]




# Cell and macro area of a netlist from the LEF sizes of its masters
def netlist_area(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = macros = 0.0
    count = 0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, flags=re.MULTILINE):
        if master == "module":
            continue
        if master not in sizes:
            fail(f"{path}: no LEF size for {master}")
        area, is_block = sizes[master]
        count += 1
        if is_block:
            macros += area
        else:
            cells += area
    if count == 0:
        fail(f"no instances in {path}")
    return cells, macros


sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, flags=re.MULTILINE | re.DOTALL):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        block = re.search(r"CLASS BLOCK", body) is not None
        sizes[name] = (float(size.group(1)) * float(size.group(2)), block)

STAGE = r"^stage \S+: \d+ cells, .* area ([\d.]+) um2, utilization ([\d.]+)%"

# Growth from synthesis to routing, as release 1.0 measured it: routed cell
# area (taps, scan, tree and repair buffers included) over synthesized cells
release_cells, release_macros = netlist_area(args.release_netlist, sizes)
release_routed, _ = read(args.release_final_log, STAGE, "routed area")
growth = (release_routed - release_macros) / release_cells

# Reserve of release 1.3, scaled to the derivative's core by area
reserve_place, _ = read(args.reserve_logs[0], STAGE, "placed area")
reserve_spare, spare_utilization = read(args.reserve_logs[1], STAGE, "area with the reserve")
reserve_core = reserve_spare / (spare_utilization / 100.0)
reserve = reserve_spare - reserve_place

cells, macros = netlist_area(args.netlist, sizes)
placed = cells * growth
core_area = (placed + macros) / UTILIZATION
core_area += reserve * core_area / reserve_core / UTILIZATION

# One recomputation, only where the first placement leaves the band: the
# core is scaled so that the placed area measured there gives 56%.
if args.placed_utilization is not None:
    measured = args.placed_utilization / 100.0
    if abs(measured - UTILIZATION) <= BAND:
        fail(f"the first placement measured {args.placed_utilization:.2f}%, within the band; keep the outline")
    core_area *= measured / UTILIZATION
    print(f"rtb64_outline: recomputed from the first placement's {args.placed_utilization:.2f}%")

core_width = math.sqrt(core_area / args.aspect)
core_width = math.ceil(core_width / SITE_WIDTH) * SITE_WIDTH
core_height = math.ceil(core_area / core_width / ROW_HEIGHT) * ROW_HEIGHT
die_width = core_width + 2 * MARGIN
die_height = core_height + 2 * MARGIN

print(f"rtb64_outline: release 1.0 growth {100 * (growth - 1):.1f}% "
      f"({release_cells:.1f} um2 synthesized, {release_routed - release_macros:.1f} um2 routed)")
print(f"rtb64_outline: reserve {reserve * core_area / reserve_core:.1f} um2 "
      f"(release 1.3: {reserve:.1f} um2 in {reserve_core:.0f} um2 of core)")
print(f"rtb64_outline: cells {cells:.1f} um2 synthesized, {placed:.1f} um2 expected routed, macros {macros:.1f} um2")
print(f"rtb64_outline: core {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.0f} um2), "
      f"aspect {core_height / core_width:.3f}")
print(f"rtb64_outline: die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2)")

if args.settings:
    text = open(args.settings).read()
    found = {}
    for name in ("die_width", "die_height"):
        match = re.search(rf"^set {name}\s+([\d.]+)", text, flags=re.MULTILINE)
        if not match:
            fail(f"no {name} in {args.settings}")
        found[name] = float(match.group(1))
    if abs(found["die_width"] - die_width) > 1e-3 or abs(found["die_height"] - die_height) > 1e-3:
        fail(f"{args.settings} gives {found['die_width']} x {found['die_height']} um")
    print(f"rtb64_outline: {args.settings} holds this die")
