#!/usr/bin/env python3
# ============================================================================
# gds.py
# Final DEF merged with the cell layouts into GDS
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default=r"^fake.*")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    platform = Path(arguments.platform)

    # Reader options
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(name).resolve()) for name in arguments.lef]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {arguments.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Cell bodies
    # Each library cell loses its abstract and takes the layout of the kit's
    # GDS by name. Vias that the DEF made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for name in arguments.gds:
        layout.read(name)
        print(f"gds: merged {name}")

    # Cells without layout
    allowed = re.compile(arguments.allow_empty)
    used = set(top.called_cells())
    missing = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                missing.append(cell.name)
    if missing:
        print(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[:10]}")
        return 1

    # Pin shapes on metal
    # The DEF reader puts the port shapes on the pin datatype only, so they
    # are copied to the drawn metal of their layer, where wires meet them.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        shapes = top.shapes(source)
        top.shapes(target).insert(shapes)
        copied += shapes.size()
    print(f"gds: {copied} pin shapes copied to metal")

    # Output
    # Only the top and the cells below it are written, not the rest of the kit.
    save_options = db.SaveLayoutOptions()
    save_options.select_cell(top.cell_index())
    layout.write(arguments.out, save_options)
    print(f"gds: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
