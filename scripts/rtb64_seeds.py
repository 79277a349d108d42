#!/usr/bin/env python3
# ============================================================================
# rtb64_seeds.py
# Every bench run of the derivative at several seeds
# ============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description written by scripts/rtb64_sources.py")
parser.add_argument("--config", required=True, help="sign-off configuration, whose extra benches run too")
parser.add_argument("--out", required=True, help="build folder, under build/")
parser.add_argument("--seeds", default="1,2,3,4")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--period-ns", default="0.941")
parser.add_argument("--minutes", type=float, default=10.0, help="limit of one run")
parser.add_argument("--only", default="", help="comma-separated bench names (main, counters, rej)")
args = parser.parse_args()


def stop(message):
    sys.exit(f"rtb64_seeds: FAIL, {message}")


out = pathlib.Path(args.out)
if out.resolve().parts[:len(pathlib.Path("build").resolve().parts)] != pathlib.Path("build").resolve().parts:
    stop(f"{out} is not under build/ of the current folder")
if not 1 <= args.jobs <= 4:
    stop(f"--jobs {args.jobs}, expected 1 to 4")
seeds = [int(seed) for seed in args.seeds.split(",")]

# ----------------------------------------------------------------------------
# Benches and runs
# ----------------------------------------------------------------------------

design_path = pathlib.Path(args.design)
if not design_path.is_file():
    stop(f"no design description {design_path}")
design = json.loads(design_path.read_text())

rtl = [pathlib.Path(name) for name in design["files"]]
top_file = next((path for path in rtl if path.stem == design["top"]), None)
if top_file is None:
    stop(f"{design_path} lists no file of its top {design['top']}")
macros = sorted((top_file.parent / "macro").glob("*.sv"))
if not macros:
    stop(f"no macro models in {top_file.parent / 'macro'}")

main_top = design["bench"]["top"]
cases = design["bench"]["data"][0].rstrip("/") + "/"

# The main bench's runs, then each extra bench of the configuration; an
# extra bench of the main bench's top joins its runs.
try:
    with open(args.config, "rb") as source:
        extras = tomllib.load(source).get("extra_bench", [])
except (OSError, tomllib.TOMLDecodeError) as error:
    stop(f"cannot read {args.config}: {error}")
benches = {"main": (main_top, pathlib.Path(design["bench"]["files"][0]),
                    [[entry, f"+cases={cases}"] for entry in design["bench"]["plusargs"]])}
for extra in extras:
    if extra["top"] == main_top:
        benches["main"][2].extend([entry, f"+cases={cases}"] for entry in extra["plusargs"])
        continue
    name = extra["top"][len(main_top[:-len("tb")]):-len("_tb")] or extra["top"]
    benches[name] = (extra["top"], pathlib.Path(extra["files"][0]), [[entry] for entry in extra["plusargs"]])
if args.only:
    benches = {name: benches[name] for name in args.only.split(",")}

for path in [*rtl, *(bench[1] for bench in benches.values())]:
    if not path.is_file():
        stop(f"no file {path}")

# Models of the kit cells that the RTL instantiates
out.mkdir(parents=True, exist_ok=True)
cells = out / "kit_cells.v"
done = subprocess.run([sys.executable, "scripts/kit_cells.py", str(cells), *map(str, rtl)],
                      capture_output=True, text=True)
if done.returncode or not cells.is_file():
    stop(f"no kit cell models: {(done.stdout + done.stderr).strip()}")

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

programs = {}
for name, (top, bench_file, _) in benches.items():
    folder = out / top
    folder.mkdir(parents=True, exist_ok=True)
    program = folder / "bench"
    program.unlink(missing_ok=True)
    obj = folder / "obj"
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--prefix", "Vbench",
               "--top-module", top, "--Mdir", str(obj), "-o", "../bench",
               str(cells), *map(str, macros), *map(str, rtl), str(bench_file)]
    start = time.time()
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if done.returncode == 0:
            done = subprocess.run(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", str(args.jobs),
                                   "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], stdout=log, stderr=subprocess.STDOUT)
    if done.returncode or not program.is_file():
        first = re.search(r"^%Error.*", (folder / "build.log").read_text(), re.M)
        stop(f"{top} does not build: {first[0] if first else 'no program'}; see {folder / 'build.log'}")
    print(f"built {top} in {time.time() - start:.0f} s", flush=True)
    programs[name] = program

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def verdict(output, code):
    """None for a pass, else the reason."""
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0].strip()
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.split("\n")
             if line.strip() and not line.startswith(("FIGURE ", "- "))]
    if code != 0:
        return f"exit {code}"
    if not lines:
        return "no output"
    if lines[-1] != "BENCH PASS":
        return f"last line {lines[-1][:100]!r}"
    return None


def run(job):
    name, test, seed = job
    program = programs[name]
    folder = program.parent
    label = test[0].replace("+test=", "")
    log = folder / f"run.{label}.seed{seed}.log"
    command = [str(program), "+verilator+seed+1", f"+seed={seed}", f"+period_ns={args.period_ns}", *test]
    start = time.time()
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=args.minutes * 60)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace"), "timeout"
    except OSError as error:
        output, code = str(error), "not started"
    seconds = time.time() - start
    log.write_text(output)
    reason = verdict(output, code)
    figures = " ".join(re.findall(r"^FIGURE (\S+ \S+)", output, re.M))
    return name, label, seed, reason, seconds, figures


jobs = [(name, test, seed) for name, (_, _, runs) in benches.items() for test in runs for seed in seeds]
failed = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for name, label, seed, reason, seconds, figures in pool.map(run, jobs):
        state = "PASS" if reason is None else "FAIL"
        failed += reason is not None
        note = f"  {figures}" if figures else ""
        note += f"  {reason}" if reason else ""
        print(f"{name:9} {label:14} seed {seed}  {state}  {seconds:6.1f} s{note}", flush=True)

print(f"{len(jobs) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
