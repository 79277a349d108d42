#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Die windows that the sampled DRC runs checked, in all
# ============================================================================
"""Reads the output folders of sign-off drc runs with different seeds and
counts the 10 um windows of the die that they checked together, with the
result of each run. A window is known by its cut GDS: whole shapes that
touch it are kept, so the small ones (vias, cell pins, short wires) lie
around the window and give its place.

Run with $PYTHON_EXE, which has the klayout module."""

import argparse
import json
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


def window_of(path, columns, lines, die):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            shape_box = shape.dbbox()
            if shape_box.width() < SMALL_UM and shape_box.height() < SMALL_UM:
                box += shape_box
    if box.empty():
        fail(f"{path} holds no small shapes to place its window by")
    centre = box.center()
    column = min(columns - 1, max(0, math.floor((centre.x - die.left) / (die.width() / columns))))
    line = min(lines - 1, max(0, math.floor((centre.y - die.bottom) / (die.height() / lines))))
    return column, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of signoff run --only drc")
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    args = parser.parse_args()

    die = db.DBox(*args.die)
    columns, lines = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    seen = set()
    for run in args.runs:
        folder = Path(run)
        report = folder / "report.json"
        if not report.exists():
            fail(f"{report} is missing")
        check = json.loads(report.read_text())["checks"].get("drc")
        if check is None:
            fail(f"{report} has no drc check")
        files = sorted((folder / "drc").glob("window*.gds"))
        if not files:
            fail(f"{folder}/drc holds no window")
        windows = {window_of(path, columns, lines, die) for path in files}
        if len(windows) != len(files):
            fail(f"{folder}: {len(files)} window files fall in {len(windows)} windows")
        new = windows - seen
        seen |= windows
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        print(f"drc_windows: {folder.name}  {check['status'].upper():4s}  {len(windows):3d} windows, "
              f"{len(new):3d} new, {len(seen):3d} in all, violations {violations}")
    print(f"drc_windows: {len(seen)} of the die's {columns * lines} windows checked in all")


if __name__ == "__main__":
    main()
