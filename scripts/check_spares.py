#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare-cell reserve checked against its plan in a DEF
# ============================================================================

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROLES = {"flop0", "flop1", "nand0", "nand1", "nor0", "nor1", "aoi22", "oai22",
         "xor", "inv0", "inv1", "buf0", "buf1", "tie"}
CLOCKS = {"port_clk": "u_port_regs.*", "ring_clk": "u_ring_node.*"}
SPARE = re.compile(r"^spare_\d\d_")
REGISTER = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTSIDE = ("u_clock_mux.*", "*reset_sync*", "*_sync.*")
NOT_LOGIC = ("CORE SPACER", "CORE WELLTAP", "BLOCK")
SLVT = "_ASAP7_75t_SL"
REACH_LISTED = 20

COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ [^+]+)*) ;$")
ATTRIBUTE = re.compile(r"^(SOURCE \w+|(PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)|UNPLACED"
                       r"|HALO (SOFT )?\d+ \d+ \d+ \d+|WEIGHT \d+|REGION \S+|PROPERTY .*)$")
PIN = re.compile(r"^- (\S+) \+ NET \S+(.*)$")
NET_START = re.compile(r"^- (\S+)((?: \( \S+ \S+ \))*) ?(\+.*|;)?$")
NET_MORE = re.compile(r"^((?:\( \S+ \S+ \) ?)+)(\+.*|;)?$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class CannotRun(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for words in (line.split() for line in Path(path).read_text().splitlines()):
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[:1] == ["CLASS"] and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"]:
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    return masters


def section(text, name):
    start = re.search(r"^%s (\d+) ;$" % name, text, re.M)
    end = text.find("\nEND %s\n" % name, start.end()) if start else -1
    if end < 0:
        raise CannotRun(f"no {name} section")
    first_line = text.count("\n", 0, start.start()) + 2
    lines = enumerate((line.strip() for line in text[start.end() + 1:end].splitlines()), first_line)
    return int(start.group(1)), lines


class Layout:
    def __init__(self, path, masters):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise CannotRun("no UNITS DISTANCE")
        self.units, self.masters = float(units.group(1)), masters
        self.read_components(*section(text, "COMPONENTS"))
        self.read_pins(*section(text, "PINS"))
        self.read_nets(*section(text, "NETS"))

    def read_components(self, count, lines):
        self.components, pending = {}, []
        for number, line in lines:
            pending.append(line)
            if not line.endswith(";"):
                continue
            match = COMPONENT.match(" ".join(pending))
            parts = [ATTRIBUTE.match(part) for part in match.group(3).split(" + ")[1:]] if match else [None]
            if not all(parts):
                raise CannotRun(f"unparsed component at line {number}")
            if match.group(2) not in self.masters:
                raise CannotRun(f"unknown master {match.group(2)} of {match.group(1)}")
            place = next(((int(p[3]), int(p[4]), p[5], p[2]) for p in parts if p[2]),
                         (None, None, None, "UNPLACED"))
            self.components[unescape(match.group(1))] = (match.group(2), *place)
            pending = []
        if pending or len(self.components) != count:
            raise CannotRun(f"COMPONENTS holds {len(self.components)} entries, its header says {count}")

    def read_pins(self, count, lines):
        self.ports, self.inputs = set(), set()
        for number, line in lines:
            match = PIN.match(line)
            if not match and not line.startswith("+ "):
                raise CannotRun(f"unparsed pin at line {number}")
            if match:
                self.ports.add(unescape(match.group(1)))
                if "+ DIRECTION INPUT" in match.group(2):
                    self.inputs.add(unescape(match.group(1)))
        if len(self.ports) != count:
            raise CannotRun(f"PINS holds {len(self.ports)} entries, its header says {count}")

    # Only the connections are read. Wiring follows the first "+" of a net.
    def read_nets(self, count, lines):
        self.nets, self.net_of = {}, {}
        self.drivers, self.loads = defaultdict(list), defaultdict(list)
        name, in_head = None, False
        for number, line in lines:
            start = NET_START.match(line) if line.startswith("- ") else None
            more = NET_MORE.match(line) if in_head and line.startswith("(") else None
            if start:
                name = unescape(start.group(1))
                self.nets[name] = []
                text, tail = start.group(2), start.group(3)
            elif more:
                text, tail = more.groups()
            elif name and (line.startswith("+ ") or (not in_head and line.startswith("NEW "))):
                text, tail = "", line
            else:
                raise CannotRun(f"unparsed net at line {number}")
            for inst, pin in CONNECTION.findall(text):
                connection = (unescape(inst), unescape(pin))
                self.nets[name].append(connection)
                self.net_of[connection] = name
                (self.drivers if self.drives(*connection) else self.loads)[name].append(connection)
            in_head = bool(start or more) and not tail
            name = None if line.endswith(";") else name
        if len(self.nets) != count:
            raise CannotRun(f"NETS holds {len(self.nets)} entries, its header says {count}")

    def drives(self, inst, pin):
        if inst == "PIN":
            return pin in self.inputs
        if inst not in self.components or pin not in self.masters[self.master(inst)]["pins"]:
            raise CannotRun(f"net pin {inst} {pin} has no component or LEF pin")
        return self.masters[self.master(inst)]["pins"][pin] == "OUTPUT"

    def master(self, inst):
        return self.components[inst][0]

    def pins(self, inst, direction):
        return [pin for pin, way in self.masters[self.master(inst)]["pins"].items() if way == direction]

    def output_net(self, inst):
        return next((self.net_of.get((inst, pin)) for pin in self.pins(inst, "OUTPUT")), None)

    def is_repeater(self, inst):
        return inst != "PIN" and bool(BUFFER.match(self.master(inst)) or INVERTER.match(self.master(inst)))

    def box(self, inst):
        master, x, y, orient, _ = self.components[inst]
        if x is None:
            raise CannotRun(f"{inst} is not placed")
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units, y / self.units, x / self.units + width, y / self.units + height


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# First cell upstream that is not a repeater, and the inverters passed
def source(layout, inst, pin):
    net, inversions = layout.net_of.get((inst, pin)), 0
    for _ in range(64):
        drivers = layout.drivers.get(net, [])
        if len(drivers) != 1:
            return f"net {net} with {len(drivers)} drivers", inversions
        inst, pin = drivers[0]
        if not layout.is_repeater(inst):
            return f"port {pin}" if inst == "PIN" else inst, inversions
        inversions += bool(INVERTER.match(layout.master(inst)))
        net = layout.net_of.get((inst, layout.pins(inst, "INPUT")[0]))
    return f"a loop at net {net}", inversions


# Scan inputs fed from a net through repeaters, and every other load
def scan_loads(layout, net, depth=0):
    found, stray = [], []
    for inst, pin in layout.loads.get(net, []):
        if inst == "PIN" and pin.startswith("scan_out["):
            found.append(f"port {pin}")
        elif inst != "PIN" and pin == "SI" and SCAN_FLOP.match(layout.master(inst)):
            found.append(inst)
        elif layout.is_repeater(inst) and depth < 16:
            more_found, more_stray = scan_loads(layout, layout.output_net(inst), depth + 1)
            found, stray = found + more_found, stray + more_stray
        else:
            stray.append(f"{inst} {pin}")
    return found, stray


def trace_chain(layout, chain):
    net, flops, seen = layout.net_of.get(("PIN", f"scan_in[{chain}]")), [], set()
    while net not in seen:
        seen.add(net)
        found = scan_loads(layout, net)[0]
        if len(found) != 1 or (found[0].startswith("port ") and found[0] != f"port scan_out[{chain}]"):
            raise ValueError(f"chain {chain} goes to {len(found)} scan inputs after "
                             f"{flops[-1] if flops else 'its scan input'}")
        if found[0].startswith("port "):
            return flops
        flops.append(found[0])
        net = layout.net_of.get((found[0], "QN"))
    raise ValueError(f"chain {chain} loops")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def read_plan(path):
    try:
        plan = json.loads(Path(path).read_text())
        reach, clusters = float(plan["reach_um"]), plan["clusters"]
        for cluster in clusters:
            if ({"name", "kind", "unit", "clock", "cells"} - set(cluster)
                    or cluster["clock"] not in CLOCKS or set(cluster["cells"]) - ROLES):
                raise ValueError(f"cluster {cluster.get('name')} is incomplete or unknown")
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise CannotRun(f"plan {path}: {error}")
    if not clusters:
        raise CannotRun("plan holds no clusters")
    return reach, clusters


def check_cells(layout, clusters, fault):
    planned = set()
    for cluster in clusters:
        problems, missing = [], []
        for role, master in cluster["cells"].items():
            name = f"{cluster['name']}_{role}"
            planned.add(name)
            if name not in layout.components:
                missing.append(role)
            elif layout.master(name) != master:
                problems.append(f"{role} is {layout.master(name)}, planned {master}")
            elif layout.components[name][4] != "FIXED":
                problems.append(f"{role} is {layout.components[name][4]}, not FIXED")
        if missing:
            whole = len(missing) == len(cluster["cells"])
            problems.insert(0, "is missing" if whole else f"lacks {' '.join(missing)}")
        if problems:
            fault("cluster", f"{cluster['name']} {', '.join(problems)}")
    for name in sorted(set(filter(SPARE.match, layout.components)) - planned):
        fault("cluster", f"{name} is not in the plan")


def check_used(layout, cell, use, fault):
    """A spare cell taken into use by a metal-only patch: every input on the
    net that the patch summary gives, the output on its net, and that net
    read by some other cell."""
    for pin, net in use["inputs"].items():
        if layout.net_of.get((cell, pin)) != net:
            fault("used", f"{cell} {pin} is on {layout.net_of.get((cell, pin)) or 'no net'}, "
                  f"the patch summary gives {net}")
    for pin in layout.pins(cell, "INPUT"):
        if pin not in use["inputs"]:
            fault("used", f"{cell} {pin} is not in the patch summary")
    outputs = layout.pins(cell, "OUTPUT")
    net = layout.net_of.get((cell, outputs[0])) if outputs else None
    if net != use["output"]:
        fault("used", f"{cell} drives {net or 'no net'}, the patch summary gives {use['output']}")
    elif len(layout.nets.get(net, [])) < 2:
        fault("used", f"{cell} drives {net}, which nothing reads")


def check_cluster(layout, cluster, cells, domains, fault, used):
    tie, tie_net = f"{cluster['name']}_tie", f"{cluster['name']}_tie_lo"
    allowed = {(tie, "L")}
    for cell in (cell for cell in cells if cell in used):
        check_used(layout, cell, used[cell], fault)
        allowed |= {(cell, pin) for pin, net in used[cell]["inputs"].items() if net == tie_net}
    cells = [cell for cell in cells if cell not in used]
    for cell in cells:
        for pin in ["D"] if "flop" in cell else layout.pins(cell, "INPUT"):
            allowed.add((cell, pin))
            net = layout.net_of.get((cell, pin))
            if net != tie_net:
                fault("tie", f"{cell} {pin} is on {net or 'no net'}, not {tie_net}")
    if layout.drivers.get(tie_net) != [(tie, "L")]:
        fault("tie", f"{tie_net} is not driven by {tie} alone")
    for inst, pin in layout.nets.get(tie_net, []):
        if (inst, pin) not in allowed:
            fault("output", f"{tie} drives {inst} {pin}")

    for cell in (cell for cell in cells if "flop" not in cell):
        for pin in layout.pins(cell, "OUTPUT"):
            net = layout.net_of.get((cell, pin))
            if net and len(layout.nets[net]) > 1:
                fault("output", f"{cell} {pin} drives net {net}")

    for flop in (cell for cell in cells if "flop" in cell):
        found, stray = scan_loads(layout, layout.net_of.get((flop, "QN")))
        if len(found) != 1 or stray:
            fault("output", f"{flop} QN reaches {len(found)} scan inputs"
                  + (f" and {', '.join(stray[:3])}" if stray else ""))

        # Timing repair buffers the enable with inverter pairs as well.
        enable, inversions = source(layout, flop, "SE")
        if enable != "port scan_en" or inversions % 2:
            fault("enable", f"{flop} SE comes from {enable} through {inversions} inverters")
        root, expected = source(layout, flop, "CLK")[0], domains[cluster["clock"]]
        if root != expected:
            fault("clock", f"{flop} CLK comes from {root}, not the {cluster['clock']} root {expected}")


def clock_roots(layout):
    roots = {name: source(layout, name, "CLK")[0]
             for name, (master, *_) in layout.components.items() if REGISTER.match(master)}
    domains = {}
    for clock, pattern in CLOCKS.items():
        counts = Counter(root for name, root in roots.items() if fnmatch.fnmatchcase(name, pattern))
        if not counts:
            raise CannotRun(f"no {pattern} registers to find the {clock} root")
        domains[clock] = counts.most_common(1)[0][0]
    if domains["port_clk"] == domains["ring_clk"]:
        raise CannotRun(f"port and ring registers share the clock root {domains['port_clk']}")
    return roots, domains


def check_chains(layout, flops, fault):
    count = sum(bool(re.match(r"^scan_in\[\d+\]$", port)) for port in layout.ports)
    if not count:
        raise CannotRun("no scan_in ports")
    on_chain = defaultdict(list)
    for chain in range(count):
        try:
            for flop in trace_chain(layout, chain):
                on_chain[flop].append(chain)
        except ValueError as error:
            fault("chain", str(error))
    ring = Counter(c for name, chains in on_chain.items() if name.startswith("u_ring_node.") for c in chains)
    ring_chain = ring.most_common(1)[0][0] if ring else None
    for flop, clock in flops:
        chains = on_chain.get(flop, [])
        if len(chains) != 1:
            fault("chain", f"{flop} is on {len(chains)} chains")
        elif (chains[0] == ring_chain) != (clock == "ring_clk"):
            fault("chain", f"{flop} of {clock} is on chain {chains[0]}, the ring node's chain is {ring_chain}")
    return on_chain, ring_chain


def check_reach(layout, clusters, reach, roots, ring_root, fault):
    centres = []
    for cluster in clusters:
        boxes = [layout.box(f"{cluster['name']}_{role}") for role in cluster["cells"]
                 if f"{cluster['name']}_{role}" in layout.components]
        if boxes:
            x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
            x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2, cluster["clock"] == "ring_clk"))

    distances = []
    for name, (master, *_) in layout.components.items():
        if (SPARE.match(name) or layout.masters[master]["class"].startswith(NOT_LOGIC)
                or any(fnmatch.fnmatchcase(name, pattern) for pattern in OUTSIDE)):
            continue
        x0, y0, x1, y1 = layout.box(name)
        ring_only = roots.get(name) == ring_root
        nearest = sorted(math.hypot(cx - (x0 + x1) / 2, cy - (y0 + y1) / 2)
                         for cx, cy, ring in centres if ring or not ring_only)
        distances.append((nearest[1] if len(nearest) > 1 else math.inf, name))
    if not distances:
        raise CannotRun("no logic cells")
    distances.sort()

    # A lost cluster leaves many cells short, so only the worst are listed.
    beyond = [(distance, name) for distance, name in reversed(distances) if distance > reach]
    for distance, name in beyond[:REACH_LISTED]:
        fault("reach", f"{name} is {distance:.2f} um from its second cluster, over {reach:g} um")
    if len(beyond) > REACH_LISTED:
        fault("reach", f"{len(beyond) - REACH_LISTED} more cells are over {reach:g} um "
              "from their second cluster")
    return distances


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_used(path):
    """Spare cells that a metal-only patch uses, from its summary."""
    if path is None:
        return {}
    try:
        summary = json.loads(Path(path).read_text())
        used = {}
        for use in summary["spare_cells"]:
            if use["cell"] in used:
                raise ValueError(f"{use['cell']} is listed twice")
            used[use["cell"]] = {"inputs": dict(use["inputs"]), "output": str(use["output"])}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise CannotRun(f"patch summary {path}: {error}")
    if not used:
        raise CannotRun(f"patch summary {path} lists no spare cell")
    return used


