#!/usr/bin/env python3
# ============================================================================
# equiv_slots.py
# Sequential equivalence of two RTL trees at one slot count
# ============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="folder with design.json and rtl/ of the reference")
parser.add_argument("--revised", required=True, help="folder with design.json and rtl/ of the revised RTL")
parser.add_argument("--cells", required=True, help="simulation models of the kit cells in the RTL")
parser.add_argument("--slots", type=int, default=128)
parser.add_argument("--top", default="rtb")
parser.add_argument("--macro", default="fakeregfile_128x64")
parser.add_argument("--work", required=True, help="folder for the miter, logs and result")
parser.add_argument("--seconds", type=int, default=1800, help="budget of the proof")
args = parser.parse_args()

work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
result_file = work / "result.txt"
result_file.unlink(missing_ok=True)
start = time.time()


def finish(verdict, detail):
    line = f"equiv_slots: {verdict}, {detail} ({int(time.time() - start)} s)"
    result_file.write_text(line + "\n")
    print(line)
    sys.exit(0 if verdict == "PASS" else 1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The file list of each tree is taken from its own design description, with
# the folder that make copies to replaced by the tree given here.
def sources(folder):
    folder = pathlib.Path(folder).resolve()
    description = folder / "design.json"
    if not description.is_file():
        finish("FAIL", f"no design description {description}")
    files = []
    for name in json.loads(description.read_text())["files"]:
        local = folder / name[name.index("rtl/"):]
        if not local.is_file():
            finish("FAIL", f"no file {local}")
        files.append(str(local))
    macro = folder / "rtl" / "macro" / f"{args.macro}.sv"
    if not macro.is_file():
        finish("FAIL", f"no macro model {macro}")
    return files + [str(macro)]


cells = pathlib.Path(args.cells).resolve()
if not cells.is_file():
    finish("FAIL", f"no cell models {cells}")
cell_names = re.findall(r"^module\s+(\w+)", cells.read_text(), flags=re.MULTILINE)
black_boxes = [args.macro] + cell_names

# ----------------------------------------------------------------------------
# Black boxes and compared points
# ----------------------------------------------------------------------------

# The macros and the kit cells stay black boxes. After flattening every box
# becomes ports of the top (its outputs inputs, its inputs outputs), so the
# two sides share the box outputs and are compared at the box inputs. Names
# lose any unindexed generate scope, because the revised store places its
# wrapper one such scope deeper.
def read_side(name, files):
    options = " ".join(f"--blackboxed-module {box}" for box in black_boxes)
    return "\n".join([
        "design -reset",
        f"read_slang --top {args.top} -G SLOTS={args.slots} {options} {' '.join(files)} {cells}",
        f"hierarchy -top {args.top}",
        "proc",
        "memory -nomap",
        "memory_map",
        "flatten",
        "opt_clean",
        f"tee -q -o {work}/{name}_boxes.txt select -list {' '.join(f't:{box}' for box in black_boxes)}",
        f"tee -q -o {work}/{name}_macros.txt select -list t:{args.macro}",
    ])


def run_yosys(script_name, text):
    script = work / script_name
    script.write_text(text + "\n")
    log = script.with_suffix(".log")
    with open(log, "w") as output:
        try:
            status = subprocess.run(["yosys", "-m", "slang", "-q", "-l", str(log.with_suffix(".full.log")), "-s", str(script)],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=args.seconds).returncode
        except subprocess.TimeoutExpired:
            finish("FAIL", f"{script} ran past {args.seconds} s")
    if status != 0:
        print(log.read_text()[-3000:])
        finish("FAIL", f"yosys stopped in {script} with exit {status}")


def canonical(box):
    name = box.split("/", 1)[1] if "/" in box else box
    return ".".join(part for part in name.split(".") if not re.fullmatch(r"gen_\w+", part))


sides = {"reference": sources(args.reference), "revised": sources(args.revised)}

for name, files in sides.items():
    run_yosys(f"{name}_boxes.ys", read_side(name, files))


def listed(path):
    return [line.strip() for line in path.read_text().split("\n") if line.strip()]


# Box cells first, then the ports that evert makes of their nets
renames = {}
for name in sides:
    if not listed(work / f"{name}_macros.txt"):
        finish("FAIL", f"no {args.macro} in the {name} design")
    boxes = listed(work / f"{name}_boxes.txt")
    renames[name] = {box.split("/", 1)[1]: canonical(box) for box in boxes}

for name, files in sides.items():
    steps = [read_side(name, files), f"cd {args.top}"]
    steps += [f"rename {cell} {new}" for cell, new in renames[name].items() if cell != new]
    steps += [
        "cd ..",
        "expose -evert",
        f"tee -q -o {work}/{name}_ports.txt select -list {args.top}/x:*",
        f"rename {args.top} {name}",
        f"write_rtlil {work}/{name}.il",
    ]
    run_yosys(f"{name}.ys", "\n".join(steps))

ports = {}
for name in sides:
    listing = [port.split("/", 1)[1] for port in listed(work / f"{name}_ports.txt")]
    ports[name] = {port: canonical(port) for port in listing}
    if len(set(ports[name].values())) != len(listing):
        finish("FAIL", f"port names of the {name} side collide after renaming")
if sorted(ports["reference"].values()) != sorted(ports["revised"].values()):
    only = set(ports["reference"].values()) ^ set(ports["revised"].values())
    finish("FAIL", f"ports differ between the sides: {sorted(only)[:4]}")

steps = ["design -reset"]
for name in sides:
    steps.append(f"read_rtlil {work}/{name}.il")
    steps.append(f"cd {name}")
    steps += [f"rename {port} {new}" for port, new in ports[name].items() if port != new]
    steps.append("cd ..")
# Signals of the same name are paired, and the pairs are proven together by
# induction over the registers.
steps += [
    "equiv_make reference revised equiv",
    "hierarchy -top equiv",
    "async2sync",
    "equiv_simple -seq 5",
    "equiv_induct -seq 5",
    f"tee -o {work}/status.txt equiv_status",
]
run_yosys("equiv.ys", "\n".join(steps))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

status = (work / "status.txt").read_text()
counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
if "Equivalence successfully proven" in status:
    total = re.search(r"Found (\d+) \$equiv cells", status)
    finish("PASS", f"{args.top} at SLOTS = {args.slots}, {total.group(1) if total else 'all'} compared points proven")
if counts:
    finish("FAIL", f"{args.top} at SLOTS = {args.slots}, {counts.group(2)} of "
           f"{int(counts.group(1)) + int(counts.group(2))} compared points unproven, see {work}/status.txt")
finish("FAIL", f"no verdict in {work}/status.txt")
