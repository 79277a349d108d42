#!/usr/bin/env python3
# ============================================================================
# eco2_patch.py
# Metal-only REJ patch of the eight ack decoders
# ============================================================================
"""Finds, in each ack decoder of a routed netlist, the gates that decode the
word type and the pins where the new type decode must enter, and writes the
rewiring onto spare cells as an odb script.

The type-decode cone of a decoder is every net whose function depends on
the word register bits 2, 3 and 15 alone. Its pins on other gates are the
candidate patch points. Each one may take a new function of the three bits
that keeps its old value for every code but REJ (code 10). The registers of
the decoder are simulated on random words, most of them with a good CRC,
against the release 1.4 rule: with REJ, the pointer and clear mask registers
take what RR gives, the queue push what SREJ gives, the discard flag is set
only when both are discarded, and the not-ready state follows RR when RR is
accepted and SREJ otherwise. The smallest set of patch points that matches
the rule on every word is kept, and each new function is built from one or
two gates of the nearest fast spare cluster."""

import argparse
import itertools
import json
import math
import random
import re
import sys
from collections import defaultdict

from eco_patch import Netlist, read_liberty, read_places

W2, W3, W15 = 0xAA, 0xCC, 0xF0
ALL_ROWS = 0xFF
# Rows of the REJ code: bit 2 low, bit 3 high, either value of bit 15
REJ_ROWS = [row for row in range(8) if not row & 1 and row & 2]

# Spare gate kinds, their cluster roles and input pins
KINDS = {
    "nand2": (["nand1", "nand0"], ["A", "B"], lambda a, b: ~(a & b)),
    "nor2": (["nor1", "nor0"], ["A", "B"], lambda a, b: ~(a | b)),
    "inv": (["inv1", "inv0"], ["A"], lambda a: ~a),
    "xor2": (["xor"], ["A", "B"], lambda a, b: a ^ b),
    "aoi22": (["aoi22"], ["A1", "A2", "B1", "B2"], lambda a1, a2, b1, b2: ~((a1 & a2) | (b1 & b2))),
    "oai22": (["oai22"], ["A1", "A2", "B1", "B2"], lambda a1, a2, b1, b2: ~((a1 | a2) & (b1 | b2))),
}
OUTPUT_PIN = "Y"


def fail(message):
    print(f"eco2_patch: FAIL, {message}")
    sys.exit(1)


def frame_check(field):
    fcs = 0xFFFF
    for bit in range(16):
        if (fcs ^ (field >> bit)) & 1:
            fcs = (fcs >> 1) ^ 0x8408
        else:
            fcs >>= 1
    return ~fcs & 0xFFFF


# ----------------------------------------------------------------------------
# Cones of one decoder
# ----------------------------------------------------------------------------

