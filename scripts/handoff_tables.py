#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py
# Interface tables read from the hand-off views
# ============================================================================

import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

DESIGN = "rtb"
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func_a", "func_b", "scan_shift")
COMMAND = "make handoff-tables"


class ViewError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, key, default=None):
        return self.attributes.get(key, default)


def parse_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(path.read_text())
              if not token.startswith("/*") and not token.startswith("\\")]
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        key = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            words = []
            while tokens[position] != ";":
                words.append(unquote(tokens[position]))
                position += 1
            position += 1
            parent.attributes[key] = " ".join(words)
            return
        if tokens[position] != "(":
            raise ViewError(f"{path}: unparsed statement at '{key} {tokens[position]}'")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(key, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
            return
        parent.attributes[key] = args
        if position < len(tokens) and tokens[position] == ";":
            position += 1

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise ViewError(f"{path}: file ends inside a group") from None
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise ViewError(f"{where}: unparsed numbers '{text[:60]}'") from None


# Linear between the two nearest index points, and beyond the ends along the
# outermost pair, as timers read NLDM tables.
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    fraction = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def lookup(table, templates, point, where):
    if table.name() == "scalar":
        return numbers(table.attribute("values")[0], where)[0]
    template = templates.get(table.name())
    if template is None:
        raise ViewError(f"{where}: unknown table template {table.name()}")
    variables = [template.attribute(f"variable_{axis}") for axis in (1, 2) if template.attribute(f"variable_{axis}")]
    indexes = []
    for axis in range(1, len(variables) + 1):
        index = table.attribute(f"index_{axis}") or template.attribute(f"index_{axis}")
        if not index:
            raise ViewError(f"{where}: table without index_{axis}")
        indexes.append(numbers(index[0], where))
    rows = [numbers(row, where) for row in table.attribute("values") or []]
    if len(variables) == 1 and len(rows) == 1 and len(rows[0]) == len(indexes[0]):
        rows = [[value] for value in rows[0]]
    if len(rows) != len(indexes[0]) or any(len(row) != (len(indexes[1]) if len(indexes) > 1 else 1) for row in rows):
        raise ViewError(f"{where}: table values do not match its indexes")
    try:
        coordinates = [point[variable] for variable in variables]
    except KeyError as error:
        raise ViewError(f"{where}: no operating point for {error}") from None
    column = [interpolate(indexes[1], row, coordinates[1]) if len(indexes) > 1 else row[0] for row in rows]
    return interpolate(indexes[0], column, coordinates[0])


class Arc:
    def __init__(self, pin, group, templates, point, where):
        self.pin = pin
        self.related = group.attribute("related_pin")
        self.kind = group.attribute("timing_type", "combinational")
        # The models hold their early times in the groups with an sdf_cond.
        self.early = group.attribute("sdf_cond") is not None
        self.figures = {}
        for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            for child in group.children(table):
                self.figures[table] = lookup(child, templates, point, f"{where} {self.kind} {table}")
        if not self.figures:
            raise ViewError(f"{where}: {self.kind} arc without a table")

    def largest(self):
        return max(self.figures.values())

    def smallest(self):
        return min(self.figures.values())

    def rising(self):
        if "cell_rise" not in self.figures:
            raise ViewError(f"{self.pin}: {self.kind} arc without cell_rise")
        return self.figures["cell_rise"]


# A bus member takes the bus's attributes and timing unless it has its own.
def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group.name(), group
        elif group.kind == "bus":
            members = group.children("pin")
            if not members:
                raise ViewError(f"bus {group.name()} has no pin groups")
            for member in members:
                merged = Group("pin", member.args)
                merged.attributes = dict(group.attributes, **member.attributes)
                merged.groups = member.groups or group.children("timing")
                yield member.name(), merged


class TimingView:
    def __init__(self, path, slew, load):
        if not path.is_file():
            raise ViewError(f"{path}: missing")
        self.path = path
        library = parse_liberty(path)
        templates = {group.name(): group for group in library.children("lu_table_template")}
        cells = [cell for cell in library.children("cell") if cell.name() == DESIGN]
        if len(cells) != 1:
            raise ViewError(f"{path}: no cell {DESIGN}")
        self.arcs = []
        self.directions = {}
        for pin, group in pins_of(cells[0]):
            self.directions[pin] = group.attribute("direction")
            # The load of an output counts the pin's own capacitance, which
            # stands for the wire inside the block.
            try:
                own = float(group.attribute("capacitance", "0")) if self.directions[pin] == "output" else 0.0
            except ValueError:
                raise ViewError(f"{path}: unparsed capacitance of {pin}") from None
            point = {"input_net_transition": slew, "related_pin_transition": slew,
                     "constrained_pin_transition": slew, "total_output_net_capacitance": own + load}
            for timing in group.children("timing"):
                self.arcs.append(Arc(pin, timing, templates, point, f"{path} pin {pin}"))
        self.pins = set(self.directions)

    def signature(self):
        return sorted((arc.pin, arc.related or "", arc.kind, arc.early) for arc in self.arcs)

    def find(self, pin, kind, related=None, early=None):
        return [arc for arc in self.arcs if arc.pin == pin and arc.kind == kind
                and (related is None or arc.related == related)
                and (early is None or arc.early == early)]


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

SDC_CLOCK = re.compile(r"^create_clock -name (\S+) -period ([\d.]+)", re.M)
SDC_GENERATED = re.compile(
    r"^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\] -divide_by 1 ", re.M)
SDC_UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$", re.M)
SDC_PORT_DELAY = re.compile(
    r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$", re.M)
SDC_MAX_DELAY = re.compile(r"^set_max_delay -ignore_clock_latency\\\n\s+-from (.*?) ([\d.]+)$", re.M | re.S)
SDC_PORT = re.compile(r"\[get_ports \{(\S+)\}\]")
SDC_BRACED = re.compile(r"\{[^{}]*\}")
SDC_UNRESOLVED = re.compile(r"\$|^\s*(source|set)\s")


class Constraints:
    def __init__(self, path):
        if not path.is_file():
            raise ViewError(f"{path}: missing")
        text = path.read_text()
        for number, line in enumerate(text.splitlines(), 1):
            if SDC_UNRESOLVED.search(SDC_BRACED.sub("", line.split("#")[0])):
                raise ViewError(f"{path} line {number}: a variable, source or set, so it is not resolved")
        self.path = path
        self.periods = {name: float(period) for name, period in SDC_CLOCK.findall(text)}
        for name, master in SDC_GENERATED.findall(text):
            if master not in self.periods:
                raise ViewError(f"{path}: generated clock {name} of unknown master {master}")
            self.periods[name] = self.periods[master]
        self.uncertainty = {(kind, clock): float(value) for kind, value, clock in SDC_UNCERTAINTY.findall(text)}
        self.delays = {(port, bound): (clock, float(value))
                       for _, value, clock, bound, port in SDC_PORT_DELAY.findall(text)}
        self.bounds = {}
        for ports, value in SDC_MAX_DELAY.findall(text):
            for port in SDC_PORT.findall(ports):
                self.bounds[port] = float(value)
        if not self.periods or not self.delays:
            raise ViewError(f"{path}: no clocks or no port delays")

    def clock(self, pins):
        clocks = {self.delays[(pin, bound)][0] for pin in pins for bound in ("max", "min")
                  if (pin, bound) in self.delays}
        if len(clocks) != 1:
            raise ViewError(f"{self.path}: {pins[0]} and its group are constrained on {sorted(clocks) or 'no clock'}")
        return clocks.pop()

    # The block's share is the period less the partner's delay and the setup
    # uncertainty, at the tightest pin of the group.
    def budget(self, pins):
        clock = self.clock(pins)
        for pin in pins:
            for bound in ("max", "min"):
                if (pin, bound) not in self.delays:
                    raise ViewError(f"{self.path}: no {bound} delay on {pin}")
        for key in (("setup", clock), ("hold", clock)):
            if key not in self.uncertainty:
                raise ViewError(f"{self.path}: no {key[0]} uncertainty on {clock}")
        outside = max(self.delays[(pin, "max")][1] for pin in pins)
        floor = min(self.delays[(pin, "min")][1] for pin in pins)
        inside = self.periods[clock] - outside - self.uncertainty[("setup", clock)]
        return outside, inside, floor, self.uncertainty[("hold", clock)]

    def bound(self, pins):
        bounds = {self.bounds.get(pin) for pin in pins}
        if None in bounds or len(bounds) != 1:
            raise ViewError(f"{self.path}: {pins[0]} and its group lack one common set_max_delay bound")
        return bounds.pop()


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

class Abstract:
    def __init__(self, path):
        if not path.is_file():
            raise ViewError(f"{path}: missing")
        self.pins = {}
        self.obstructions = {}
        self.size = None
        pin = None
        layer = None
        section = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                self.pins[words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "END" and len(words) == 2 and words[1] in self.pins:
                section = None
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise ViewError(f"{path} line {number}: unparsed RECT") from None
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    self.obstructions.setdefault(layer, []).append(box)
                else:
                    raise ViewError(f"{path} line {number}: RECT outside a pin or OBS")
        if self.size is None or not self.pins or not self.obstructions:
            raise ViewError(f"{path}: no SIZE, pins or obstructions")
        self.signals = {name for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def edge(self, box):
        width, height = self.size
        x0, y0, x1, y1 = box
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        return min(distances, key=distances.get)

    def fully_blocked(self, layer):
        width, height = self.size
        return any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height
                   for x0, y0, x1, y1 in self.obstructions.get(layer, []))


def straps(boxes):
    horizontal = all(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in boxes)
    widths = sorted({round((y1 - y0) if horizontal else (x1 - x0), 3) for x0, y0, x1, y1 in boxes})
    starts = sorted(round(y0 if horizontal else x0, 3) for x0, y0, x1, y1 in boxes)
    pitches = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
    if len(widths) != 1 or len(pitches) > 1:
        raise ViewError(f"straps of uneven width or pitch: widths {widths}, pitches {pitches}")
    return {"count": len(boxes), "direction": "horizontal" if horizontal else "vertical",
            "width": widths[0], "pitch": pitches[0] if pitches else None}


# ----------------------------------------------------------------------------
# Interface groups
# ----------------------------------------------------------------------------

# Each input group is port (a clocked budget), async (bounded from the port,
# no hold check) or static (a strap or test pin that changes only with the
# clocks stopped). The reference is the clock edge that the group's budget
# counts from, as seen in the model.
INPUT_GROUPS = {
    "functional": [
        ("fab_valid, fab_flit", r"fab_(valid|flit\[\d+\])", "port", "port_clk_west"),
        ("ack_*", r"ack_(valid|data)\[\d+\]", "port", "port_clk_east"),
        ("ring_in_*", r"ring_in_(valid|data\[\d+\])", "port", "ring"),
        ("mux_rst_n, port_rst_n, ring_rst_n", r"(mux|port|ring)_rst_n", "async", None),
        ("rate_sel", r"rate_sel", "async", None),
        ("ring_node_id", r"ring_node_id\[\d+\]", "static", None),
    ],
    "scan": [
        ("scan_in[0] to [7]", r"scan_in\[[0-7]\]", "port", "port_clk_west"),
        ("scan_in[8], ring chain", r"scan_in\[8\]", "port", "ring"),
        ("scan_en", r"scan_en", "port", "port_clk_west"),
        ("scan_mode", r"scan_mode", "static", None),
    ],
}
OUTPUT_GROUPS = {
    "functional": [
        ("fab_credit, fab_reset", r"fab_(credit\[\d+\]|reset)", "port_clk_west"),
        ("eg_*", r"eg_[a-z]+(\[\d+\])?", "port_clk_east"),
        ("ring_out_*", r"ring_out_(valid|data\[\d+\])", "ring"),
    ],
    "scan": [
        ("scan_out[0] to [7]", r"scan_out\[[0-7]\]", "port_clk_west"),
        ("scan_out[8], ring chain", r"scan_out\[8\]", "ring"),
    ],
}
CLOCK_PINS = {"pll_a_clk", "pll_b_clk", "ring_clk", "scan_clk", "port_clk_west", "port_clk_east"}

# Port clock master, ring clock and table family of each mode
MODE_CLOCKS = {
    "func_a": ("pll_a_clk", "ring_clk", "functional"),
    "func_b": ("pll_b_clk", "ring_clk", "functional"),
    "scan_shift": ("scan_clk", "scan_clk", "scan"),
}


def members(pins, pattern):
    expression = re.compile(pattern)
    return sorted((pin for pin in pins if expression.fullmatch(pin)), key=natural)


# Early and late delay from the port clock master to each forwarded clock,
# and the shortest and longest insertion of the clock of the ring node,
# rising edges
def reference_delays(view, mode):
    master, ring_clock, family = MODE_CLOCKS[mode]
    delays = {}
    for port in ("port_clk_west", "port_clk_east"):
        early = view.find(port, "combinational", related=master, early=True)
        late = view.find(port, "combinational", related=master, early=False)
        if len(early) != 1 or len(late) != 1:
            raise ViewError(f"{view.path}: expected one early and one late arc from {master} to {port}, "
                            f"found {len(early)} and {len(late)}")
        delays[port] = (early[0].rising(), late[0].rising())
    tree = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arcs = view.find(ring_clock, kind)
        if len(arcs) != 1:
            raise ViewError(f"{view.path}: expected one {kind} arc on {ring_clock}, found {len(arcs)}")
        tree.append(arcs[0].rising())
    delays["ring"] = tuple(tree)
    return delays


def port_row(label, direction, sdc, pins, late, early, macro):
    outside, inside, floor, hold_uncertainty = sdc.budget(pins)
    late_value, late_pin = late
    early_value, early_pin = early
    if direction == "in":
        hold_margin = floor - hold_uncertainty - early_value
    else:
        hold_margin = early_value + floor - hold_uncertainty
    return {"label": label, "direction": direction, "kind": "port", "outside": outside, "inside": inside,
            "late": late_value, "late_pin": late_pin, "early": early_value, "early_pin": early_pin,
            "setup_margin": inside - late_value, "hold_margin": hold_margin,
            "estimate": any(pin in macro for pin in pins)}


def input_rows(view, sdc, mode, delays, macro):
    master, ring_clock, family = MODE_CLOCKS[mode]
    rows = []
    for label, pattern, kind, reference in INPUT_GROUPS[family]:
        pins = members(view.pins, pattern)
        if not pins:
            raise ViewError(f"{view.path}: no pins of {label}")
        clock = ring_clock if reference == "ring" else master
        setups, holds = [], []
        for pin in pins:
            if view.directions[pin] != "input":
                raise ViewError(f"{view.path}: {pin} is not an input")
            related = clock if kind == "port" else None
            setup = view.find(pin, "setup_rising", related=related)
            hold = view.find(pin, "hold_rising", related=related)
            if not setup:
                raise ViewError(f"{view.path}: no setup arc on {pin}")
            if kind == "port" and not hold:
                raise ViewError(f"{view.path}: no hold arc on {pin}")
            if kind != "port" and hold:
                raise ViewError(f"{view.path}: a hold arc on {pin}, which its constraints exclude")
            worst_setup = max(setup, key=Arc.largest)
            setups.append((worst_setup.largest(), pin, worst_setup.related))
            if hold:
                holds.append((max(arc.largest() for arc in hold), pin))
        setup_value, setup_pin, setup_clock = max(setups)
        if kind == "port":
            early, late = delays[reference]
            hold_value, hold_pin = max(holds)
            rows.append(port_row(label, "in", sdc, pins, (setup_value + late, setup_pin),
                                 (hold_value - early, hold_pin), macro))
        else:
            rows.append({"label": label, "direction": "in", "kind": kind, "bound": sdc.bound(pins),
                         "late": setup_value, "late_pin": setup_pin, "clock": setup_clock,
                         "estimate": any(pin in macro for pin in pins)})
    return rows


def output_rows(view, sdc, mode, delays, macro):
    master, ring_clock, family = MODE_CLOCKS[mode]
    rows = []
    for label, pattern, reference in OUTPUT_GROUPS[family]:
        pins = members(view.pins, pattern)
        if not pins:
            raise ViewError(f"{view.path}: no pins of {label}")
        clock = ring_clock if reference == "ring" else master
        latest, earliest = [], []
        for pin in pins:
            if view.directions[pin] != "output":
                raise ViewError(f"{view.path}: {pin} is not an output")
            late = view.find(pin, "rising_edge", related=clock, early=False)
            early = view.find(pin, "rising_edge", related=clock, early=True)
            if len(late) != 1 or len(early) != 1:
                raise ViewError(f"{view.path}: {pin} needs one late and one early clock-to-output arc "
                                f"from {clock}, found {len(late)} and {len(early)}")
            latest.append((late[0].largest(), pin))
            earliest.append((early[0].smallest(), pin))
        reference_early, reference_late = delays[reference]
        late_value, late_pin = max(latest)
        early_value, early_pin = min(earliest)
        rows.append(port_row(label, "out", sdc, pins, (late_value - reference_early, late_pin),
                             (early_value - reference_late, early_pin), macro))
    return rows


# ----------------------------------------------------------------------------
# Macro paths
# ----------------------------------------------------------------------------

def macro_ports(path):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or len(lines[0]) != 2 or lines[0][0] != "macro_ports" or not lines[0][1].isdigit():
        raise ViewError(f"{path}: no macro_ports header")
    ports = set()
    for words in lines[1:]:
        if len(words) != 2 or words[0] not in ("input", "output"):
            raise ViewError(f"{path}: unparsed line '{' '.join(words)}'")
        ports.add(words[1])
    if len(ports) != int(lines[0][1]):
        raise ViewError(f"{path}: header gives {lines[0][1]} ports, {len(ports)} listed")
    return ports


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def ps(value, estimate=False):
    return f"{value:,.1f}".replace("-", "\u2212") + (" *" if estimate else "")


def literal(text):
    return ", ".join(f"``{name.strip()}``" for name in text.split(","))


def interface_table(rows):
    header = ["Ports", "Dir", "Partner", "Block", "Late", "Worst pin", "Early", "Worst pin",
              "Setup margin", "Hold margin"]
    lines = []
    for row in rows:
        estimate = row["estimate"]
        if row["kind"] == "port":
            lines.append([literal(row["label"]), row["direction"], ps(row["outside"]), ps(row["inside"]),
                          ps(row["late"], estimate), f"``{row['late_pin']}``",
                          ps(row["early"], estimate), f"``{row['early_pin']}``",
                          ps(row["setup_margin"], estimate), ps(row["hold_margin"], estimate)])
        else:
            lines.append([literal(row["label"]), row["direction"], row["kind"].replace("async", "asynchronous"),
                          f"{ps(row['bound'])} max", ps(row["late"], estimate),
                          f"``{row['late_pin']}`` to ``{row['clock']}``",
                          "none", "none", "not timed", "not timed"])
    return rst_table(header, lines)


def reference_table(references):
    header = ["Mode", "Corner", "To port_clk_west", "To port_clk_east", "Ring node clock insertion"]
    rows = [[f"``{mode}``", CORNERS[corner]] +
            [f"{ps(delays[key][0])} to {ps(delays[key][1])}" if key in delays else "stopped"
             for key in ("port_clk_west", "port_clk_east", "ring")]
            for (mode, corner), delays in references]
    return rst_table(header, rows)


PIN_GROUPS = [
    ("fab_*", r"fab_.*"),
    ("port_clk_west", r"port_clk_west"),
    ("ack_*", r"ack_.*"),
    ("eg_*", r"eg_.*"),
    ("port_clk_east", r"port_clk_east"),
    ("ring_*", r"ring_(in|out|node)_.*"),
    ("pll_a_clk, pll_b_clk, ring_clk", r"pll_[ab]_clk|ring_clk"),
    ("rate_sel, mux_rst_n, port_rst_n, ring_rst_n", r"rate_sel|(mux|port|ring)_rst_n"),
    ("scan_*", r"scan_.*"),
]


def pin_table(abstract):
    rows = []
    covered = set()
    for label, pattern in PIN_GROUPS:
        names = members(abstract.signals, pattern)
        if not names:
            raise ViewError(f"abstract: no pins of {label}")
        covered.update(names)
        layers, edges = set(), set()
        for name in names:
            if not abstract.pins[name]["shapes"]:
                raise ViewError(f"abstract: pin {name} has no shape")
            for layer, box in abstract.pins[name]["shapes"]:
                layers.add(layer)
                edges.add(abstract.edge(box))
        rows.append([literal(label), f"{len(names):,}", ", ".join(sorted(edges)),
                     ", ".join(sorted(layers, key=natural))])
    left = abstract.signals - covered
    if left:
        raise ViewError(f"abstract: pins in no group, first {sorted(left, key=natural)[:5]}")
    return rst_table(["Pins", "Count", "Edge", "Layers"], rows)


# Supply pins by net, then the straps that the abstract shows only as
# obstructions, whose net it does not name
def supply_table(abstract):
    rows = []
    for name in sorted(set(abstract.pins) - abstract.signals):
        shapes = abstract.pins[name]["shapes"]
        for layer in sorted({layer for layer, _ in shapes}, key=natural):
            rows.append([f"``{name}``", "pin", layer] +
                        strap_cells([box for shape_layer, box in shapes if shape_layer == layer]))
    if not rows:
        raise ViewError("abstract: no supply pins")
    pin_layers = {layer for name in set(abstract.pins) - abstract.signals for layer, _ in abstract.pins[name]["shapes"]}
    for layer in partial_layers(abstract):
        if layer not in pin_layers:
            rows.append(["not named", "obstruction", layer] + strap_cells(abstract.obstructions[layer]))
    return rst_table(["Net", "Kind", "Layer", "Straps", "Direction", "Width", "Pitch"], rows)


def strap_cells(boxes):
    figures = straps(boxes)
    return [str(figures["count"]), figures["direction"], f"{figures['width']:g}",
            f"{figures['pitch']:g}" if figures["pitch"] else "one strap"]


def partial_layers(abstract):
    return [layer for layer in sorted(abstract.obstructions, key=natural)
            if re.fullmatch(r"M\d+", layer) and not abstract.fully_blocked(layer)]


def obstruction_table(abstract):
    rows = []
    for layer in sorted((layer for layer in abstract.obstructions if re.fullmatch(r"M\d+", layer)), key=natural):
        if abstract.fully_blocked(layer):
            rows.append([layer, "whole block", "none"])
            continue
        figures = straps(abstract.obstructions[layer])
        if figures["pitch"] is None:
            raise ViewError(f"abstract: one {layer} obstruction only")
        gap = figures["pitch"] - figures["width"]
        rows.append([layer, f"{figures['count']} {figures['direction']} straps, {figures['width']:g} wide "
                            f"at {figures['pitch']:g} pitch", f"{gap:.3f} between straps"])
    if not rows:
        raise ViewError("abstract: no routing layer obstructed")
    return rst_table(["Layer", "Obstructed", "Free for the top"], rows)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def document(args):
    abstract = Abstract(args.views / f"{DESIGN}.lef")
    timing = []
    references = []
    for mode in MODES:
        sdc = Constraints(args.views / f"{DESIGN}_{mode}.sdc")
        family = MODE_CLOCKS[mode][2]
        signatures = {}
        for corner in CORNERS:
            view = TimingView(args.views / f"{DESIGN}_{mode}_{corner}.lib", args.slew, args.load)
            signatures[corner] = view.signature()
            if view.pins != abstract.signals:
                differ = sorted(view.pins ^ abstract.signals, key=natural)
                raise ViewError(f"{view.path}: pins differ from the abstract's, first {differ[:5]}")
            macro = macro_ports(args.reports / f"views_macro_ports_{mode}_{corner}.txt")
            delays = reference_delays(view, mode)
            references.append(((mode, corner), delays))
            rows = input_rows(view, sdc, mode, delays, macro) + output_rows(view, sdc, mode, delays, macro)
            covered = {pin for groups in (INPUT_GROUPS[family], OUTPUT_GROUPS[family])
                       for group in groups for pin in members(view.pins, group[1])}
            left = view.pins - covered - CLOCK_PINS
            left = {pin for pin in left if pin.startswith("scan_") == (family == "scan")}
            if left:
                raise ViewError(f"{view.path}: pins in no interface group, first {sorted(left, key=natural)[:5]}")
            timing.append((mode, corner, interface_table(rows), any(row["estimate"] for row in rows)))

        # Both corners of a mode come from one netlist and one set of
        # constraints, so a group that one of them lacks was lost.
        slow, fast = (set(signatures[corner]) for corner in CORNERS)
        if signatures["slow"] != signatures["fast"]:
            differ = sorted(slow ^ fast) or ["a repeated arc"]
            raise ViewError(f"the {mode} models differ in their arcs between corners, first {differ[0]}")

    out = [f".. Generated by scripts/handoff_tables.py from the hand-off views with '{args.command}'.",
           "   Do not edit by hand.", "", ".. timing-tables", ""]
    for mode, corner, table, estimates in timing:
        out.append(f"The ports of ``{mode}`` at {CORNERS[corner]} are given below, in ps.")
        if estimates:
            out.append("Figures marked * rest on a path that starts or ends at a macro data pin, "
                       "and are estimates.")
        else:
            out.append("No port path of this mode starts or ends at a macro data pin.")
        out += ["", table, ""]
    width, height = abstract.size
    out += [f"The reference delays below, early to late in ps, are read from the models at "
            f"{args.slew:g} ps transition and {args.load:g} fF beyond each pin's own capacitance.",
            "", reference_table(references), "", ".. abstract-tables", "",
            f"The outline of the abstract is {width:g} x {height:g} um. Its signal pins are grouped "
            "below by interface.",
            "", pin_table(abstract), "",
            "The supply pins of the abstract, and the straps that it shows only as obstructions, "
            "are listed below, in um.",
            "", supply_table(abstract), "",
            "The obstructions on the routing layers are listed below, in um.",
            "", obstruction_table(abstract), "", ".. end-tables", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Write the interface tables of the hand-off views")
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--reports", type=Path, required=True, help="folder of the macro path reports")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    parser.add_argument("--command", default=COMMAND, help="make command named in the file's header")
    parser.add_argument("--design", default="rtb", help="top module, which names the views")
    parser.add_argument("--slew", type=float, default=20.0, help="transition at every input and clock pin, ps")
    parser.add_argument("--load", type=float, default=4.0, help="load beyond each output pin, fF")
    args = parser.parse_args()
    global DESIGN
    DESIGN = args.design

    try:
        text = document(args)
    except (ViewError, OSError) as error:
        sys.exit(f"handoff_tables: FAIL, {error}")
    args.out.write_text(text)
    print(f"handoff_tables: PASS, wrote {args.out}")


if __name__ == "__main__":
    main()
