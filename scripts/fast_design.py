#!/usr/bin/env python3
# ============================================================================
# fast_design.py
# Design description of the 1.25 GHz grade
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="design description of the patched sources")
parser.add_argument("--out", required=True)
parser.add_argument("--period", type=float, default=0.800, help="pll_a_clk period in ns")
parser.add_argument("--settings", default="flow/fast_settings.tcl")
parser.add_argument("--sdc", default="constraints/fast/func_a.sdc")
args = parser.parse_args()

with open(args.patched) as source:
    design = json.load(source)

# The bench takes the first clock's period, so pll_a_clk must stay first.
clocks = design["clocks"]
if not clocks or clocks[0]["port"] != "pll_a_clk":
    sys.exit(f"fast_design: FAIL, the first clock of {args.patched} is not pll_a_clk")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

design["flow"] = {"config": args.settings, "sdc": [args.sdc]}
design["lineage"] = {
    "kind": "own",
    "documents": [],
    "generated": f"by scripts/fast_design.py from {args.patched}; do not edit",
}

with open(args.out, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