def run(args, fault):
    for path in [args.def_file, args.plan, *args.lef] + ([args.used] if args.used else []):
        if not Path(path).is_file():
            raise CannotRun(f"{path} does not exist")
    reach, clusters = read_plan(args.plan)
    used = read_used(args.used)
    layout = Layout(args.def_file, read_lef(args.lef))
    check_cells(layout, clusters, fault)
    planned = {f"{cluster['name']}_{role}" for cluster in clusters for role in cluster["cells"]}
    for cell in sorted(set(used) - planned):
        fault("used", f"{cell} of the patch summary is not a spare cell of the plan")
    for cell in sorted(set(used) & planned):
        if "flop" in cell or cell.endswith("_tie"):
            fault("used", f"{cell} of the patch summary is a flop or tie cell, which no patch takes")
    roots, domains = clock_roots(layout)

    flops = []
    for cluster in clusters:
        cells = [f"{cluster['name']}_{role}" for role in cluster["cells"]
                 if f"{cluster['name']}_{role}" in layout.components]
        if not cells:
            continue
        cells = [cell for cell in cells if not cell.endswith("_tie")]
        check_cluster(layout, cluster, cells, domains, fault, used)
        flops += [(cell, cluster["clock"]) for cell in cells if "flop" in cell]
    on_chain, ring_chain = check_chains(layout, flops, fault)
    distances = check_reach(layout, clusters, reach, roots, domains["ring_clk"], fault)

    # Summary
    units = defaultdict(Counter)
    for cluster in clusters:
        names = [f"{cluster['name']}_{role}" for role in cluster["cells"]]
        present = [name for name in names if name in layout.components]
        taken = [name for name in present if name in used]
        units[cluster["unit"]].update(clusters=1, cells=len(present), used=len(taken),
                                      left=len(present) - len(taken))
    print(f"{'Unit':<12} {'Clusters':>8} {'Cells':>6} {'Used':>5} {'Left':>5}")
    for unit, count in sorted(units.items()):
        print(f"{unit:<12} {count['clusters']:>8} {count['cells']:>6} {count['used']:>5} {count['left']:>5}")
    spares = [name for name in layout.components if SPARE.match(name)]
    left = [layout.master(name) for name in spares if name not in used]
    print(f"reserve: {len(spares)} cells, {len(used)} used by the patch, {len(left)} left, "
          f"{sum(m.endswith(SLVT) for m in left)} of them SLVT")
    print(f"clock roots: port_clk {domains['port_clk']}, ring_clk {domains['ring_clk']}")
    worst, worst_cell = distances[-1]
    print(f"second cluster over {len(distances)} logic cells: worst {worst:.2f} um ({worst_cell}), "
          f"95th percentile {distances[int(0.95 * (len(distances) - 1))][0]:.2f} um, reach {reach:g} um")
    print(f"{'Flop':<16} {'Clock':<9} {'Chain':>5}   (ring node chain {ring_chain})")
    for flop, clock in flops:
        print(f"{flop:<16} {clock:<9} {','.join(map(str, on_chain.get(flop, []))) or '-':>5}")
    taken = f", {len(used)} used" if used else ""
    return f"{len(clusters)} clusters, {len(spares)} cells{taken}, second cluster within {worst:.2f} um"


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell reserve of a DEF against its plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="spare_plan.json")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--used", help="summary of a metal-only patch that lists the spare cells it uses")
    args = parser.parse_args()

    faults = []
    try:
        summary = run(args, lambda kind, text: faults.append(f"{kind} {text}"))
    except CannotRun as error:
        faults.append(f"input {error}")
    for text in faults:
        print(f"check_spares: FAIL {text}")
    if faults:
        print(f"check_spares: FAIL, {len(faults)} fault{'s' if len(faults) != 1 else ''}")
        sys.exit(1)
    print(f"check_spares: PASS, {summary}")


if __name__ == "__main__":
    main()
