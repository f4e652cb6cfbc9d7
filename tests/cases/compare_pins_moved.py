#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_pins_moved.py  Pin comparison fails on a moved pin
# ----------------------------------------------------------------------------
import pathlib
import re
import subprocess
import sys

abstract = pathlib.Path(sys.argv[1])
moved = pathlib.Path(sys.argv[2])
text = abstract.read_text()

# Shift the first pin shape by one track
match = re.search(r"(RECT\s+)([-\d.]+)(\s+)", text)
if not match:
    print(f"CASE FAIL: no pin shape in {abstract}")
    sys.exit(1)
shifted = f"{float(match.group(2)) + 0.144:.3f}"
moved.write_text(text[:match.start(2)] + shifted + text[match.end(2):])

run = subprocess.run([sys.executable, "eco/compare_pins.py", str(abstract), str(moved)],
                     capture_output=True, text=True)
print(run.stdout.rstrip())
if run.returncode == 0:
    print("CASE FAIL: a moved pin passed the comparison")
    sys.exit(1)
print("CASE PASS: pin comparison failed on a moved pin")
