#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_clear_mutant.py  Bench on wrong variants of the clear
# ----------------------------------------------------------------------------
import json
import pathlib
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import cell_models  # noqa: E402

# Each case changes one line of the RTL and names a message that a
# run must print. The run is framing, which holds the clear cases, unless the
# case names another.
CASES = {
    # At the ports this variant matches a design that counts each frame error
    # one core edge sooner, which no rule excludes, and the bench passes it
    "same_edge_error_dropped": {
        "file":     "rtl/tosb_intake_frame.sv",
        "line":     "frame_errors <= {15'd0, frame_error};",
        "mutant":   "frame_errors <= '0;",
        "expected": "FRAME_ERRORS",
    },
    "revision_1_id": {
        "file":     "rtl/tosb_apb_regs.sv",
        "line":     "localparam logic [31:0] ID_VALUE          = 32'h0B5B_0002;",
        "mutant":   "localparam logic [31:0] ID_VALUE          = 32'h0B5B_0001;",
        "expected": "APB ID 0x0b5b0001, expected 0x0B5B0002",
    },
    "revision_1_idcode": {
        "file":     "rtl/tosb_tap.sv",
        "line":     "localparam logic [31:0] IDCODE_VALUE   = 32'h20B5_B001;",
        "mutant":   "localparam logic [31:0] IDCODE_VALUE   = 32'h10B5_B001;",
        "expected": "TAP IDCODE 0x10b5b001 (version 1), expected 0x20B5B001",
    },
    "clear_ignored": {
        "file":     "rtl/tosb_apb_regs.sv",
        "line":     "assign write_clear = pready && psel && penable && pwrite && (word == WORD_FRAME_ERRORS);",
        "mutant":   "assign write_clear = 1'b0;",
        "expected": "apb_pclk cycles after a clear",
    },
    "clear_on_data": {
        "file":     "rtl/tosb_apb_regs.sv",
        "line":     "assign write_clear = pready && psel && penable && pwrite && (word == WORD_FRAME_ERRORS);",
        "mutant":   "assign write_clear = pready && psel && penable && pwrite && (word == WORD_FRAME_ERRORS) && pwdata[0];",
        "expected": "apb_pclk cycles after a clear",
    },
    "clear_unmasked": {
        "file":     "rtl/tosb_test.sv",
        "line":     ".toggle         (apb_clear_toggle),\n    .source_reset_n (apb_presetn),",
        "mutant":   ".toggle         (apb_clear_toggle),\n    .source_reset_n (1'b1),",
        "expected": "APB reset with the clear toggle at 1",
    },
    "start_unmasked": {
        "file":     "rtl/tosb_test.sv",
        "line":     ".toggle         (apb_start_toggle),\n    .source_reset_n (apb_presetn),",
        "mutant":   ".toggle         (apb_start_toggle),\n    .source_reset_n (1'b1),",
        "test":     "resets",
        "expected": "BIST_CTRL written just before apb_presetn fell",
    },
}
MODELS   = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv",
            "tb/models/fakeregfile_128x64.sv"]
PERIOD   = "+period_ns=0.941"
TIMEOUT  = 900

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
    work = pathlib.Path("build/checks/cases/bench_clear_mutant") / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # ========================================================================
    # Mutated copy
    # ========================================================================
    source = work / "src"
    shutil.copytree("rtl", source / "rtl")
    shutil.copytree("tb", source / "tb")
    target = source / case["file"]
    text = target.read_text()
    if text.count(case["line"]) != 1:
        sys.exit(f"CASE FAIL: {name}: '{case['line']}' is not once in {case['file']}")
    target.write_text(text.replace(case["line"], case["mutant"]))
    print(f"{name}: {case['file']}: {' '.join(case['line'].split())} -> {' '.join(case['mutant'].split())}")

    # ========================================================================
    # Build
    # ========================================================================
    files = [str(source / path) for path in design["files"]]
    bench = [str(source / path) for path in design["bench"]["files"]]
    models = [str(source / path) for path in MODELS]
    sources = [files[0]] + bench[:1] + models + cell_models.write_icg(work / "cells") + files[1:] + bench[1:]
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
    test = case.get("test", "framing")
    run = subprocess.run([str(work / "obj" / "bench"), f"+test={test}", PERIOD], capture_output=True, text=True,
                         timeout=TIMEOUT)
    (work / "run.log").write_text(run.stdout + run.stderr)
    flagged = [line for line in run.stdout.splitlines() if line.startswith("ERROR") and case["expected"] in line]
    verdict = [line for line in run.stdout.splitlines() if line.startswith("BENCH")]
    print("\n".join(flagged[:3] + verdict))
    if "BENCH FAIL" not in run.stdout or not flagged:
        print(f"{name}: the {test} run did not fail with '{case['expected']}'")
        missed.append(name)

if missed:
    print(f"CASE FAIL: the bench passed {', '.join(missed)}")
    sys.exit(1)
print(f"CASE PASS: the bench failed on {', '.join(names)}")
