#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain order traced from a stitched netlist
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_COUNT = 9
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rdata_out"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, text):
        self.text = text
        self.master = {}
        self.pins = {}
        self.span = {}
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), clean(match.group(2))
            if master in ("module", "assign"):
                continue
            self.master[name] = master
            self.pins[name] = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.span[name] = match.span(3)

        self.alias = {}
        for left, right in ASSIGN.findall(text):
            self.union(clean(left), clean(right))

        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads[self.net(net)].append((name, pin))

    def union(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.alias[left] = right

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def output(self, name):
        pin = "QN" if "QN" in self.pins[name] else "Y"
        return self.net(self.pins[name][pin])


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace(netlist, chain):
    start = netlist.net(f"scan_in[{chain}]")
    end = netlist.net(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    net = start
    seen = set()
    while net != end:
        if net in seen:
            raise ValueError(f"chain {chain} loops at net {net}")
        seen.add(net)
        loads = netlist.loads.get(net, [])
        scan_loads = [name for name, pin in loads
                      if pin == "SI" and SCAN_FLOP.match(netlist.master[name])]
        if len(scan_loads) > 1:
            raise ValueError(f"chain {chain} forks at net {net} into {scan_loads[:4]}")
        if scan_loads:
            flops.append(scan_loads[0])
            inversions += 1
            net = netlist.output(scan_loads[0])
            continue

        # Buffers and inverters that repair put on the chain
        followed = [name for name, pin in loads if pin == "A"
                    and (BUFFER.match(netlist.master[name]) or INVERTER.match(netlist.master[name]))
                    and reaches(netlist, netlist.output(name), end)]
        if len(followed) != 1:
            last = flops[-1] if flops else f"scan_in[{chain}]"
            raise ValueError(f"chain {chain} is broken after {last} (net {net})")
        if INVERTER.match(netlist.master[followed[0]]):
            inversions += 1
        net = netlist.output(followed[0])
    return flops, inversions


def reaches(netlist, net, end, depth=8):
    if net == end:
        return True
    if depth == 0:
        return False
    for name, pin in netlist.loads.get(net, []):
        if pin == "SI" and SCAN_FLOP.match(netlist.master[name]):
            return True
        if pin == "A" and (BUFFER.match(netlist.master[name]) or INVERTER.match(netlist.master[name])):
            if reaches(netlist, netlist.output(name), end, depth - 1):
                return True
    return False


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_order(path, chains, netlist):
    lines = ["chain\tposition\tinstance\tscan_input"]
    for chain, (flops, _) in enumerate(chains):
        for position, name in enumerate(flops):
            lines.append(f"{chain}\t{position}\t{name}\t{netlist.pins[name]['SI']}")
    path.write_text("\n".join(lines) + "\n")


def write_header(path, chains):
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverts = ", ".join(str(inversions % 2) for _, inversions in chains)
    path.write_text(
        "// Generated by scripts/scan_chains.py from the stitched netlist\n"
        f"localparam int CHAIN_COUNT = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")


# A copy of the netlist in which one flop in the middle of the chain takes
# the scan input of the flop before it, so that flop drops out of the chain.
def write_rewired(path, netlist, chains, chain):
    flops = chains[chain][0]
    middle = len(flops) // 2
    victim, before = flops[middle], flops[middle - 1]
    start, stop = netlist.span[victim]
    body = netlist.text[start:stop]
    old = netlist.pins[victim]["SI"]
    new = netlist.pins[before]["SI"]
    escaped = lambda name: f"\\{name} " if re.search(r"[^\w\[\]]", name) else name
    pattern = re.compile(r"\.SI\(\s*" + re.escape(escaped(old).strip()) + r"\s*\)")
    body, count = pattern.subn(f".SI({escaped(new)})", body)
    if count != 1:
        raise ValueError(f"could not rewire {victim}")
    path.write_text(netlist.text[:start] + body + netlist.text[stop:])
    print(f"scan_chains: {victim} (chain {chain}, position {middle}) now takes {new}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--order", type=Path, help="chain order table (TSV)")
    parser.add_argument("--header", type=Path, help="SystemVerilog include with lengths and inversions")
    parser.add_argument("--forbid", action="append", default=[], metavar="PATTERN",
                        help="instances that must stay off every chain")
    parser.add_argument("--rewire", type=int, metavar="CHAIN", help="write a netlist copy with CHAIN broken")
    parser.add_argument("--output", type=Path, help="netlist copy for --rewire")
    args = parser.parse_args()

    netlist = Netlist(args.netlist.read_text())
    scan_flops = {name for name, master in netlist.master.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        sys.exit(f"scan_chains: no scan flops in {args.netlist}")

    try:
        chains = [trace(netlist, chain) for chain in range(CHAIN_COUNT)]
    except ValueError as error:
        sys.exit(f"scan_chains: {error}")

    # Every scan flop on exactly one chain
    on_chain = [name for flops, _ in chains for name in flops]
    repeated = len(on_chain) - len(set(on_chain))
    missing = sorted(scan_flops - set(on_chain))
    print("chain  length  inverts  first / last")
    for chain, (flops, inversions) in enumerate(chains):
        print(f"{chain:5d}  {len(flops):6d}  {inversions % 2:7d}  {flops[0]} / {flops[-1]}")
    print(f"scan_chains: {len(on_chain)} flops on {CHAIN_COUNT} chains, {len(scan_flops)} scan flops")
    if repeated or missing:
        sys.exit(f"scan_chains: {repeated} flops on two chains, {len(missing)} off every chain"
                 + (f", first {missing[:4]}" if missing else ""))

    if args.order:
        write_order(args.order, chains, netlist)
    if args.header:
        write_header(args.header, chains)
    if args.rewire is not None:
        if not args.output:
            sys.exit("scan_chains: --rewire needs --output")
        write_rewired(args.output, netlist, chains, args.rewire)

    # Flops that the plan keeps off the chains
    forbidden = [(chain, name) for chain, (flops, _) in enumerate(chains) for name in flops
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.forbid)]
    for chain, name in forbidden:
        print(f"scan_chains: {name} is on chain {chain}")
    if forbidden:
        sys.exit(f"scan_chains: {len(forbidden)} flops that must stay off the chains are on them")


if __name__ == "__main__":
    main()