class Decoder:
    def __init__(self, netlist, prefix):
        self.netlist = netlist
        self.prefix = prefix
        library = netlist.library
        self.word_flops = {}
        for name, (cell, pins) in netlist.instances.items():
            match = re.fullmatch(re.escape(prefix) + r"\.word\[(\d+)\](\$.*)?", name)
            if match:
                self.word_flops[int(match.group(1))] = name
        if sorted(self.word_flops) != list(range(32)):
            fail(f"{prefix}: word register has bits {sorted(self.word_flops)}")

        # Output nets of the word register, with their polarity
        self.word_nets = {}
        for bit, name in self.word_flops.items():
            cell, pins = netlist.instances[name]
            for pin, net in pins.items():
                if pin in ("Q", "QN"):
                    self.word_nets[netlist.resolve(net)] = (bit, pin == "QN")

        # Type-decode cone: functions of bits 2, 3 and 15 alone
        self.table = {}
        for net, (bit, inverted) in self.word_nets.items():
            if bit in (2, 3, 15):
                value = {2: W2, 3: W3, 15: W15}[bit]
                self.table[net] = (~value & ALL_ROWS) if inverted else value
        self.cone_gates = []
        grown = True
        while grown:
            grown = False
            for net in list(self.table):
                for instance, _pin in netlist.loads.get(net, []):
                    if instance in self.cone_gates:
                        continue
                    cell, pins = netlist.instances[instance]
                    if library[cell]["state"] or not library[cell]["functions"]:
                        continue
                    inputs = {pin: netlist.resolve(value) for pin, value in pins.items()
                              if pin in library[cell]["inputs"]}
                    if not all(value in self.table for value in inputs.values()):
                        continue
                    self.cone_gates.append(instance)
                    for pin, value in pins.items():
                        if pin in library[cell]["functions"]:
                            names, code = library[cell]["functions"][pin]
                            scope = {name: self.table[inputs[name]] for name in names}
                            self.table[netlist.resolve(value)] = eval(code, {}, scope) & ALL_ROWS
                            grown = True

        # Patch points: pins of logic gates outside the cone on cone nets
        self.points = []
        for net in self.table:
            for instance, pin in netlist.loads.get(net, []):
                cell, _pins = netlist.instances[instance]
                if instance in self.cone_gates or library[cell]["state"]:
                    continue
                self.points.append((instance, pin, net))
        self.points.sort()

        # Registers after the cone, and the gates between
        self.registers = set()
        seen = set()
        frontier = [instance for instance, _pin, _net in self.points]
        while frontier:
            instance = frontier.pop()
            if instance in seen:
                continue
            seen.add(instance)
            cell, pins = netlist.instances[instance]
            for pin, net in pins.items():
                if pin not in library[cell]["outputs"]:
                    continue
                for load, load_pin in netlist.loads.get(netlist.resolve(net), []):
                    load_cell = netlist.instances[load][0]
                    if library[load_cell]["state"]:
                        if load_pin == "D":
                            self.registers.add(load)
                    else:
                        frontier.append(load)
        outside = sorted(name for name in self.registers if not name.startswith(prefix + "."))
        if outside:
            fail(f"{prefix}: the type decode reaches registers outside the decoder, first {outside[:3]}")

        # Gates that feed the registers' D pins, in order
        self.order = []
        placed = set()
        stack = [(netlist.resolve(netlist.instances[name][1]["D"]), False) for name in sorted(self.registers)]
        while stack:
            net, expanded = stack.pop()
            driver = netlist.driver.get(net)
            if driver is None:
                continue
            instance = driver[0]
            cell, pins = netlist.instances[instance]
            if library[cell]["state"] or instance in placed:
                continue
            if expanded:
                placed.add(instance)
                self.order.append(instance)
                continue
            stack.append((net, True))
            for pin, value in pins.items():
                if pin in library[cell]["inputs"]:
                    stack.append((netlist.resolve(value), False))

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    def leaves(self):
        netlist = self.netlist
        library = netlist.library
        found = set()
        for instance in self.order:
            cell, pins = netlist.instances[instance]
            for pin, value in pins.items():
                if pin in library[cell]["inputs"]:
                    net = netlist.resolve(value)
                    driver = netlist.driver.get(net)
                    if driver is None or library[netlist.instances[driver[0]][0]]["state"]:
                        found.add(net)
        return sorted(found)

    def stimulus(self, count, seed):
        """Random leaves, and word registers holding words that are mostly
        supervisory, often REJ and mostly with a good CRC."""
        rng = random.Random(seed)
        mask = (1 << count) - 1
        values = {}
        for net in self.leaves():
            if net in ("const0",):
                values[net] = 0
            elif net in ("const1",):
                values[net] = mask
            else:
                values[net] = rng.getrandbits(count)
        words = []
        for _ in range(count):
            field = rng.getrandbits(16)
            if rng.random() < 0.9:
                field = (field & ~0x3) | 0x1
            code = rng.choice([0, 1, 2, 2, 2, 3])
            field = (field & ~0xC) | (code << 2)
            good = rng.random() < 0.85
            words.append((field, good))
        self.words = words
        self.count = count
        self.mask = mask
        self.base = values

    def word_values(self, substitute=None):
        """Leaf values of the word register. substitute maps a REJ word's code
        and S bit to another (code, S) before the CRC is written."""
        bits = [0] * 32
        rej = 0
        for index, (field, good) in enumerate(self.words):
            if (field >> 2) & 3 == 2:
                rej |= 1 << index
                if substitute is not None:
                    code, s_bit = substitute
                    field = (field & ~0x800C) | (code << 2) | (s_bit << 15)
            crc = frame_check(field) if good else frame_check(field) ^ 1
            word = field | (crc << 16)
            for bit in range(32):
                if (word >> bit) & 1:
                    bits[bit] |= 1 << index
        values = {}
        for net, (bit, inverted) in self.word_nets.items():
            values[net] = (~bits[bit] & self.mask) if inverted else bits[bit]
        return values, rej, bits

    def simulate(self, word_values, overrides=None):
        netlist = self.netlist
        library = netlist.library
        values = dict(self.base)
        values.update(word_values)
        mask = self.mask
        for instance in self.order:
            cell, pins = netlist.instances[instance]
            scope = {}
            for pin, value in pins.items():
                if pin in library[cell]["inputs"]:
                    if overrides and (instance, pin) in overrides:
                        scope[pin] = overrides[(instance, pin)]
                    else:
                        scope[pin] = values.get(netlist.resolve(value), 0)
            for pin, value in pins.items():
                if pin in library[cell]["functions"]:
                    names, code = library[cell]["functions"][pin]
                    values[netlist.resolve(value)] = eval(code, {}, scope) & mask
        return {name: values.get(netlist.resolve(netlist.instances[name][1]["D"]), 0)
                for name in self.registers}

    def row_values(self, bits):
        """Bit-parallel value of each truth-table row of (w2, w3, w15)."""
        mask = self.mask
        literal = {2: bits[2], 3: bits[3], 15: bits[15]}
        rows = []
        for row in range(8):
            value = mask
            for position, bit in ((0, 2), (1, 3), (2, 15)):
                value &= literal[bit] if (row >> position) & 1 else ~literal[bit] & mask
            rows.append(value)
        return rows

    def apply_table(self, table, rows):
        value = 0
        for row in range(8):
            if (table >> row) & 1:
                value |= rows[row]
        return value


