#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py
# Hold buffers of each repair, by path class
# ============================================================================

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUT = re.compile(r"^(dout|rd_out|Q)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    stripped = stripped[2 + len(current):].lstrip()
                if current is not None:
                    head = stripped.split("+", 1)[0]
                    for inst, pin in CONNECTION.findall(head):
                        nets[current].append((inst, pin))
                    if "+" in stripped or stripped.endswith(";"):
                        current = None
    if not components or not nets:
        sys.exit(f"hold_buffers: no components or nets read from {path}")
    return components, nets


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.components, nets = read_def(path)
        self.net_of = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for net, terms in nets.items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def is_output(self, inst, pin):
        if inst == "PIN":
            return not pin.startswith(("port_clk_", "scan_out", "eg_", "fab_credit", "fab_reset", "ring_out"))
        master = self.components.get(inst, "")
        if master.startswith("fakeregfile"):
            return bool(MACRO_OUTPUT.match(pin))
        return pin in OUTPUT_PINS

    def input_port(self, inst):
        net = self.net_of.get((inst, "A"))
        driver = self.driver.get(net, ("?", "?"))
        return driver[1] if driver[0] == "PIN" else "?"

    def is_hold(self, inst):
        return inst.startswith("hold")

    def endpoints(self, inst):
        found = []
        stack = [inst]
        while stack:
            buffer = stack.pop()
            net = self.net_of.get((buffer, "Y"))
            for load in self.loads.get(net, []):
                if self.is_hold(load[0]):
                    stack.append(load[0])
                else:
                    found.append(load)
        return found

    def source(self, inst):
        seen = set()
        while self.is_hold(inst) and inst not in seen:
            seen.add(inst)
            net = self.net_of.get((inst, "A"))
            driver = self.driver.get(net)
            if driver is None:
                return ("?", "?")
            inst = driver[0]
            if not self.is_hold(inst):
                return driver
        return ("?", "?")


def path_class(layout, source, endpoint):
    inst, pin = endpoint
    source_inst = unescape(source[0])
    source_name = source_inst + "/" + source[1]
    end_name = unescape(inst)
    if source[0] == "PIN" or source_inst.startswith("input"):
        port = source[1] if source[0] == "PIN" else layout.input_port(source[0])
        if port.startswith("scan_en"):
            return "scan enable"
        if port.startswith("scan_in"):
            return "scan input"
        return "input port capture"
    if pin == "SE" or "scan_en" in source_name or "scan_mode" in source_name:
        return "scan enable"
    if not end_name.startswith("u_ring_node") and source_inst.startswith("u_ring_node"):
        return "ring node to port, shift"
    if pin == "SI":
        return "scan input"
    if layout.components.get(inst, "").startswith("fakeregfile"):
        return "macro input"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description="count the hold buffers that each repair adds")
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=DEF of each stage in flow order, the first before any repair")
    parser.add_argument("--final", required=True, help="DEF whose connectivity classifies the buffers")
    parser.add_argument("--area", action="append", default=[], help="MASTER=UM2 of buffer masters")
    args = parser.parse_args()

    stages = [item.split("=", 1) for item in args.stage]
    final = Layout(args.final)
    area = {name: float(value) for name, value in (item.split("=", 1) for item in args.area)}

    previous = None
    rows = []
    for name, path in stages:
        components, _ = read_def(path)
        holds = {inst for inst in components if inst.startswith("hold")}
        others = {inst for inst in components if re.match(r"^(rebuffer|split|load_slew|wire|max_cap)", inst)}
        if previous is not None:
            added = holds - previous[0]
            removed = previous[0] - holds
            added_other = others - previous[1]
            classes = collections.Counter()
            masters = collections.Counter()
            for inst in added:
                if inst not in final.components:
                    classes["removed later"] += 1
                    continue
                masters[final.components[inst]] += 1
                endpoint = final.endpoints(inst)
                source = final.source(inst)
                kinds = {path_class(final, source, end) for end in endpoint} or {"no load"}
                classes[sorted(kinds)[0] if len(kinds) == 1 else "shared"] += 1
            rows.append((name, len(added), len(removed), len(added_other), classes, masters))
        previous = (holds, others)

    total = 0
    for name, added, removed, other, classes, masters in rows:
        total += added
        print(f"stage {name}: hold buffers added {added}, removed {removed}, other repair buffers added {other}")
        for kind, count in sorted(classes.items(), key=lambda item: -item[1]):
            print(f"stage {name}:   {kind:28s} {count}")
        cells = ", ".join(f"{master} {count}" for master, count in masters.most_common())
        print(f"stage {name}:   masters {cells}")
        if area:
            missing = [master for master in masters if master not in area]
            if missing:
                sys.exit(f"hold_buffers: no area given for {missing}")
            print(f"stage {name}:   area {sum(area[m] * n for m, n in masters.items()):.1f} um2")
    print(f"total hold buffers added {total}")


if __name__ == "__main__":
    main()
