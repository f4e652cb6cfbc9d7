#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_rtl_mutants.py  Bench runs on mutated copies of the RTL
# ----------------------------------------------------------------------------
import json
import pathlib
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import cell_models  # noqa: E402

# Each case changes one line in a copy of the RTL, as a sign-off mutant does,
# and names the run that must fail and a message that it must print
CASES = {
    "frame_open_next": {
        "file":     "rtl/tosb_intake_buffer.sv",
        "line":     "assign frame_open_next = alloc_ptr != frame_ptr + (TAG_W+1)'(1);",
        "mutant":   "assign frame_open_next = 1'b0;",
        "plusargs": ["+test=workload", "+period_ns=0.941"],
        "expected": "smem_ready=0, expected 1",
    },
    "scan_out_tie": {
        "file":     "rtl/tosb.sv",
        "line":     "assign scan_out = '0;",
        "mutant":   "assign scan_out = 16'h0100;",
        "plusargs": ["+test=resets", "+period_ns=0.941"],
        "expected": "scan_out[8] high after shifts of zeros and of ones",
    },
}
MODELS  = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv",
           "tb/models/fakeregfile_128x64.sv"]
TIMEOUT = 900

if shutil.which("verilator") is None:
    sys.exit("CASE FAIL: verilator not found")
names = sys.argv[1:] or list(CASES)
unknown = [name for name in names if name not in CASES]
if unknown:
    sys.exit(f"CASE FAIL: no case {', '.join(unknown)}; cases are {', '.join(CASES)}")
design = json.load(open("design.json"))
missed = []

for name in names:
    case = CASES[name]
    work = pathlib.Path("build/checks/cases/bench_rtl_mutants") / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # ========================================================================
    # Mutated copy
    # ========================================================================
    rtl = work / "rtl"
    shutil.copytree("rtl", rtl)
    target = rtl / pathlib.Path(case["file"]).name
    text = target.read_text()
    if text.count(case["line"]) != 1:
        sys.exit(f"CASE FAIL: {name}: '{case['line']}' is not once in {case['file']}")
    target.write_text(text.replace(case["line"], case["mutant"]))
    print(f"{name}: {case['file']}: {case['line']} -> {case['mutant']}")

    # ========================================================================
    # Build
    # ========================================================================
    files = [str(rtl / pathlib.Path(path).name) for path in design["files"]]
    sources = ([files[0]] + design["bench"]["files"][:1] + MODELS + cell_models.write_icg(work / "cells")
               + files[1:] + design["bench"]["files"][1:])
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "2",
               "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench"] + sources
    built = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    (work / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print("\n".join(built.stderr.splitlines()[-20:]))
        sys.exit(f"CASE FAIL: {name}: the bench did not build")

    # ========================================================================
    # Run
    # ========================================================================
    run = subprocess.run([str(work / "obj" / "bench")] + case["plusargs"], capture_output=True, text=True,
                         timeout=TIMEOUT)
    (work / "run.log").write_text(run.stdout + run.stderr)
    flagged = [line for line in run.stdout.splitlines() if case["expected"] in line]
    verdict = [line for line in run.stdout.splitlines() if line.startswith("BENCH")]
    print("\n".join(flagged[:3] + verdict))
    if "BENCH FAIL" not in run.stdout or not flagged:
        print(f"{name}: the bench did not fail with '{case['expected']}'")
        missed.append(name)

if missed:
    print(f"CASE FAIL: the bench passed {', '.join(missed)}")
    sys.exit(1)
print(f"CASE PASS: the bench failed on {', '.join(names)}")