def register_role(name, prefix):
    base = name[len(prefix) + 1:].split("$", 1)[0]
    base = re.sub(r"\[\d+\]$", "", base)
    if base in ("clear_mask", "ack_pointer"):
        return "cumulative"
    if base in ("push_valid",):
        return "resend"
    if base == "discard":
        return "discard"
    if base in ("not_ready", "silence"):
        return "not_ready"
    return "unchanged"


def golden(decoder):
    """Next state of each register under the release 1.4 rule."""
    old_words, rej, bits = decoder.word_values()
    old = decoder.simulate(old_words)
    as_rr = decoder.simulate(decoder.word_values((0, 0))[0])
    as_srej = decoder.simulate(decoder.word_values((3, 0))[0])
    discard = [name for name in decoder.registers if register_role(name, decoder.prefix) == "discard"]
    if len(discard) != 1:
        fail(f"{decoder.prefix}: {len(discard)} discard registers")
    rr_discarded = as_rr[discard[0]]
    mask = decoder.mask
    expected = {}
    for name in decoder.registers:
        role = register_role(name, decoder.prefix)
        if role == "cumulative":
            new = as_rr[name]
        elif role == "resend":
            new = as_srej[name]
        elif role == "discard":
            new = as_rr[name] & as_srej[name]
        elif role == "not_ready":
            new = (as_srej[name] & rr_discarded) | (as_rr[name] & ~rr_discarded & mask)
        else:
            new = old[name]
        expected[name] = (new & rej) | (old[name] & ~rej & mask)
    return old_words, bits, rej, old, expected


def errors(result, expected):
    wrong = 0
    for name, value in expected.items():
        wrong |= value ^ result[name]
    return wrong


def wrong_bits(result, expected):
    return sum(bin(value ^ result[name]).count("1") for name, value in expected.items())


# ----------------------------------------------------------------------------
# Search for patch points
# ----------------------------------------------------------------------------

def variants(table):
    """Tables that keep the old rows and change one or both REJ rows."""
    found = []
    for size in (1, 2):
        for rows in itertools.combinations(REJ_ROWS, size):
            new = table
            for row in rows:
                new ^= 1 << row
            found.append(new)
    return found


