#!/usr/bin/env python3
# ============================================================================
# spare_bad_cases.py
# Mutated layouts that the spare-cell check must refuse
# ============================================================================

import argparse
import fnmatch
import json
import math
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent / "scripts"
sys.path.insert(0, str(SCRIPTS))
import check_spares as spares  # noqa: E402

MOVE_UM = 60.0
POSITION = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")


# ----------------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------------

class DefText:
    def __init__(self, path):
        self.lines = Path(path).read_text().split("\n")
        self.headers, self.starts = {}, {"COMPONENTS": {}, "NETS": {}}
        current = None
        for index, line in enumerate(self.lines):
            header = re.match(r"^(COMPONENTS|NETS) \d+ ;$", line)
            if header:
                current = header.group(1)
                self.headers[current] = index
            elif line.startswith("END "):
                current = None
            elif current and line.lstrip().startswith("- "):
                self.starts[current][spares.unescape(line.split()[1])] = index


# Changes to a copy of the lines. Removed lines become None to keep the
# line numbers of the original valid.
class Edit:
    def __init__(self, base):
        self.base, self.lines = base, list(base.lines)

    def statement(self, section, name):
        index = self.base.starts[section][name]
        while not (self.lines[index] or "").rstrip().endswith(";"):
            yield index
            index += 1
        yield index

    def head(self, net):
        for index in self.statement("NETS", net):
            yield index
            if " + " in f" {self.lines[index] or ''} ":
                return

    def remove(self, net, inst, pin):
        for index in self.head(net):
            line = self.lines[index]
            for match in spares.CONNECTION.finditer(line):
                if spares.unescape(match.group(1)) == inst and match.group(2) == pin:
                    start, end = match.span()
                    if line[end:end + 1] == " ":
                        end += 1
                    elif line[start - 1:start] == " ":
                        start -= 1
                    line = line[:start] + line[end:]
                    self.lines[index] = line if line.strip() else None
                    return match.group(0)
        raise ValueError(f"{inst} {pin} is not on net {net}")

    def add(self, net, connection):
        index = self.base.starts["NETS"][net]
        start = re.match(r"^\s*- \S+", self.lines[index])
        self.lines[index] = f"{start.group(0)} {connection}{self.lines[index][start.end():]}"

    def move(self, inst, pin, old, new):
        self.add(new, self.remove(old, inst, pin))

    def delete(self, section, name):
        for index in self.statement(section, name):
            self.lines[index] = None
        header = self.base.headers[section]
        count = int(self.lines[header].split()[1]) - 1
        self.lines[header] = f"{section} {count} ;"

    def shift(self, inst, dx):
        for index in self.statement("COMPONENTS", inst):
            self.lines[index] = POSITION.sub(
                lambda m: f"+ {m.group(1)} ( {int(m.group(2)) + dx} {m.group(3)} )", self.lines[index])

    def write(self, path):
        path.write_text("\n".join(line for line in self.lines if line is not None))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def functional_net(layout):
    for name in sorted(layout.components):
        if (layout.master(name).startswith("NAND2") and not spares.SPARE.match(name)
                and not any(fnmatch.fnmatchcase(name, pattern) for pattern in spares.OUTSIDE)):
            net = layout.output_net(name)
            if net and layout.loads.get(net):
                return net
    raise ValueError("no functional net driven by a NAND2")


# The cluster that the fewest others stand in for
def isolated_cluster(clusters, reach):
    def neighbours(cluster):
        return sum(math.hypot(other["x_um"] - cluster["x_um"], other["y_um"] - cluster["y_um"]) < reach
                   for other in clusters if other is not cluster)
    return min((c for c in clusters if c["clock"] == "port_clk"), key=neighbours)


