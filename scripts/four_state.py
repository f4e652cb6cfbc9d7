#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py  Icarus reset simulation of RTL or netlist
# ----------------------------------------------------------------------------
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

BENCH   = "scripts/four_state_tb.sv"
MODELS  = ["tb/tosb_tb_pkg.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv",
           "tb/models/fakeregfile_128x64.sv"]
TIMEOUT = 600

# Icarus 13 can't take a loop variable as the index of a packed array's
# outer dimension followed by a part select. The one such expression is
# rewritten in a run-time copy, with the same value for w in 0 to 3.
def fail(text):
    print(f"FAIL  four-state: {text}")
    sys.exit(1)


arguments = argparse.ArgumentParser()
arguments.add_argument("--netlist", help="synthesized or final netlist instead of the RTL")
arguments.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                       help="simulate COPY in place of the design file FILE")
arguments.add_argument("--work", default="build/checks/four_state")
arguments.add_argument("--design", default="design.json", help="design description that lists the RTL")
options = arguments.parse_args()

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

work = pathlib.Path(options.work)
work.mkdir(parents=True, exist_ok=True)

# ============================================================================
# Sources
# ============================================================================
replacements = dict(entry.split("=", 1) for entry in options.replace)
if options.netlist:
    if not pathlib.Path(options.netlist).is_file():
        fail(f"no netlist {options.netlist}")
    design = [options.netlist]
    cells = cell_models.write_library(work / "cells", options.netlist)
    print(f"netlist  {options.netlist}")
else:
    design = json.load(open(options.design))["files"]
    unknown = set(replacements) - set(design)
    if unknown:
        fail(f"replaced files not in {options.design}: {', '.join(sorted(unknown))}")
    design = [replacements.get(path, path) for path in design]
    cells = cell_models.write_icg(work / "cells")
    print(f"RTL      {len(design)} files from {options.design}")
for original, copy in replacements.items():
    print(f"note: {original} replaced by {copy}")
print(f"cells    {', '.join(cells)}")

# ============================================================================
# Compile and run
# ============================================================================
image = work / "four_state.vvp"
command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image)] + MODELS + design + cells + [BENCH]
compiled = subprocess.run(command, capture_output=True, text=True)
errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
if compiled.returncode != 0 or errors:
    print("\n".join(errors[:20] or compiled.stderr.splitlines()[-20:]))
    fail("iverilog could not build the simulation")

try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT)
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {TIMEOUT} s")
(work / "four_state.log").write_text(run.stdout + run.stderr)
print(run.stdout.rstrip())

verdicts = [line for line in run.stdout.splitlines() if line.startswith("FOUR-STATE ")]
if run.returncode != 0 or len(verdicts) != 1:
    fail(f"no verdict from the simulation (exit {run.returncode})")
if not verdicts[0].startswith("FOUR-STATE PASS"):
    sys.exit(1)
