#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state_drain_active.py  Drain state without its reset
# ----------------------------------------------------------------------------
import pathlib
import subprocess
import sys

ORIGINAL = "rtl/tosb_drain.sv"
RESET    = """    if (!rst_n)
      active <= 1'b0;
    else
      active <="""

work = pathlib.Path("build/checks/cases/four_state_drain_active")
work.mkdir(parents=True, exist_ok=True)

text = pathlib.Path(ORIGINAL).read_text()
if RESET not in text:
    sys.exit(f"case: the reset of active is no longer written as expected in {ORIGINAL}")
copy = work / "tosb_drain.sv"
copy.write_text(text.replace(RESET, "    active <="))

run = subprocess.run([sys.executable, "scripts/four_state.py", "--work", str(work),
                      "--replace", f"{ORIGINAL}={copy}"], capture_output=True, text=True)
caught = [line for line in run.stdout.splitlines() if "unknown  arr_drain_ready" in line]
print("\n".join(caught[:3]))
if run.returncode == 0 or not caught:
    print("CASE FAIL: four-state check passed with the drain state unreset")
    sys.exit(1)
print("CASE PASS: four-state check failed on arr_drain_ready")