def search(decoder, words, bits, expected, limit, width):
    rows = decoder.row_values(bits)
    options = []
    for instance, pin, net in decoder.points:
        for table in variants(decoder.table[net]):
            options.append(((instance, pin), net, table))

    # Register bits in error, summed over the registers and the words
    def wrong_with(chosen):
        overrides = {key: decoder.apply_table(table, rows) for key, _net, table in chosen}
        return wrong_bits(decoder.simulate(words, overrides), expected)

    base = wrong_with([])
    print(f"{decoder.prefix}: {len(decoder.cone_gates)} cone gates, {len(decoder.points)} patch points, "
          f"{len(decoder.registers)} registers, {len(decoder.order)} gates simulated, "
          f"{base} register bits wrong on {decoder.count} words before the patch")
    if not base:
        fail(f"{decoder.prefix}: the released decoder already follows the new rule on every word")
    # Beam search: the best few sets of each size are widened by one more
    # patch point, since one point can help only once another has changed.
    beam = [((), base)]
    for size in range(1, limit + 1):
        widened = {}
        for chosen, _score in beam:
            taken = {key for key, _net, _table in chosen}
            for option in options:
                if option[0] in taken:
                    continue
                candidate = tuple(sorted(chosen + (option,)))
                if candidate in widened:
                    continue
                widened[candidate] = wrong_with(list(candidate))
                if not widened[candidate]:
                    return list(candidate)
        beam = sorted(widened.items(), key=lambda item: item[1])[:width]
    fail(f"{decoder.prefix}: no set of up to {limit} patch points follows the new rule")


# ----------------------------------------------------------------------------
# New functions from spare gates
# ----------------------------------------------------------------------------

