#!/usr/bin/env python3
# ============================================================================
# check_slvt.py
# SLVT share of the standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return [match.group(2) for line in section.group(1).splitlines()
            if (match := DEF_COMPONENT.match(line))]


def verilog_masters(text):
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(text)
            if match.group(1) not in ("module", "input", "output", "wire", "assign")]


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of a netlist or DEF")
    parser.add_argument("layout", type=Path, help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not args.layout.is_file():
        sys.exit(f"check_slvt: FAIL, {args.layout} does not exist")
    text = args.layout.read_text()
    try:
        is_def = args.layout.suffix.lower() == ".def"
        masters = def_masters(text) if is_def else verilog_masters(text)
    except ValueError as error:
        sys.exit(f"check_slvt: FAIL, {args.layout}: {error}")

    # Tap, filler and decap cells have no threshold of interest, and macros
    # are not kit cells.
    counts = Counter()
    physical = 0
    other = 0
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            other += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[THRESHOLDS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"check_slvt: FAIL, no kit cells in {args.layout}")

    print(f"{'Threshold':<10} {'Cells':>8} {'Share':>8}")
    for name in ("SLVT", "LVT", "RVT", "SRAM"):
        if counts[name]:
            print(f"{name:<10} {counts[name]:>8} {100.0 * counts[name] / total:>7.2f}%")
    print(f"{'total':<10} {total:>8}   ({physical} physical cells and {other} other instances left out)")

    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"check_slvt: FAIL, SLVT share {share:.2f}% is over {args.limit:g}%")
        sys.exit(1)
    print(f"check_slvt: PASS, SLVT share {share:.2f}% is within {args.limit:g}%")


if __name__ == "__main__":
    main()