def build_cases(layout, clusters, reach, die_width):
    port = next(c["name"] for c in clusters if c["clock"] == "port_clk")
    ring = next(c["name"] for c in clusters if c["clock"] == "ring_clk")
    logic_net = functional_net(layout)
    port_root_net = layout.output_net(spares.clock_roots(layout)[1]["port_clk"])

    def removed_cell(edit):
        cell = f"{port}_xor"
        for (inst, pin), net in layout.net_of.items():
            if inst == cell:
                edit.remove(net, inst, pin)
        edit.delete("COMPONENTS", cell)

    def tie_input(edit):
        edit.move(f"{port}_nand0", "A", f"{port}_tie_lo", logic_net)

    def output_joined(edit):
        edit.add(logic_net, f"( {port}_nor0 Y )")

    def clock_off_tree(edit):
        flop = f"{port}_flop1"
        edit.move(flop, "CLK", layout.net_of[(flop, "CLK")], logic_net)

    # The link into the flop takes over the loads of its QN, so the chain
    # stays whole and skips the flop.
    def chain_skip(edit):
        flop = f"{port}_flop0"
        link_in, link_out = layout.net_of[(flop, "SI")], layout.net_of[(flop, "QN")]
        edit.remove(link_in, flop, "SI")
        for inst, pin in layout.nets[link_out]:
            connection = edit.remove(link_out, inst, pin)
            if (inst, pin) != (flop, "QN"):
                edit.add(link_in, connection)
        edit.delete("NETS", link_out)

    def cluster_moved(edit):
        cluster = isolated_cluster(clusters, reach)
        dx = MOVE_UM if cluster["x_um"] < die_width / 2 else -MOVE_UM
        for role in cluster["cells"]:
            edit.shift(f"{cluster['name']}_{role}", round(dx * layout.units))

    def ring_on_port_clock(edit):
        flop = f"{ring}_flop0"
        edit.move(flop, "CLK", layout.net_of[(flop, "CLK")], port_root_net)

    return [("removed_cell", "cluster", removed_cell), ("tie_input", "tie", tie_input),
            ("output_joined", "output", output_joined), ("clock_off_tree", "clock", clock_off_tree),
            ("chain_skip", "chain", chain_skip), ("cluster_moved", "reach", cluster_moved),
            ("ring_on_port_clock", "clock", ring_on_port_clock)]


# Cases of a metal-only patch: a used spare cell left out of the summary
# (the layout as it is), and a cell of the summary whose output is cut.
def patch_cases(layout, used_path, out):
    summary = json.loads(Path(used_path).read_text())
    first = summary["spare_cells"][0]
    shortened = dict(summary, spare_cells=summary["spare_cells"][1:])
    shortened_path = out / "used_not_listed.json"
    out.mkdir(parents=True, exist_ok=True)
    shortened_path.write_text(json.dumps(shortened, indent=2))

    def unchanged(edit):
        pass

    def output_cut(edit):
        cell = first["cell"]
        pin = layout.pins(cell, "OUTPUT")[0]
        edit.remove(layout.net_of[(cell, pin)], cell, pin)

    return [("used_not_listed", "tie", unchanged, shortened_path),
            ("used_output_cut", "used", output_cut, None)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check(def_path, args, used=None):
    command = [sys.executable, str(SCRIPTS / "check_spares.py"), "--def", str(def_path), "--plan", args.plan]
    command += [word for lef in args.lef for word in ("--lef", lef)]
    used = used or args.used
    if used:
        command += ["--used", str(used)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines() or [result.stderr.strip()]


def main():
    parser = argparse.ArgumentParser(description="Run the spare-cell check on mutated copies of a good DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that passes the check")
    parser.add_argument("--plan", required=True, help="spare_plan.json")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--out", type=Path, required=True, help="directory for the mutated DEFs")
    parser.add_argument("--used", help="summary of the metal-only patch that the layout carries")
    args = parser.parse_args()

    code, lines = check(args.def_file, args)
    print(f"spare good layout: {lines[-1]}")
    if code != 0:
        sys.exit("spare bad cases: the good layout must pass first")

    layout = spares.Layout(args.def_file, spares.read_lef(args.lef))
    reach, clusters = spares.read_plan(args.plan)
    base = DefText(args.def_file)
    die = re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", "\n".join(base.lines[:50]), re.M)
    die_width = (int(die.group(2)) - int(die.group(1))) / layout.units
    args.out.mkdir(parents=True, exist_ok=True)

    cases = [(name, kind, mutate, None) for name, kind, mutate in build_cases(layout, clusters, reach, die_width)]
    if args.used:
        cases += patch_cases(layout, args.used, args.out)

    failed = 0
    for name, kind, mutate, used in cases:
        edit = Edit(base)
        mutate(edit)
        path = args.out / f"{name}.def"
        edit.write(path)
        code, lines = check(path, args, used)
        refusals = [line for line in lines if line.startswith(f"check_spares: FAIL {kind} ")]
        if code == 1 and refusals:
            print(f"spare bad case {name}: refused, {refusals[0]}")
        else:
            failed += 1
            print(f"spare bad case {name}: NOT refused as {kind}, {lines[-1]}")
    if failed:
        sys.exit(f"spare bad cases: {failed} not refused")
    print("spare bad cases: every case refused")


if __name__ == "__main__":
    main()
