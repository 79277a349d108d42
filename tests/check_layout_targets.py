#!/usr/bin/env python3
# ============================================================================
# check_layout_targets.py
# Placed design held to floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.03
MACRO_COUNT = 10
SCAN_CHAINS = 9
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# DEF names the orientation MY as FN.
DEF_ORIENT = {"MY": "FN", "R0": "N", "MX": "FS", "R180": "S"}

# Pins that enter or leave the clock tree of a domain.
CLOCK_PORTS = {"port": "pll_a_clk", "ring": "ring_clk"}


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path, variant=None):
    names = ["kit", "macro_lef", "cell_lefs", "tap_master", "utilization", "aspect_limit",
             "die_width", "die_height", "core_margin", "column_sizes", "macro_orient", "macro_halo", "pin_channel",
             "pin_sides", "pin_layers_horizontal", "pin_layers_vertical", "scan_port_chains",
             "signal_layers", "supply_layers"]
    script = "set ::env(BUILD_DIR) . ; set ::env(SYNTH_NETLIST) . ;\n"
    script += "if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7 }\n"
    script += "source %s\n" % path
    if variant:
        script += "source %s\n" % os.path.join(os.path.dirname(path), "%s_settings.tcl" % variant)
    for name in names:
        script += 'puts "%s\\t[string map {\\n { }} $%s]"\n' % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value.strip()
    return settings


def tcl_list(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def tcl_words(text):
    return [braced or bare for braced, bare in tcl_list(text)]


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
    return masters


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return sections, units, die


def unescape(name):
    return name.replace("\\", "")


def read_components(text, units):
    components = {}
    for statement in text.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }
    return components


def read_pins(text, units):
    pins = {}
    for statement in text.split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\w+)", match.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        direction = re.search(r"\+ DIRECTION (\w+)", match.group(3))
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "direction": direction.group(1) if direction else "INOUT",
            "layers": layers,
            "special": "+ SPECIAL" in match.group(3),
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        }
    return pins


