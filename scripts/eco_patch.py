#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch from a resynthesized netlist to a layout
# ============================================================================
"""Compares a resynthesized netlist with the netlist of a routed layout and
writes the edits that make the layout do what the new netlist does.

Nets of both netlists get a number from the functions of the gates before
them, down to register outputs, macro outputs, constants and input ports.
Drive strength, threshold, buffers, delay cells and inverter pairs leave
the number unchanged, so a layout net whose number the new netlist also has
is taken as it is. A register or macro pin whose number differs takes the
new netlist's cone, copied cell by cell down to nets that the layout
already has. Gates that then drive nothing are removed. New registers take
the scan twin of their cell, the clock and scan enable nets of the nearest
register of their clock, and a place in the scan chain link that they
lengthen least."""

import argparse
import os
import subprocess
import tempfile
import gzip
import hashlib
import random
import json
import math
import re
import sys
from collections import defaultdict

CELL_FAMILY = re.compile(r"^(.*?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3",
             "NAND4", "NAND5", "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "MAJI"}


def fail(message):
    print(f"eco_patch: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty: pin directions and state
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            outputs, inputs, clocks = set(), set(), set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{([^{}]*?)direction\s*:\s*\"?(\w+)", body, re.S):
                (outputs if pin.group(3) == "output" else inputs).add(pin.group(1))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{([^{}]*)", body, re.S):
                if re.search(r"\bclock\s*:\s*true", pin.group(2)):
                    clocks.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
                (outputs if bus.group(3) == "output" else inputs).add(bus.group(1) + "[]")
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{([^{}]*?)\bfunction\s*:\s*\"([^\"]*)\"", body, re.S):
                if pin.group(1) in outputs:
                    functions[pin.group(1)] = compile_function(pin.group(3))
            state = bool(re.search(r"\b(ff|latch|statetable|ff_bank)\s*\(|clock_gating_integrated_cell|is_macro_cell|memory\s*\(", body))
            cells[name] = {"outputs": outputs, "inputs": inputs, "clocks": clocks, "state": state, "functions": functions}
    for cell in cells.values():
        for kind in ("outputs", "inputs", "clocks"):
            for name in list(cell[kind]):
                if name.endswith("[]"):
                    cell[kind].discard(name)
                    cell[kind] |= {f"{name[:-2]}[{bit}]" for bit in range(1024)}
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over bit-parallel integers."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    if not names:
        # A tie cell: all zeros or all ones
        expression = "0" if text.strip() == "0" else "-1"
    return names, compile(expression, text, "eval")


# ----------------------------------------------------------------------------
# Verilog netlists as written by synthesis and by the layout tool
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(3)
    ports = {"input": {}, "output": {}}
    instances = {}
    assigns = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if head:
            kind = "input" if head.group(1) == "input" else "output"
            for name in head.group(5).split(","):
                name = plain(name)
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[kind][f"{name}[{bit}]"] = f"{name}[{bit}]"
                else:
                    ports[kind][name] = name
            continue
        if re.match(r"(wire|reg|tri)\b", statement):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        cell = re.match(r"([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\]\.]+)\s*\((.*)\)\s*;?\s*$", statement, re.S)
        if not cell:
            fail(f"{path}: cannot read '{statement[:100]}'")
        pins = {}
        for pin in re.finditer(r"\.\s*([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", cell.group(3), re.S):
            value = pin.group(2)
            if value.startswith("{"):
                bits = [part for part in value.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    if bit.strip():
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif value:
                pins[pin.group(1)] = net_name(value)
        instances[plain(cell.group(2))] = (cell.group(1), pins)
    return ports, instances, assigns


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]", text):
        return "const" + text[-1]
    if text.startswith("\\"):
        part = text.split()
        name = part[0][1:]
        return name + (part[1] if len(part) > 1 else "")
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path, library):
        self.path = path
        ports, instances, assigns = read_netlist(path)
        # Taps and other cells without signal pins play no part
        self.instances = {name: one for name, one in instances.items() if one[1] or one[0] in library}
        self.inputs = set(ports["input"])
        self.outputs = set(ports["output"])
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in library:
                if not pins:
                    continue
                fail(f"{path}: cell {cell} of {name} is in no Liberty file")
            outputs = library[cell]["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net, seen = self.alias[net], seen + 1
        return net

    def is_state(self, name):
        return self.library[self.instances[name][0]]["state"]


# ----------------------------------------------------------------------------
# Functional numbers of nets
# ----------------------------------------------------------------------------

def family(cell):
    match = CELL_FAMILY.match(cell)
    return match.group(1) if match else cell


def register_key(name):
    """Synthesis appends the inferred register kind after '$', which a changed
    enable or reset can alter; the register itself keeps its name."""
    return name.split("$", 1)[0]


class Numbers:
    """Shared numbering of functions, so that equal numbers in two netlists
    mean equal functions of the same registers and ports."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table) + 1)

    def of_netlist(self, netlist):
        numbers = {}
        inverse = {}

        def anchor(net):
            net = netlist.resolve(net)
            if net in ("const0", "const1"):
                return self.number(("const", net[-1]))
            if net in netlist.inputs and net not in netlist.driver:
                return self.number(("port", net))
            return None

        def visit(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in numbers:
                    stack.pop()
                    continue
                fixed = anchor(net)
                if fixed is not None:
                    numbers[net] = fixed
                    stack.pop()
                    continue
                if net not in netlist.driver:
                    numbers[net] = self.number(("open", netlist.path, net))
                    stack.pop()
                    continue
                name, pin = netlist.driver[net]
                cell, pins = netlist.instances[name]
                if netlist.is_state(name):
                    numbers[net] = self.number(("state", register_key(name), pin))
                    stack.pop()
                    continue
                inputs = {p: netlist.resolve(n) for p, n in pins.items() if p in netlist.library[cell]["inputs"]}
                waiting = [n for n in inputs.values() if n not in numbers]
                if waiting:
                    if len(stack) > 200000:
                        fail(f"{netlist.path}: combinational loop near {net}")
                    stack.extend(waiting)
                    continue
                kind = family(cell)
                if kind.startswith("TIEHI"):
                    value = self.number(("const", "1"))
                elif kind.startswith("TIELO"):
                    value = self.number(("const", "0"))
                elif kind in TRANSPARENT and len(inputs) == 1:
                    value = numbers[next(iter(inputs.values()))]
                elif kind == "INV" and len(inputs) == 1:
                    source = numbers[next(iter(inputs.values()))]
                    value = inverse.get(source) or self.number(("INV", source))
                    inverse[value] = source
                    inverse[source] = value
                else:
                    value = self.number((kind, pin, arguments(kind, inputs, numbers)))
                numbers[net] = value
                stack.pop()

        for net in list(netlist.driver) + list(netlist.inputs) + list(netlist.loads) + list(netlist.outputs):
            visit(netlist.resolve(net))
        self.inverse_of = inverse
        return numbers


WIDTH = 1 << 15
MASK = (1 << WIDTH) - 1
RARE = 8


def random_word(key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(seed).getrandbits(WIDTH)


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > WIDTH - RARE


def simulate(netlist):
    """{net: its value over WIDTH random patterns of the register outputs,
    macro outputs and input ports}. The same key gives the same pattern in
    every netlist."""
    values = {}

    def anchor(net):
        if net in ("const0", "const1"):
            return 0 if net == "const0" else MASK
        if net in netlist.inputs and net not in netlist.driver:
            return random_word(("port", net))
        return None

    def visit(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            fixed = anchor(net)
            if fixed is not None or net not in netlist.driver:
                values[net] = fixed if fixed is not None else random_word(("open", netlist.path, net))
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            cell, pins = netlist.instances[name]
            function = netlist.library[cell]["functions"].get(pin)
            if netlist.is_state(name) or function is None:
                values[net] = random_word(("state", register_key(name), pin))
                stack.pop()
                continue
            inputs = {p: netlist.resolve(n) for p, n in pins.items() if p in netlist.library[cell]["inputs"]}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            names, code = function
            scope = {name: values[inputs[name]] if name in inputs else 0 for name in names}
            values[net] = eval(code, {}, scope) & MASK
            stack.pop()

    for net in list(netlist.driver) + list(netlist.inputs) + list(netlist.loads) + list(netlist.outputs):
        visit(netlist.resolve(net))
    return values


def truth_rows(cell, pin, library):
    """On-set rows of a gate output for BLIF, over its input pins in order."""
    names, code = library[cell]["functions"][pin]
    rows = []
    for row in range(1 << len(names)):
        scope = {name: -1 if row >> index & 1 else 0 for index, name in enumerate(names)}
        if eval(code, {}, scope) & 1:
            rows.append("".join("1" if row >> index & 1 else "0" for index in range(len(names))))
    return names, rows


def write_blif(netlist, roots, path, inputs_named):
    """The cones of roots ({output name: net}) as BLIF, cut at registers,
    macros and ports, whose names come from inputs_named."""
    library = netlist.library
    lines, seen, names = [], set(), {}
    used = set()

    def name_of(net):
        return names.setdefault(net, f"n{len(names)}")

    stack = [netlist.resolve(net) for net in roots.values()]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("const0", "const1"):
            lines.append(f".names {name_of(net)}\n" + ("1\n" if net == "const1" else ""))
            continue
        key = None
        if net not in netlist.driver:
            key = ("port", net) if net in netlist.inputs else ("open", netlist.path, net)
        else:
            instance, pin = netlist.driver[net]
            cell, pins = netlist.instances[instance]
            if netlist.is_state(instance) or pin not in library[cell]["functions"]:
                key = ("state", register_key(instance), pin)
        if key is not None:
            source = inputs_named.setdefault(key, f"i{len(inputs_named)}")
            used.add(source)
            lines.append(f".names {source} {name_of(net)}\n1 1\n")
            continue
        pin_names, rows = truth_rows(cell, pin, library)
        sources = [netlist.resolve(pins[name]) if name in pins else "const0" for name in pin_names]
        stack.extend(sources)
        lines.append(f".names {' '.join(name_of(n) for n in sources)} {name_of(net)}\n"
                     + "".join(f"{row} 1\n" for row in rows))
    outputs = [f"{output} {name_of(netlist.resolve(net))}" for output, net in roots.items()]
    return lines, outputs


def same_cones(pairs, layout, new, folder):
    """Proves, cone by cone, which (layout net, new net) pairs are equal;
    returns the indices of the pairs that differ."""
    if not pairs:
        return []
    shared = {}
    files = []
    for side, netlist in (("layout", layout), ("new", new)):
        roots = {f"o{index}": pair[0 if side == "layout" else 1] for index, pair in enumerate(pairs)}
        lines, outputs = write_blif(netlist, roots, None, shared)
        files.append((side, lines, outputs))
    texts = []
    for side, lines, outputs in files:
        text = [f".model {side}", ".inputs " + " ".join(sorted(shared.values())),
                ".outputs " + " ".join(f"o{index}" for index in range(len(pairs)))]
        text += lines
        text += [f".names {net} {output}\n1 1" for output, net in (line.split() for line in outputs)]
        text.append(".end\n")
        texts.append("\n".join(text))
    differ = []

    def prove(indices):
        if not indices:
            return
        paths = []
        for side, text in zip(("layout", "new"), texts):
            path = os.path.join(folder, f"{side}.blif")
            keep = {f"o{index}" for index in indices}
            body = []
            for line in text.split("\n"):
                if line.startswith(".outputs"):
                    line = ".outputs " + " ".join(sorted(keep))
                body.append(line)
            # Outputs that are not kept become internal nets
            open(path, "w").write("\n".join(body))
            paths.append(path)
        result = subprocess.run(["yosys-abc", "-c", f"cec {paths[0]} {paths[1]}"], capture_output=True, text=True, timeout=600)
        words = result.stdout + result.stderr
        if "Networks are equivalent" in words:
            return
        if "NOT EQUIVALENT" not in words.upper() and "are not equivalent" not in words:
            fail(f"equivalence of {len(indices)} cones undecided: {words.strip()[-300:]}")
        if len(indices) == 1:
            differ.append(indices[0])
            return
        half = len(indices) // 2
        prove(indices[:half])
        prove(indices[half:])

    prove(list(range(len(pairs))))
    return differ


def arguments(kind, inputs, numbers):
    if kind in SYMMETRIC:
        return tuple(sorted(numbers[net] for net in inputs.values()))
    groups = defaultdict(list)
    for pin, net in inputs.items():
        letter = re.match(r"[A-Za-z]+", pin).group(0)
        groups[letter].append(numbers[net])
    if re.fullmatch(r"A[OI]+\d+|O[AI]+\d+|AOI\d+|OAI\d+|AO\d+|OA\d+", kind):
        return tuple(sorted((letter.isupper(), len(values), tuple(sorted(values))) for letter, values in groups.items()))
    return tuple(sorted((letter, tuple(sorted(values))) for letter, values in groups.items()))


# ----------------------------------------------------------------------------
# Layout places from DEF
# ----------------------------------------------------------------------------

def read_macros(path, lef_sizes, halo):
    """Boxes of the fixed macros, widened by their halo, in DEF units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if match.group(1) not in lef_sizes:
            continue
        width, height = (round(size * units) for size in lef_sizes[match.group(1)])
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y, margin = int(match.group(2)), int(match.group(3)), round(halo * units)
        boxes.append((x - margin, y - margin, x + width + margin, y + height + margin))
    return boxes


def outside(point, boxes, points=()):
    """A point inside a macro moves out to the side where most of its
    neighbours are, else to the nearer side. The channels between stacked
    macros are too narrow to take logic."""
    x, y = point
    for x1, y1, x2, y2 in boxes:
        if x1 < x < x2 and y1 < y < y2:
            west = sum(p[0] < (x1 + x2) / 2 for p in points)
            east = len(points) - west
            if west != east:
                x = x1 - 500 if west > east else x2 + 500
            else:
                x = x1 - 500 if x - x1 < x2 - x else x2 + 500
    return x, y


def main_group(points, gap):
    """Neighbours that lie in two groups far apart: the larger group, so
    that a cell joins one end of a long connection rather than its middle."""
    if len(points) < 2:
        return points
    best = None
    for axis in (0, 1):
        ordered = sorted(points, key=lambda p: p[axis])
        for index in range(1, len(ordered)):
            width = ordered[index][axis] - ordered[index - 1][axis]
            if best is None or width > best[0]:
                best = (width, ordered[:index], ordered[index:])
    width, first, second = best
    if width < gap:
        return points
    return first if len(first) >= len(second) else second


def read_places(path):
    places = {}
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1), re.S):
        places[plain(match.group(1)).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def make_plan(args, library, new, layout, new_numbers, new_values, layout_numbers, by_number, by_value,
              added_registers, changed, refuted, confirmed):
    plan = {"cells": [], "nets": [], "connect": [], "disconnect": []}
    made, matched = {}, set()
    counter = [0]

    def build(net):
        net = new.resolve(net)
        number = new_numbers[net]
        value = new_values[net]
        if net in made:
            return made[net]
        if number in by_number:
            return by_number[number]
        if not rare(value) and value in by_value and (by_value[value], net) not in refuted:
            before = by_value[value]
            if layout_numbers.get(before) != number:
                matched.add((before, net))
            return before
        if net not in new.driver:
            fail(f"new net {net} has no driver and no layout net")
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        if new.is_state(name):
            fail(f"register output {name}/{pin} has no layout net")
        counter[0] += 1
        instance = f"{args.prefix}{counter[0]}"
        output = f"{args.prefix}net{counter[0]}"
        made[net] = output
        plan["nets"].append(output)
        connections = {pin: output}
        for input_pin, input_net in pins.items():
            if input_pin in library[cell]["inputs"]:
                connections[input_pin] = build(input_net)
        plan["cells"].append({"name": instance, "master": cell, "pins": connections, "source": name})
        return output

    # New registers: their outputs first, since cones refer to them
    register_cells = []
    for index, name in enumerate(added_registers):
        cell, pins = new.instances[name]
        master = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", cell)
        if master == cell:
            fail(f"new register {name} is a {cell}, which has no scan twin here")
        connections = {}
        for pin, net in pins.items():
            if pin in library[cell]["outputs"]:
                output = f"{args.prefix}q{index + 1}"
                plan["nets"].append(output)
                made[new.resolve(net)] = output
                connections[pin] = output
        # A new register keeps the name that synthesis gave it, so that the
        # equivalence checks pair it with the resynthesized netlist. The
        # database keeps brackets in names escaped, as in the layout's own.
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        register_cells.append({"name": escaped, "master": master, "pins": connections,
                               "source": name, "clock": new.resolve(pins["CLK"])})
    for entry in register_cells:
        cell, pins = new.instances[entry["source"]]
        for pin, net in pins.items():
            if pin in library[cell]["inputs"] and pin not in library[cell]["clocks"]:
                entry["pins"][pin] = build(net)
    for target, pin, net in changed:
        plan["disconnect"].append((target, pin))
        plan["connect"].append((target, pin, build(net)))
    plan["cells"].extend(register_cells)
    return plan, register_cells, matched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--settings", help="flow settings that give macro_halo and scan_exclude")
    parser.add_argument("--macro-halo", type=float, default=0.0)
    parser.add_argument("--proofs", help="file that keeps the proofs of a run for the next")
    parser.add_argument("--scan-exclude", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    if args.settings:
        text = open(args.settings).read()
        halo = re.search(r"^set\s+macro_halo\s+([\d.]+)", text, re.M)
        excluded = re.search(r"^set\s+scan_exclude\s+\{([^}]*)\}", text, re.M)
        if not halo or not excluded:
            fail(f"{args.settings} gives no macro_halo or scan_exclude")
        args.macro_halo = float(halo.group(1))
        args.scan_exclude += excluded.group(1).split()

    library = read_liberty(args.lib)
    new = Netlist(args.new, library)
    layout = Netlist(args.layout, library)
    places, units = read_places(args.def_file)
    sizes = {}
    for lef in args.macro_lef:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    macro_boxes = read_macros(args.def_file, sizes, args.macro_halo)

    shared = Numbers()
    layout_numbers = shared.of_netlist(layout)
    new_numbers = shared.of_netlist(new)
    layout_values = simulate(layout)
    new_values = simulate(new)

    # A number's layout net: the one nearest its source, so that new loads
    # join ahead of hold and delay cells
    depth = {}
    for net in layout.driver:
        steps, here = 0, net
        while here in layout.driver and steps < 50:
            cell = layout.instances[layout.driver[here][0]][0]
            if family(cell) not in TRANSPARENT:
                break
            name = layout.driver[here][0]
            here = layout.resolve(layout.instances[name][1].get("A", ""))
            steps += 1
        depth[net] = steps
    by_number, by_value = {}, {}
    for net, number in layout_numbers.items():
        if net in layout.outputs and net not in layout.driver:
            continue
        if net in layout.inputs:
            # Loads take the port buffer's output, never the port itself
            continue
        best = by_number.get(number)
        if best is None or (depth.get(net, 0), net) < (depth.get(best, 0), best):
            by_number[number] = net
        value = layout_values[net]
        if not rare(value):
            best = by_value.get(value)
            if best is None or (depth.get(net, 0), net) < (depth.get(best, 0), best):
                by_value[value] = net

    layout_state = {register_key(name): name for name in layout.instances if layout.is_state(name)}
    new_state = {register_key(name): name for name in new.instances if new.is_state(name)}
    removed_registers = sorted(set(layout_state) - set(new_state))
    if removed_registers:
        fail(f"registers of the layout that the new netlist lacks: {removed_registers[:10]}")

    # Changed inputs of registers and macros, and new registers
    changed, doubtful = [], []
    added_registers = []
    for key, name in sorted(new_state.items()):
        cell, pins = new.instances[name]
        if key not in layout_state:
            added_registers.append(name)
            continue
        target = layout_state[key]
        layout_cell, layout_pins = layout.instances[target]
        for pin, net in sorted(pins.items()):
            if pin not in library[cell]["inputs"] or pin in library[cell]["clocks"]:
                continue
            net = new.resolve(net)
            if pin not in layout_pins:
                fail(f"{target} has no pin {pin}")
            before = layout.resolve(layout_pins[pin])
            if layout_values[before] != new_values[net]:
                changed.append((target, pin, net))
            elif layout_numbers[before] != new_numbers[net]:
                # Equal on the patterns but unlike in form: a rare difference
                # (an address decode, say) can hide there, so it is proved
                doubtful.append((target, pin, net, before))
    # Proofs depend only on the two netlists, so a run may reuse them
    key = hashlib.sha256(open(args.new, "rb").read() + open(args.layout, "rb").read()).hexdigest()
    cache = {}
    if args.proofs and os.path.exists(args.proofs):
        cache = json.load(open(args.proofs))
        if cache.get("key") != key:
            cache = {}
    if "differ" in cache:
        differ = cache["differ"]
    else:
        with tempfile.TemporaryDirectory() as folder:
            differ = same_cones([(before, net) for _, _, net, before in doubtful], layout, new, folder)
    changed += [doubtful[index][:3] for index in differ]
    print(f"eco_patch: {len(doubtful)} register inputs equal on the patterns but unlike in form proved, "
          f"{len(differ)} of them changed")
    for port in sorted(new.outputs):
        if port.startswith("scan_out"):
            continue
        if new_values.get(new.resolve(port)) != layout_values.get(layout.resolve(port)):
            fail(f"output {port} changes, which this patch does not handle")

    # Cones of the new netlist, down to nets that the layout has. A layout
    # net that only the patterns match is taken once a proof confirms it, so
    # the plan is made again until no such match is refuted.
    refuted = {tuple(pair) for pair in cache.get("refuted", [])}
    confirmed = {tuple(pair) for pair in cache.get("confirmed", [])}
    for attempt in range(20):
        plan, register_cells, matched = make_plan(args, library, new, layout, new_numbers, new_values,
                                                  layout_numbers, dict(by_number), dict(by_value),
                                                  added_registers, changed, refuted, confirmed)
        unproved = sorted(matched - confirmed)
        if not unproved:
            break
        with tempfile.TemporaryDirectory() as folder:
            wrong = same_cones(unproved, layout, new, folder)
        refuted |= {unproved[index] for index in wrong}
        confirmed |= set(unproved) - refuted
        print(f"eco_patch: plan {attempt + 1}, {len(unproved)} shared nets proved, {len(wrong)} refuted")
    else:
        fail("the plan did not settle in 20 rounds")
    if args.proofs:
        json.dump({"key": key, "differ": differ, "refuted": sorted(refuted), "confirmed": sorted(confirmed)},
                  open(args.proofs, "w"))

    # Dead gates after the changed pins are moved. Cells without outputs
    # (antenna diodes) go with the net they sit on.
    def outputs_of(instance):
        cell, pins = layout.instances[instance]
        return [layout.resolve(n) for p, n in pins.items() if p in library[cell]["outputs"]]

    live_loads = defaultdict(set)
    for net, pins in layout.loads.items():
        for instance, pin in pins:
            if outputs_of(instance):
                live_loads[layout.resolve(net)].add((instance, pin))
    for target, pin in plan["disconnect"]:
        live_loads[layout.resolve(layout.instances[target][1][pin])].discard((target, pin))
    used_nets = {net for entry in plan["cells"] for net in entry["pins"].values()}
    used_nets |= {net for _, _, net in plan["connect"]}
    dead, removed = set(), []
    queue = [layout.resolve(layout.instances[t][1][p]) for t, p in plan["disconnect"]]
    while queue:
        net = queue.pop()
        if net in used_nets or net in layout.outputs or net not in layout.driver or live_loads[net]:
            continue
        instance, _ = layout.driver[net]
        if instance in dead or layout.is_state(instance):
            continue
        if any(live_loads[n] or n in used_nets or n in layout.outputs for n in outputs_of(instance)):
            continue
        dead.add(instance)
        removed.append(instance)
        cell, pins = layout.instances[instance]
        for pin, input_net in pins.items():
            if pin in library[cell]["inputs"]:
                input_net = layout.resolve(input_net)
                live_loads[input_net].discard((instance, pin))
                queue.append(input_net)
    dead_nets = {n for instance in dead for n in outputs_of(instance)}
    for net in dead_nets:
        for instance, pin in layout.loads.get(net, []):
            if not outputs_of(instance) and instance not in dead:
                dead.add(instance)
                removed.append(instance)

    # Places. A new cell is drawn to the driver of each layout net that it
    # reads, to the register pins that it feeds, and to the new cells on its
    # nets. After a few rounds of means, each cell moves next to the
    # neighbour nearest its mean, so that a chain between two distant groups
    # ends up at one of them rather than along the way, over the macros.
    # A layout net that a buffer tree repeats is tapped where the tree comes
    # nearest the new cell. Delay cells' outputs are not tapped.
    taps = defaultdict(list)
    for net, number in layout_numbers.items():
        if net in layout.driver and net not in layout.inputs:
            driver = layout.driver[net][0]
            if driver in places and driver not in dead and not family(layout.instances[driver][0]).startswith("HB"):
                taps[number].append(net)
    location = {}
    for round_number in range(2):
        anchors = defaultdict(list)
        for entry in plan["cells"]:
            for pin, net in entry["pins"].items():
                # A buffer tree pulls only once its tap is chosen
                if round_number == 0 and len(taps.get(layout_numbers.get(net), [])) > 1:
                    continue
                if net in layout.driver and layout.driver[net][0] in places and layout.driver[net][0] not in dead:
                    anchors[entry["name"]].append(places[layout.driver[net][0]])
        for target, pin, source in plan["connect"]:
            for entry in plan["cells"]:
                if source in entry["pins"].values() and target in places:
                    anchors[entry["name"]].append(places[target])
        new_pins = defaultdict(list)
        for entry in plan["cells"]:
            for net in entry["pins"].values():
                new_pins[net].append(entry["name"])

        def neighbours(entry):
            points = list(anchors[entry["name"]])
            for net in entry["pins"].values():
                points += [location[other] for other in new_pins[net] if other != entry["name"] and other in location]
            return points

        for _ in range(30):
            for entry in plan["cells"]:
                points = main_group(neighbours(entry), 20 * units)
                if points:
                    location[entry["name"]] = outside((sum(p[0] for p in points) / len(points),
                                                       sum(p[1] for p in points) / len(points)), macro_boxes, points)
        for _ in range(3):
            for entry in plan["cells"]:
                points = neighbours(entry)
                if points and entry["name"] in location:
                    here = location[entry["name"]]
                    location[entry["name"]] = min(points, key=lambda p: math.dist(p, here))

        for entry in plan["cells"]:
            here = location.get(entry["name"])
            if here is None:
                continue
            for pin, net in list(entry["pins"].items()):
                choices = taps.get(layout_numbers.get(net), [])
                if net in layout.driver and len(choices) > 1 and pin in library[entry["master"]]["inputs"]:
                    entry["pins"][pin] = min(choices, key=lambda n: (math.dist(places[layout.driver[n][0]], here), n))
    for entry in plan["cells"]:
        if entry["name"] not in location:
            fail(f"no place for {entry['name']}")

    # Clock, scan enable and chain place of new registers
    layout_clock_number = {}
    for key, name in layout_state.items():
        cell, pins = layout.instances[name]
        if "SE" in pins and "CLK" in pins and key in new_state:
            layout_clock_number[name] = new.resolve(new.instances[new_state[key]][1].get("CLK", ""))
    chain_next = {}
    for name in layout_clock_number:
        cell, pins = layout.instances[name]
        if "SI" not in pins:
            continue
        source = layout.resolve(pins["SI"])
        steps = 0
        while source in layout.driver and steps < 20:
            driver, pin = layout.driver[source]
            if layout.is_state(driver):
                if driver in layout_clock_number:
                    chain_next[driver] = name
                break
            source = layout.resolve(layout.instances[driver][1].get("A", ""))
            steps += 1
    fresh, scan_input = {}, {}
    for entry in register_cells:
        here = location[entry["name"]]
        same = [n for n, clock in layout_clock_number.items() if clock == entry["clock"] and n in places]
        if not same:
            fail(f"no register of the clock of {entry['source']} in the layout")
        nearest = min(same, key=lambda n: math.dist(places[n], here))
        entry["pins"]["CLK"] = layout.resolve(layout.instances[nearest][1]["CLK"])
        entry["pins"]["SE"] = layout.resolve(layout.instances[nearest][1]["SE"])
        best = None
        for first, second in chain_next.items():
            if first not in places or second not in places:
                continue
            if any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), register_key(first)) for pattern in args.scan_exclude):
                continue
            cost = math.dist(places[first], here) + math.dist(here, places[second]) - math.dist(places[first], places[second])
            if best is None or cost < best[0]:
                best = (cost, first, second)
        _, first, second = best
        entry["chain"] = [first, second]
        if second in fresh:
            entry["pins"]["SI"] = fresh[second]["pins"]["SI"]
            fresh[second]["pins"]["SI"] = entry["pins"]["QN"]
        else:
            entry["pins"]["SI"] = scan_input.get(second, layout.resolve(layout.instances[second][1]["SI"]))
            scan_input[second] = entry["pins"]["QN"]
        fresh[entry["name"]] = entry
        chain_next[first] = entry["name"]
        chain_next[entry["name"]] = second
        places[entry["name"]] = here

    for second, net in sorted(scan_input.items()):
        plan["disconnect"].append((second, "SI"))
        plan["connect"].append((second, "SI", net))

    # Tcl for the layout session
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py; do not edit\n")
        out.write(f"# new netlist {args.new}\n# layout netlist {args.layout}\n\n")
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\nset eco_touched {}\n\n")
        out.write("proc eco_net {name} {\n    set net [$::block findNet $name]\n"
                  "    if {$net eq \"NULL\"} { set net [odb::dbNet_create $::block $name] }\n"
                  "    lappend ::eco_touched $name\n    return $net\n}\n\n")
        out.write("proc eco_inst {name} {\n    set inst [$::block findInst $name]\n"
                  "    if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }\n    return $inst\n}\n\n")
        out.write("# Removed gates\n")
        for instance in removed:
            out.write(f"set inst [eco_inst {{{instance}}}]\n"
                      "foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\"} { lappend eco_touched [[$iterm getNet] getName] } }\n"
                      "odb::dbInst_destroy $inst\n")
        out.write("\n# Moved pins\n")
        for target, pin in plan["disconnect"]:
            out.write(f"set iterm [[eco_inst {{{target}}}] findITerm {pin}]\n"
                      "if {[$iterm getNet] ne \"NULL\"} { lappend eco_touched [[$iterm getNet] getName] }\n"
                      "$iterm disconnect\n")
        out.write("\n# New cells\n")
        for entry in plan["cells"]:
            x, y = location[entry["name"]]
            out.write(f"set master [$db findMaster {entry['master']}]\n"
                      f"if {{$master eq \"NULL\"}} {{ error \"eco: no master {entry['master']}\" }}\n"
                      f"set inst [odb::dbInst_create $block $master {{{entry['name']}}}]\n"
                      f"$inst setLocation {int(x)} {int(y)}\n$inst setPlacementStatus PLACED\n")
            for pin, net in sorted(entry["pins"].items()):
                out.write(f"[$inst findITerm {pin}] connect [eco_net {{{net}}}]\n")
        out.write("\n# Reconnected pins\n")
        for target, pin, net in plan["connect"]:
            out.write(f"[[eco_inst {{{target}}}] findITerm {pin}] connect [eco_net {{{net}}}]\n")
        out.write("\n# Nets left without pins\n"
                  "foreach name [lsort -unique $eco_touched] {\n    set net [$block findNet $name]\n"
                  "    if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n"
                  "        odb::dbNet_destroy $net\n    }\n}\n")

    summary = {
        "changed_pins": [f"{t}/{p}" for t, p, _ in changed],
        "added_registers": [entry["name"] for entry in register_cells],
        "scan_links": {entry["name"]: entry["chain"] for entry in register_cells},
        "cells_added": len(plan["cells"]),
        "cells_added_by_master": dict(sorted(defaultdict(int, {}).items())),
        "cells_removed": len(removed),
        "removed": removed,
    }
    touched = {net for entry in plan["cells"] for net in entry["pins"].values()}
    touched |= {net for _, _, net in plan["connect"]}
    touched |= {layout.resolve(layout.instances[target][1][pin]) for target, pin in plan["disconnect"] if target in layout.instances}
    for instance in removed:
        cell, pins = layout.instances[instance]
        touched |= {layout.resolve(net) for pin, net in pins.items() if pin in library[cell]["inputs"] | library[cell]["outputs"]}
    summary["nets_touched"] = len(touched)
    by_master = defaultdict(int)
    for entry in plan["cells"]:
        by_master[entry["master"]] += 1
    summary["cells_added_by_master"] = dict(sorted(by_master.items()))
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco_patch: {len(changed)} changed pins on {len({t for t, _, _ in changed})} registers, "
          f"{len(register_cells)} new registers, {len(plan['cells'])} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
