#!/usr/bin/env python3
# ============================================================================
# rtb64_sources.py
# Top, benches and design description of the 64-slot derivative
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="folder of the patched sources")
parser.add_argument("--out", required=True, help="design description to write")
parser.add_argument("--slots", type=int, default=64)
parser.add_argument("--top", default="rtb64")
parser.add_argument("--macro", default="fakeregfile_64x64")
parser.add_argument("--settings", default="flow/rtb64_settings.tcl")
parser.add_argument("--sdc", default="constraints/func_a.sdc")
parser.add_argument("--check-bench", action="append", default=[],
                    help="an own check's bench of the released top, copied with the derivative's top")
args = parser.parse_args()

patched = pathlib.Path(args.patched)
generator = "scripts/rtb64_sources.py"


def fail(message):
    sys.exit(f"rtb64_sources: FAIL, {message}")


# Each rule must match exactly once, so that a changed source stops the
# derivation instead of leaving a top or bench at the wrong size.
def substitute(text, pattern, replacement, name):
    result, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        fail(f"{name}: {count} matches of {pattern!r}, expected 1")
    return result


def banner(text, name, title):
    lines = text.split("\n")
    if not (lines[0].startswith("// ====") and lines[3].startswith("// ====")):
        fail(f"{name} has no banner")
    lines[1] = f"// {name}"
    lines[2] = f"// {title}, written by {generator}"
    return "\n".join(lines)


def derive(source, target, rules, title, origin=None):
    path = (origin or patched) / source
    if not path.is_file():
        fail(f"no file {path}")
    text = path.read_text()
    for pattern, replacement in rules:
        text = substitute(text, pattern, replacement, source)
    text = banner(text, pathlib.Path(target).name, title)
    (patched / target).write_text(text)
    return str(patched / target)


# The description holds twelve runs at most. The over-limit workload takes
# the place of the ring run, which does not depend on the slot count and
# runs as an extra bench of the same top.
RUNS = ["workload", "workload_over", "traffic", "resend", "selective", "rnr", "enable", "resets", "ecc",
        "rate", "window", "errors"]

slots_rule = (r"^(\s*(?:local)?param(?:eter)?\s+int\s+SLOTS\s*=\s*)128\b", rf"\g<1>{args.slots}")

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

top_file = derive("rtl/rtb.sv", f"rtl/{args.top}.sv",
                  [(r"^module rtb\b", f"module {args.top}"), slots_rule],
                  f"Top of the {args.slots}-slot derivative")

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

benches = {}
for source, module in (("tb/rtb_tb.sv", "rtb_tb"),
                       ("tests/rtb_counters_tb.sv", "rtb_counters_tb"),
                       ("tests/rtb_rej_tb.sv", "rtb_rej_tb")):
    folder, name = source.rsplit("/", 1)
    new_module = module.replace("rtb", args.top, 1)
    target = f"{folder}/{name.replace('rtb', args.top, 1)}"
    benches[module] = (new_module, derive(
        source, target,
        [(rf"^module {module}\b", f"module {new_module}"),
         slots_rule,
         (r"^(\s*)rtb(\s+dut\b)", rf"\g<1>{args.top}\g<2>")],
        f"Bench of the {args.slots}-slot derivative"))

# The own checks' benches (reset X-check, scan shift) come from the project,
# unpatched, and take the derivative's top and slot count.
for source in args.check_bench:
    path = pathlib.Path(source)
    rules = [(r"^(\s*)rtb(\s+dut\b)", rf"\g<1>{args.top}\g<2>")]
    if re.search(slots_rule[0], path.read_text(), flags=re.MULTILINE):
        rules.append(slots_rule)
    target = f"tests/{args.top}_{path.name}"
    print(f"rtb64_sources: {path.name} for {args.top} in "
          f"{derive(path.name, target, rules, f'Own check at {args.slots} slots', origin=path.parent)}")

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

with open(patched / "design.json") as source:
    design = json.load(source)

# The patched description names its files under the folder that make copies
# to, so every path is taken over to the folder given here.
tops = [name for name in design["files"] if name.endswith("rtl/rtb.sv")]
if len(tops) != 1:
    fail(f"{patched}/design.json lists {len(tops)} files rtl/rtb.sv, expected 1")
prefix = tops[0][:-len("rtl/rtb.sv")]


def moved(name):
    if not name.startswith(prefix):
        fail(f"{name} in {patched}/design.json is not under {prefix}")
    return str(patched / name[len(prefix):])


design["top"] = args.top
# The store elaborates one wrapper, so the other size's wrapper and its
# macro stay out of the derivative's sources.
wrapper = f"rtl/rtb_sram_{args.slots}x64.sv"
design["files"] = [top_file if name == tops[0] else moved(name) for name in design["files"]
                   if not re.search(r"rtl/rtb_sram_\d+x64\.sv$", name) or name.endswith(wrapper)]
if not any(name.endswith(wrapper) for name in design["files"]):
    fail(f"{patched}/design.json lists no {wrapper}")
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["bench"]["top"], design["bench"]["files"] = benches["rtb_tb"][0], [benches["rtb_tb"][1]]
design["bench"]["plusargs"] = [f"+test={name}" for name in RUNS]
design["macros"] = [args.macro]
design["flow"] = {"config": args.settings, "sdc": [args.sdc]}
design["lineage"] = {
    "kind": "own",
    "documents": [],
    "generated": f"by {generator} from {patched}/design.json; do not edit",
}

with open(args.out, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")

for module, (new_module, path) in benches.items():
    print(f"rtb64_sources: {new_module} in {path}")
print(f"rtb64_sources: {args.top} in {top_file}, design description {args.out}")
