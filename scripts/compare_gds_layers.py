#!/usr/bin/env python3
# ============================================================================
# compare_gds_layers.py
# Layer-by-layer comparison of two GDS files
# ============================================================================
"""Flattens the top cell of two GDS files and compares them one layer and
datatype at a time by XOR. Prints a line per layer with the area that
differs, and the list of changed layers. Fails when the top cells differ in
name or outline."""

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"compare_gds_layers: FAIL, {message}")
    sys.exit(1)


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layer-properties", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--out", help="table of changed layers")
    args = parser.parse_args()

    # Names such as "19 / 0 M1 drawing" from the layer properties
    names = {}
    if args.layer_properties:
        text = open(args.layer_properties).read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@", text):
            names[source] = " ".join(name.split()[3:])

    before, after = db.Layout(), db.Layout()
    before.read(args.before)
    after.read(args.after)
    top_before = top_cell(before, args.before)
    top_after = top_cell(after, args.after)
    if top_before.name != top_after.name:
        fail(f"top cells differ: {top_before.name} and {top_after.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu}")
    if top_before.bbox() != top_after.bbox():
        fail(f"outlines differ: {top_before.bbox()} and {top_after.bbox()}")

    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    changed = []
    rows = []
    for (number, datatype), (index_before, index_after) in sorted(layers.items()):
        key = f"{number}/{datatype}"
        region_before = db.Region(top_before.begin_shapes_rec(index_before)) if index_before is not None else db.Region()
        region_after = db.Region(top_after.begin_shapes_rec(index_after)) if index_after is not None else db.Region()
        difference = region_before ^ region_after
        area = difference.area() * before.dbu * before.dbu
        name = names.get(key, "")
        rows.append((key, name, region_before.count(), region_after.count(), area))
        if not difference.is_empty():
            changed.append(f"{key} {name}".strip())
        print(f"layer {key:8} {name:16} shapes {region_before.count():9} {region_after.count():9} "
              f"differing area {area:10.4f} um2")

    print(f"compare_gds_layers: {len(layers)} layers compared, {len(changed)} changed: {', '.join(changed) or 'none'}")
    if args.out:
        with open(args.out, "w") as handle:
            for key, name, count_before, count_after, area in rows:
                handle.write(f"{key}\t{name}\t{count_before}\t{count_after}\t{area:.4f}\n")


if __name__ == "__main__":
    main()
