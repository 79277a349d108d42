#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Setup endpoints of func_a by path class
# ============================================================================

import argparse
import re
import sys

# First match wins: endpoint or startpoint pattern, class name
CLASSES = [
    ("end", r"\.u_window\.minimum_offset", "window minimum-offset reduction"),
    ("end", r"\.u_window\.(base_mask|base_seq|origin_seq)", "window base mask"),
    ("end", r"\.u_window\.head_slot", "window head slot"),
    ("end", r"\.u_window\.", "window, other registers"),
    ("end", r"\.u_bitmap\.acked", "acknowledge bitmap"),
    ("end", r"\.u_decoder\.(queue_seq|queue_slot|clear_mask|push_valid)", "decoder queues"),
    ("end", r"\.u_decoder\.", "decoder state"),
    ("end", r"u_port_regs\.u_crc_error_count\.", "CRC error counter"),
    ("end", r"u_port_regs\..*_count\.", "other port counters"),
    ("start", r"^u_ring_node\.", "ring to port crossing"),
    ("end", r"\.u_arbiter\.", "resend arbiter"),
    ("end", r"^u_ingress\.", "ingress"),
    ("end", r"^u_egress\.", "egress"),
]
MACRO = re.compile(r"u_store\.gen_macro\[\d+\]\.u_sram\.u_macro/")
LINE = re.compile(r"^(-?\d+\.\d+) (\S+) (\S+) (\d+)$")


def classify(start, end):
    if MACRO.search(start) or MACRO.search(end):
        return "macro paths"
    if "/" not in start or "/" not in end:
        return "ports"
    for side, pattern, name in CLASSES:
        if re.search(pattern, end if side == "end" else start):
            return name
    return "other"


def read_table(path):
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"path_classes: FAIL, {path} line {number} is not a path line: {line.strip()!r}")
            slack, start, end, levels = match.groups()
            name = classify(start, end)
            entry = rows.setdefault(name, {"count": 0, "worst": float("inf"), "tns": 0.0, "path": "", "levels": 0})
            if float(slack) < 0.0:
                entry["count"] += 1
                entry["tns"] += float(slack)
            if float(slack) < entry["worst"]:
                entry.update(worst=float(slack), path=f"{start} to {end}", levels=int(levels))
    return rows


def order():
    names = ["window minimum-offset reduction", "window base mask", "window head slot",
             "window, other registers", "acknowledge bitmap", "decoder queues", "decoder state",
             "CRC error counter", "other port counters", "ring to port crossing", "resend arbiter",
             "ingress", "egress", "macro paths", "ports", "other"]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="LABEL=FILE from flow/path_table.tcl")
    parser.add_argument("--paths", action="store_true", help="list the worst path of each class")
    args = parser.parse_args()

    columns = []
    for item in args.tables:
        if "=" not in item:
            sys.exit(f"path_classes: FAIL, give LABEL=FILE, not {item}")
        label, path = item.split("=", 1)
        columns.append((label, read_table(path)))

    # Endpoints with 50 ps or more of slack are not listed, so a class
    # without an entry has at least that much.
    header = ["Class"] + [f"{label}: failing, worst (ps), TNS (ns)" for label, _ in columns]
    lines = []
    for name in order():
        if not any(name in rows for _, rows in columns):
            continue
        cells = [name]
        for _, rows in columns:
            entry = rows.get(name)
            cells.append("0, over +50" if entry is None else
                         f"{entry['count']}, {entry['worst']:+.1f}, {entry['tns'] / 1000:.2f}")
        lines.append(cells)
    totals = ["all"]
    for _, rows in columns:
        count = sum(entry["count"] for entry in rows.values())
        worst = min([entry["worst"] for entry in rows.values()] or [float("inf")])
        tns = sum(entry["tns"] for entry in rows.values())
        totals.append(f"{count}, {'over +50' if worst == float('inf') else format(worst, '+.1f')}, {tns / 1000:.2f}")
    lines.append(totals)

    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)

    if args.paths:
        for label, rows in columns:
            print(f"\nWorst path of each class, {label}:")
            for name in order():
                if name in rows:
                    entry = rows[name]
                    print(f"  {name}: {entry['worst']:+.1f} ps, {entry['levels']} levels, {entry['path']}")


if __name__ == "__main__":
    main()
