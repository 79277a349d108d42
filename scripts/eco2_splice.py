#!/usr/bin/env python3
# ============================================================================
# eco2_splice.py
# Routed changed nets into the patched DEF
# ============================================================================
"""Takes the NETS entries of the changed nets from the scratch DEF, where
they were routed alone, and puts them in place of the unwired entries of
the patched DEF. Every other line of the patched DEF is copied as it is."""

import argparse
import re
import sys


def fail(message):
    print(f"eco2_splice: FAIL, {message}")
    sys.exit(1)


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    return match


def entries(body):
    """NETS entries by net name, each from its '- ' line to its ';' line."""
    found = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", body, re.S | re.M):
        name = entry.split(None, 2)[1]
        found[name] = entry
        order.append(name)
    return found, order


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the patch, changed nets unwired")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    patched_text = open(args.patched).read()
    routed_text = open(args.routed).read()
    patched_match = nets_section(patched_text, args.patched)
    patched, order = entries(patched_match.group(2))
    routed, _ = entries(nets_section(routed_text, args.routed).group(2))
    if len(order) != int(patched_match.group(1)):
        fail(f"{args.patched}: {len(order)} NETS entries read, the section says {patched_match.group(1)}")

    spliced = 0
    for name in changed:
        if name not in patched:
            fail(f"changed net {name} is not in {args.patched}")
        old = patched[name]
        if "ROUTED" in old:
            fail(f"changed net {name} still has wiring in {args.patched}")
        if name not in routed:
            fail(f"changed net {name} is not in {args.routed}")
        new = routed[name]
        if connections(old) != connections(new):
            fail(f"net {name} connects other pins in {args.routed}")
        pins = len(connections(new))
        if pins > 1 and "ROUTED" not in new:
            fail(f"changed net {name} with {pins} pins was not routed")
        patched[name] = new
        spliced += 1

    body = "".join(patched[name] for name in order)
    text = patched_text[:patched_match.start(2)] + body + patched_text[patched_match.end(2):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco2_splice: {spliced} changed nets spliced into {args.out}, "
          f"{len(order) - spliced} nets copied from {args.patched}")


if __name__ == "__main__":
    main()