def build_function(target, sources, kinds_free):
    """One or two spare gates whose output has the target table. sources maps
    a table to a net; kinds_free lists the gate kinds still free."""
    tables = sorted(sources)
    for kind in kinds_free:
        _roles, pins, function = KINDS[kind]
        for inputs in itertools.product(tables, repeat=len(pins)):
            if function(*inputs) & ALL_ROWS == target:
                return [(kind, dict(zip(pins, inputs)))]
    for first in kinds_free:
        _roles, first_pins, first_function = KINDS[first]
        for first_inputs in itertools.product(tables, repeat=len(first_pins)):
            middle = first_function(*first_inputs) & ALL_ROWS
            if middle in sources:
                continue
            rest = list(kinds_free)
            rest.remove(first)
            for second in rest:
                _roles, second_pins, second_function = KINDS[second]
                for second_inputs in itertools.product(tables + [middle], repeat=len(second_pins)):
                    if middle not in second_inputs:
                        continue
                    if second_function(*second_inputs) & ALL_ROWS == target:
                        return [(first, dict(zip(first_pins, first_inputs))),
                                (second, dict(zip(second_pins, second_inputs)), middle)]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--plan", required=True, help="plan of the spare clusters")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="odb script of the rewiring")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--words", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=4, help="most patch points in one decoder")
    parser.add_argument("--width", type=int, default=6, help="sets kept at each size of the search")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    netlist = Netlist(args.netlist, library)
    places, units = read_places(args.def_file)
    plan = json.load(open(args.plan))

    prefixes = sorted({re.sub(r"\.word\[2\](\$.*)?$", "", name) for name in netlist.instances
                       if re.search(r"u_decoder\.word\[2\](\$.*)?$", name)})
    if len(prefixes) != 8:
        fail(f"found {len(prefixes)} ack decoders, expected 8")

    clusters = [cluster for cluster in plan["clusters"] if cluster["kind"] == "fast"]
    used_roles = defaultdict(set)
    summary = {"decoders": [], "spare_cells": [], "nets_changed": [], "words": args.words, "seed": args.seed}
    commands = []
    changed = set()

    for index, prefix in enumerate(prefixes):
        decoder = Decoder(netlist, prefix)
        decoder.stimulus(args.words, args.seed + index)
        words, bits, rej, _old, expected = golden(decoder)
        chosen = search(decoder, words, bits, expected, args.limit, args.width)

        # Where the patch goes: the gates whose pins change
        xs = [places[instance][0] for (instance, _pin), _net, _table in chosen]
        ys = [places[instance][1] for (instance, _pin), _net, _table in chosen]
        centre = (sum(xs) / len(xs) / units, sum(ys) / len(ys) / units)

        # Source nets by table: the cone's nets, and the cluster's tie net.
        # A net driven by a gate and with few loads is taken before a
        # register output, so that the word register's own paths, which run
        # on through the CRC check, keep their load.
        def source_rank(net):
            driver = netlist.driver.get(net)
            from_register = driver is None or library[netlist.instances[driver[0]][0]]["state"]
            return (from_register, len(netlist.loads.get(net, [])), net)

        sources = {}
        for net in sorted(decoder.table, key=source_rank):
            sources.setdefault(decoder.table[net], net)
        targets = sorted({table for _key, _net, table in chosen})

        ranked = sorted(clusters, key=lambda cluster: math.hypot(cluster["x_um"] - centre[0],
                                                                   cluster["y_um"] - centre[1]))
        plan_found = None
        for cluster in ranked:
            name = cluster["name"]
            kinds_free = [kind for kind, (roles, _pins, _function) in KINDS.items()
                          if any(role in cluster["cells"] and role not in used_roles[name] for role in roles)]
            cluster_sources = dict(sources)
            cluster_sources.setdefault(0, f"{name}_tie_lo")
            builds = {}
            taken = defaultdict(int)
            for target in targets:
                if target in sources:
                    builds[target] = []
                    continue
                free = [kind for kind in kinds_free
                        if sum(1 for role in KINDS[kind][0] if role in cluster["cells"]
                               and role not in used_roles[name]) > taken[kind]]
                gates = build_function(target, cluster_sources, free)
                if gates is None:
                    break
                for gate in gates:
                    taken[gate[0]] += 1
                builds[target] = gates
            else:
                plan_found = (cluster, builds, cluster_sources)
                break
        if plan_found is None:
            fail(f"{prefix}: no fast cluster holds the gates for tables {[hex(t) for t in targets]}")
        cluster, builds, cluster_sources = plan_found
        name = cluster["name"]

        # Spare cells by role, SLVT first
        record = {"decoder": prefix, "cluster": name,
                  "cone_gates": len(decoder.cone_gates), "patch_points": [], "gates": [],
                  "words_wrong_before": bin(errors(_old, expected)).count("1")}
        new_net_of = {}
        for target in targets:
            gates = builds[target]
            if not gates:
                new_net_of[target] = sources[target]
                continue
            middle_net = None
            for position, gate in enumerate(gates):
                kind, inputs = gate[0], gate[1]
                roles = [role for role in KINDS[kind][0]
                         if role in cluster["cells"] and role not in used_roles[name]]
                role = roles[0]
                used_roles[name].add(role)
                instance = f"{name}_{role}"
                output = f"eco2_{index}_{target:02x}" + ("" if position == len(gates) - 1 else "_a")
                if len(gates) == 2 and position == 0:
                    middle_net = output
                pins = {}
                for pin, table in inputs.items():
                    if len(gate) == 3 and table == gate[2]:
                        pins[pin] = middle_net
                    else:
                        pins[pin] = cluster_sources[table]
                spare_place = places.get(instance)
                if spare_place is None:
                    fail(f"spare cell {instance} is not in the DEF")
                distance = math.hypot(spare_place[0] / units - centre[0], spare_place[1] / units - centre[1])
                record["gates"].append({"cell": instance, "master": cluster["cells"][role], "role": role,
                                        "inputs": pins, "output": output, "table": f"{target:02x}",
                                        "distance_um": round(distance, 2)})
                summary["spare_cells"].append({"cell": instance, "decoder": prefix, "output": output,
                                               "inputs": pins, "distance_um": round(distance, 2)})
                commands.append(f"eco2_use_spare {instance} {output} {{{' '.join(f'{p} {n}' for p, n in pins.items())}}}")
                changed.update([output, f"{name}_tie_lo"])
                changed.update(net for net in pins.values())
            new_net_of[target] = record["gates"][-1]["output"]

        for (instance, pin), net, table in chosen:
            new_net = new_net_of[table]
            record["patch_points"].append({"cell": instance, "pin": pin, "master": netlist.instances[instance][0],
                                           "old_net": net, "old_table": f"{decoder.table[net]:02x}",
                                           "new_net": new_net, "new_table": f"{table:02x}"})
            commands.append(f"eco2_move_pin {instance} {pin} {new_net}")
            changed.update([net, new_net])
        summary["decoders"].append(record)
        print(f"{prefix}: patch points {[(p['cell'], p['pin']) for p in record['patch_points']]}, "
              f"gates {[(g['cell'], g['distance_um']) for g in record['gates']]}")

    summary["nets_changed"] = sorted(changed)
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco2_patch.py from the release 1.3 netlist; do not edit\n")
        handle.write("\n".join(commands) + "\n")
        handle.write(f"set eco2_changed_nets {{{' '.join(sorted(changed))}}}\n")
    cells = len(summary["spare_cells"])
    print(f"eco2_patch: 8 decoders patched with {cells} spare cells, "
          f"{sum(len(d['patch_points']) for d in summary['decoders'])} patch points, "
          f"{len(changed)} nets changed")


if __name__ == "__main__":
    main()
