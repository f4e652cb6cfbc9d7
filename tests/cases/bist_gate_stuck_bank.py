#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_gate_stuck_bank.py  A stuck bit in bank 5 must fail BIST
# ----------------------------------------------------------------------------
import argparse
import pathlib
import subprocess
import sys

FAULTY_BANK = 5

arguments = argparse.ArgumentParser()
arguments.add_argument("--netlist", required=True)
arguments.add_argument("--model", default="tests/cases/fakeram_256x128_stuck.sv")
arguments.add_argument("--work", default="build/checks/cases/bist_gate_stuck_bank")
arguments.add_argument("--id-apb", default="0x0B5B0002")
arguments.add_argument("--id-tap", default="0x20B5B001")
options = arguments.parse_args()

work = pathlib.Path(options.work)
work.mkdir(parents=True, exist_ok=True)

run = subprocess.run([sys.executable, "scripts/bist_gate.py", "--netlist", options.netlist,
                      "--model", f"fakeram_256x128={options.model}", "--path", "apb", "--work", str(work),
                      "--id-apb", options.id_apb, "--id-tap", options.id_tap],
                     capture_output=True, text=True)
print(run.stdout.rstrip())
log = work / "bist_apb.log"
injected = log.is_file() and f"g_elem[{FAULTY_BANK}]" in "".join(
    line for line in log.read_text().splitlines() if line.startswith("FAULT "))
rows = [line.split() for line in run.stdout.splitlines() if line.startswith("apb ")]
fail_bits = rows[0][3] if rows and len(rows[0]) > 3 else None
expected = f"0x{1 << FAULTY_BANK:04x}"
if run.returncode == 0 or not injected or fail_bits != expected:
    print(f"CASE FAIL: BIST with a stuck bit in element bank {FAULTY_BANK} gave exit {run.returncode}, "
          f"fail bits {fail_bits} (want {expected}), fault {'seen' if injected else 'not seen'} in the model")
    sys.exit(1)
print(f"CASE PASS: BIST failed on element bank {FAULTY_BANK} alone (fail bits {fail_bits})")
