#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_gate.py  Memory BIST through APB and TAP on a netlist
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

BENCH       = "scripts/bist_gate_tb.sv"
MODELS      = {"fakeram_256x128": "tb/models/fakeram_256x128.sv",
               "fakeram7_128x64": "tb/models/fakeram7_128x64.sv",
               "fakeregfile_128x64": "tb/models/fakeregfile_128x64.sv"}
PACKAGE     = "tb/tosb_tb_pkg.sv"
PATHS       = ("apb", "tap")
MACROS      = 14
CYCLE_LIMIT = 40000
ID_APB      = 0x0B5B0002
ID_TAP      = 0x20B5B001
TIMEOUT     = 5400
CLOCK_TO_OUTPUT_NS = 0.05

FAIL_NAMES = [f"element bank {bank}" for bank in range(8)] + [f"scale tile {tile}" for tile in range(2)] + \
             [f"accumulator file {file}" for file in range(4)]


def fail(text):
    print(f"FAIL  bist gate: {text}")
    sys.exit(1)


arguments = argparse.ArgumentParser()
arguments.add_argument("--netlist", required=True)
arguments.add_argument("--work", default="build/checks/bist_gate")
arguments.add_argument("--model", action="append", default=[], metavar="MACRO=FILE",
                       help="simulate FILE as the model of MACRO")
arguments.add_argument("--path", action="append", choices=PATHS, help="start paths to run (default both)")
arguments.add_argument("--plusarg", action="append", default=[], help="extra plusarg for the simulation")
arguments.add_argument("--jobs", type=int, default=2)
arguments.add_argument("--id-apb", default=f"0x{ID_APB:08X}", help="expected ID register")
arguments.add_argument("--id-tap", default=f"0x{ID_TAP:08X}", help="expected IDCODE")
options = arguments.parse_args()

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
if not pathlib.Path(options.netlist).is_file():
    fail(f"no netlist {options.netlist}")

models = dict(MODELS)
for entry in options.model:
    macro, _, path = entry.partition("=")
    if macro not in models or not pathlib.Path(path).is_file():
        fail(f"bad model replacement {entry}")
    models[macro] = path
    print(f"note: {macro} simulated with {path}")

work = pathlib.Path(options.work)
work.mkdir(parents=True, exist_ok=True)

# ============================================================================
# Compile
# ============================================================================
cells = cell_models.write_library(work / "cells", options.netlist, CLOCK_TO_OUTPUT_NS)
image = work / "bist_gate.vvp"
command = ["iverilog", "-g2012", "-s", "bist_gate_tb", "-o", str(image), PACKAGE] + list(models.values()) + \
          [options.netlist] + cells + [BENCH]
compiled = subprocess.run(command, capture_output=True, text=True)
errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
if compiled.returncode != 0 or errors:
    print("\n".join(errors[:20] or compiled.stderr.splitlines()[-20:]))
    fail("iverilog could not build the simulation")


# ============================================================================
# Runs
# ============================================================================
def simulate(path):
    log = work / f"bist_{path}.log"
    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+start={path}"] + [f"+{arg}" for arg in options.plusarg],
                             capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {TIMEOUT} s\n")
        return path, None, f"simulation ran past {TIMEOUT} s"
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "BIST-GATE DONE" not in run.stdout:
        return path, None, f"simulation stopped early (exit {run.returncode}), see {log}"
    return path, run.stdout, None


paths = options.path or list(PATHS)
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
    outcomes = list(pool.map(simulate, paths))

# ============================================================================
# Judge
# ============================================================================
def field(text, name):
    match = re.search(rf"^RESULT {name} (\S+)$", text, re.M)
    if match is None:
        return None
    try:
        return int(match.group(1), 0)
    except ValueError:
        return None


def bits(value, count):
    return [index for index in range(count) if value >> index & 1]


print(f"netlist  {options.netlist}")
print(f"clocks   core_clk 0.941 ns, apb_pclk 5 ns (200 MHz), tap_tck 20 ns (50 MHz)")
print()
print(f"{'start':<5}  {'done':>4}  {'pass':>4}  {'fail bits':<12}  {'BIST_CYCLES':>11}  {'core cycles':>11}  "
      f"{'PCLK':>5}  {'TCK':>4}  {'polls':>5}  result")
failures = 0
for path, text, problem in outcomes:
    if problem is not None:
        failures += 1
        print(f"{path:<5}  {problem}")
        continue
    errors = [line for line in text.splitlines() if line.startswith("BIST-GATE ERROR")]
    names = ("apb_status", "apb_fail", "apb_cycles", "tap_status", "core_cycles", "apb_clock_cycles",
             "tap_clock_cycles", "polls")
    values = {name: field(text, name) for name in names}
    missing = [name for name, value in values.items() if value is None]
    identity = re.search(r"^ID apb 0x(\S+)$", text, re.M), re.search(r"^ID tap 0x(\S+)$", text, re.M)
    if missing or None in identity:
        failures += 1
        print(f"{path:<5}  unreadable result ({', '.join(missing) or 'ID'}), see {work}/bist_{path}.log")
        continue

    status = values["apb_status"]
    tap = values["tap_status"]
    done, passed = status >> 1 & 1, status >> 2 & 1
    fail_bits = values["apb_fail"] & ((1 << MACROS) - 1)
    problems = list(errors)
    if int(identity[0].group(1), 16) != int(options.id_apb, 16) or int(identity[1].group(1), 16) != int(options.id_tap, 16):
        problems.append(f"identification read {identity[0].group(1)} over APB and {identity[1].group(1)} "
                        "through the TAP")
    if status & 1 or not done or not passed:
        problems.append(f"BIST_STATUS 0x{status:08x}: BUSY {status & 1}, DONE {done}, PASS {passed}")
    if fail_bits:
        problems.append("fail bits set: " + ", ".join(FAIL_NAMES[index] for index in bits(fail_bits, MACROS)))
    if tap & 0x7 != status & 0x7 or tap >> 3 & ((1 << MACROS) - 1) != fail_bits or tap >> 17:
        problems.append(f"TAP status 0x{tap:08x} disagrees with APB status 0x{status:08x} and fail 0x{fail_bits:04x}")
    if not values["apb_cycles"] < CYCLE_LIMIT or not values["core_cycles"] < CYCLE_LIMIT:
        problems.append(f"BIST took {values['apb_cycles']} cycles, {values['core_cycles']} to the result, "
                        f"against {CYCLE_LIMIT}")
    failures += bool(problems)
    print(f"{path:<5}  {done:>4}  {passed:>4}  0x{fail_bits:04x}{'':6}  {values['apb_cycles']:>11}  "
          f"{values['core_cycles']:>11}  {values['apb_clock_cycles']:>5}  {values['tap_clock_cycles']:>4}  "
          f"{values['polls']:>5}  {'FAIL' if problems else 'PASS'}")
    for problem in problems:
        print(f"       {problem}")

print()
print(f"bist_gate: {len(outcomes)} runs, {failures} failed")
sys.exit(1 if failures else 0)
