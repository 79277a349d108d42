#!/usr/bin/env python3
# ============================================================================
# eco2_paths.py
# Slack of the REJ patch paths, release 1.3 against 1.4
# ============================================================================
"""Reads the slack through each patch point and spare gate, timed on the
final layouts of releases 1.3 and 1.4 in each mode, setup at the slow corner
and hold at the fast one, and prints a table of both with the worst slack of
every mode. A missing log, line or figure fails."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

MODES = ("func_a", "func_b", "scan_shift")
RELEASES = (("spare", "1.3"), ("eco2", "1.4"))


def fail(message):
    print(f"eco2_paths: FAIL, {message}")
    sys.exit(1)


def number(text):
    if text.upper() in ("INF", "1E+30", "1.0E+30"):
        return math.inf
    value = float(text)
    return math.inf if abs(value) >= 1e29 else value


def read(folder):
    paths, worst = {}, {}
    for release, _ in RELEASES:
        for mode in MODES:
            for corner in ("slow", "fast"):
                log = folder / f"{release}_{mode}_{corner}.log"
                if not log.is_file():
                    fail(f"no log {log}")
                seen = False
                for line in log.read_text().splitlines():
                    match = re.match(r"^path (\S+) (\S+) (setup|hold) (\S+) (\S+)$", line)
                    if match:
                        paths[(release, mode, corner, match.group(4))] = number(match.group(5))
                    match = re.match(r"^worst (\S+) (\S+) (setup|hold) (\S+)$", line)
                    if match:
                        worst[(release, mode, corner)] = number(match.group(4))
                        seen = True
                if not seen:
                    fail(f"{log} gives no worst slack")
    return paths, worst


def cell(value):
    return "unused" if value == math.inf else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--reports", type=Path, required=True)
    args = parser.parse_args()

    summary = json.load(open(args.summary))
    paths, worst = read(args.reports)
    pins = sorted({key[3] for key in paths})
    if not pins:
        fail("no patch path in the logs")
    owner = {}
    for index, decoder in enumerate(summary["decoders"]):
        for point in decoder["patch_points"]:
            owner[point["cell"]] = f"{index} point"
        for gate in decoder["gates"]:
            owner[gate["cell"]] = f"{index} spare"

    print("Slack through the patch paths in ps, release 1.3 -> 1.4 (setup at SS, hold at FF)")
    header = f"{'Decoder':<9} {'Pin':<24}"
    for mode in MODES:
        header += f" {'setup ' + mode:>22}"
    for mode in MODES:
        header += f" {'hold ' + mode:>20}"
    print(header)
    lowest = {"setup": math.inf, "hold": math.inf}
    for pin in sorted(pins, key=lambda name: (owner.get(name.split("/")[0], "9"), name)):
        row = f"{owner.get(pin.split('/')[0], '-'):<9} {pin:<24}"
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            for mode in MODES:
                before = paths.get(("spare", mode, corner, pin))
                after = paths.get(("eco2", mode, corner, pin))
                if before is None or after is None:
                    fail(f"{pin} has no {check} slack in {mode}")
                lowest[check] = min(lowest[check], after)
                width = 22 if check == "setup" else 20
                row += f" {cell(before) + ' -> ' + cell(after):>{width}}"
        print(row)
    print()
    print("Worst slack of each mode in ps, release 1.3 -> 1.4")
    for mode in MODES:
        print(f"{mode:<11} setup SS {worst[('spare', mode, 'slow')]:+.1f} -> {worst[('eco2', mode, 'slow')]:+.1f}, "
              f"hold FF {worst[('spare', mode, 'fast')]:+.1f} -> {worst[('eco2', mode, 'fast')]:+.1f}")
    print(f"eco2_paths: {len(pins)} patch pins, worst patch path setup {lowest['setup']:+.1f} ps, "
          f"hold {lowest['hold']:+.1f} ps")
    if lowest["setup"] < 0 or lowest["hold"] < 0:
        fail("a patch path has negative slack")


if __name__ == "__main__":
    main()