def read_nets(text):
    nets = {}
    for statement in text.split(";"):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        nets[unescape(match.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print("%s  %s" % ("pass" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


def check_outline(report, settings, die, components, masters):
    outline = (float(settings["die_width"]), float(settings["die_height"]))
    size = (die[2] - die[0], die[3] - die[1])
    report.check(die[0] == 0 and die[1] == 0 and all(abs(a - b) < 0.0005 for a, b in zip(size, outline)),
                 "die %.3f x %.3f um, fixed outline %.3f x %.3f um" % (size + outline))

    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    report.check(aspect <= float(settings["aspect_limit"]) + 1e-6 and height >= width,
                 "core %.2f x %.2f um, aspect %.3f, east and west the long edges" % (width, height, aspect))

    area = 0.0
    for component in components.values():
        master = masters.get(component["master"])
        if master is None:
            report.check(False, "no LEF for %s" % component["master"])
            return
        if master["class"].startswith("CORE SPACER"):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    target = float(settings["utilization"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 "utilization %.1f%%, target %.0f%% within %.0f points"
                 % (100 * utilization, 100 * target, 100 * UTILIZATION_TOLERANCE))
    return core


def check_macros(report, settings, components, masters, core):
    macros = {name: c for name, c in components.items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    report.check(len(macros) == MACRO_COUNT, "%d macros, %d expected" % (len(macros), MACRO_COUNT))

    orient = DEF_ORIENT[settings["macro_orient"]]
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    boxes = {}
    for name, macro in sorted(macros.items()):
        width, height = masters[macro["master"]]["size"]
        if macro["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        report.check(macro["status"] in ("FIXED", "FIRM") and macro["orient"] == orient,
                     "%s %s %s" % (name, macro["status"], macro["orient"]))
        report.check(macro["halo"] is not None and min(macro["halo"]) >= halo - 1e-6,
                     "%s halo %s um" % (name, macro["halo"]))

    # The pin edge faces east; the channel in front of it reaches the next
    # macro's halo or the core edge.
    for name, box in sorted(boxes.items()):
        reach = core[2]
        for other, other_box in boxes.items():
            if other == name or other_box[0] < box[2]:
                continue
            if other_box[1] < box[3] and box[1] < other_box[3]:
                reach = min(reach, other_box[0] - halo)
        gap = reach - box[2] - halo
        report.check(gap >= channel, "%s pin channel %.2f um, at least %.1f" % (name, gap, channel))

    columns = defaultdict(int)
    for box in boxes.values():
        columns[round(box[0], 2)] += 1
    sizes = [columns[x] for x in sorted(columns)]
    expected = [int(v) for v in tcl_words(settings["column_sizes"])]
    report.check(sizes == expected, "macro columns %s, expected %s" % (sizes, expected))


def check_pins(report, settings, pins, die):
    sides = {}
    words = tcl_words(settings["pin_sides"])
    for side, patterns in zip(words[0::2], words[1::2]):
        for pattern in patterns.split():
            sides[pattern] = side
    edge_layers = {"left": tcl_words(settings["pin_layers_horizontal"]),
                   "right": tcl_words(settings["pin_layers_horizontal"]),
                   "bottom": tcl_words(settings["pin_layers_vertical"]),
                   "top": tcl_words(settings["pin_layers_vertical"])}
    faults = []
    count = 0
    for name, pin in sorted(pins.items()):
        if pin["special"]:
            continue
        count += 1
        expected = None
        for pattern, side in sides.items():
            if re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)) or \
               re.fullmatch(pattern.replace("*", ".*"), name):
                expected = side
                break
        if pin["x"] is None:
            faults.append("%s unplaced" % name)
            continue
        distance = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                    "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
        side = min(distance, key=distance.get)
        if side != expected:
            faults.append("%s on %s, expected %s" % (name, side, expected))
        elif not set(pin["layers"]) <= set(edge_layers[side]):
            faults.append("%s on %s" % (name, "/".join(pin["layers"])))
    report.check(not faults, "%d signal pins on their edges and layers%s"
                 % (count, "" if not faults else ": " + "; ".join(faults[:8])))
    return sides


def check_layers(report, settings, pins):
    signal = tcl_words(settings["signal_layers"])
    supply = tcl_words(settings["supply_layers"])
    report.check(signal[-1] == SIGNAL_TOP_LAYER and signal[0] in LAYER_ORDER,
                 "signal routing %s to %s" % (signal[0], signal[-1]))
    report.check(tuple(supply) == SUPPLY_LAYERS, "supply mesh on %s" % " and ".join(supply))
    top = LAYER_ORDER.index(SIGNAL_TOP_LAYER)
    high = [name for name, pin in pins.items() if not pin["special"]
            and any(LAYER_ORDER.index(layer) > top for layer in pin["layers"] if layer in LAYER_ORDER)]
    report.check(not high, "no signal pin above %s%s" % (SIGNAL_TOP_LAYER, "" if not high else ": " + " ".join(high[:5])))
    supply_pins = [pin for pin in pins.values() if pin["special"]]
    report.check(bool(supply_pins) and all(set(p["layers"]) == {supply[-1]} for p in supply_pins),
                 "supply block pins on %s" % supply[-1])


def clock_ports_of(net, drivers, net_of, masters, components, memo, depth=0):
    # The ports that a clock net reaches backwards through the clock network:
    # buffers, gates and muxes, but not the enables of clock gates.
    if net in memo:
        return memo[net]
    memo[net] = set()
    found = set()
    for inst, pin in drivers.get(net, []):
        if inst == "PIN":
            found.add(pin)
            continue
        master = masters.get(components.get(inst, {}).get("master"), {})
        pins = master.get("pins", {})
        if "CLK" in pins and not components[inst]["master"].startswith("ICG"):
            continue
        for input_pin, direction in pins.items():
            if direction != "INPUT":
                continue
            if components[inst]["master"].startswith("ICG") and input_pin != "CLK":
                continue
            upstream = net_of.get((inst, input_pin))
            if upstream and depth < 40:
                found |= clock_ports_of(upstream, drivers, net_of, masters, components, memo, depth + 1)
    memo[net] = found
    return found


def through_buffers(net, loads, net_of, components):
    # The loads of a net, seen through the buffers, hold cells and inverter
    # pairs that repair put on it.
    reached = []
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in loads.get(current, []):
            master = components.get(inst, {}).get("master", "")
            if inst != "PIN" and master.startswith(("BUF", "HB", "INV")) and pin == "A":
                queue.append(net_of.get((inst, "Y")))
            else:
                reached.append((inst, pin))
    return reached


def check_chains(report, settings, nets, pins, components, masters):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                direction = pins.get(pin, {}).get("direction")
                (drivers if direction == "INPUT" else loads)[net].append((inst, pin))
                continue
            net_of[(inst, pin)] = net
            master = masters.get(components.get(inst, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                drivers[net].append((inst, pin))
            else:
                loads[net].append((inst, pin))

    memo = {}
    port_chains = int(settings["scan_port_chains"])
    for index in range(SCAN_CHAINS):
        domain = "port" if index < port_chains else "ring"
        start = pins.get("scan_in[%d]" % index)
        if start is None:
            report.check(False, "chain %d has no scan_in port" % index)
            continue
        net = start["net"]
        flops = []
        seen = set()
        ends = []
        while net and net not in seen:
            seen.add(net)
            reached = through_buffers(net, loads, net_of, components)
            step = [(inst, pin) for inst, pin in reached if pin == "SI"]
            ends = [pin for inst, pin in reached if inst == "PIN"]
            if not step:
                break
            inst = step[0][0]
            flops.append(inst)
            net = net_of.get((inst, "QN"))
        closed = "scan_out[%d]" % index in ends
        clocks = set()
        for inst in flops:
            clock_net = net_of.get((inst, "CLK"))
            ports = clock_ports_of(clock_net, drivers, net_of, masters, components, memo)
            clocks.add("ring" if CLOCK_PORTS["ring"] in ports else
                       "port" if CLOCK_PORTS["port"] in ports else "none")
        report.check(bool(flops) and closed and clocks == {domain},
                     "chain %d: %d flops from scan_in to %s, clocks %s, expected %s"
                     % (index, len(flops), "scan_out" if closed else "nowhere",
                        "/".join(sorted(clocks)) or "none", domain))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--variant", help="layout variant whose settings follow, as FLOW_VARIANT names it")
    arguments = parser.parse_args()
    def_path = arguments.def_path
    settings = read_settings(arguments.settings, arguments.variant)
    lef_paths = tcl_words(settings["cell_lefs"]) + [settings["macro_lef"]]
    masters = read_lef(lef_paths)
    sections, units, die = def_sections(def_path)
    components = read_components(sections["COMPONENTS"], units)
    pins = read_pins(sections["PINS"], units)
    nets = read_nets(sections["NETS"])

    report = Report()
    core = check_outline(report, settings, die, components, masters)
    if core:
        check_macros(report, settings, components, masters, core)
    check_pins(report, settings, pins, die)
    check_layers(report, settings, pins)
    check_chains(report, settings, nets, pins, components, masters)

    print("%d checks failed" % report.failures if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, subprocess.CalledProcessError, AttributeError, KeyError, ValueError) as error:
        print("FAIL  the check could not run: %s" % error)
        sys.exit(1)
