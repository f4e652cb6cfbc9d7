#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frame_clear_dropped.py  Clear proof on a clear that loses an error
# ----------------------------------------------------------------------------
import pathlib
import re
import shutil
import subprocess
import sys

SOURCE  = pathlib.Path("rtl")
PROOF   = pathlib.Path("formal/frame_clear.sby")
FRAME   = "tosb_intake_frame.sv"
LINE    = "frame_errors <= {15'd0, frame_error};"
MUTANT  = "frame_errors <= '0;"
WORK    = pathlib.Path("build/formal/cases/frame_clear_dropped")
TIMEOUT = 600

if shutil.which("sby") is None:
    sys.exit("CASE FAIL: sby not found")
if not (SOURCE / FRAME).is_file():
    sys.exit(f"CASE FAIL: {SOURCE / FRAME} not found")

# Copy with the error of the clear's own edge dropped
shutil.rmtree(WORK, ignore_errors=True)
WORK.mkdir(parents=True)
shutil.copytree(SOURCE, WORK / "rtl")
target = WORK / "rtl" / FRAME
text = target.read_text()
if text.count(LINE) != 1:
    sys.exit(f"CASE FAIL: '{LINE}' is not once in {FRAME}")
target.write_text(text.replace(LINE, MUTANT))
print(f"{FRAME}: {LINE} -> {MUTANT}")

# The proof, read from the copy
script = PROOF.read_text()
if script.count(str(SOURCE) + "/") != 2:
    sys.exit(f"CASE FAIL: {PROOF} does not read its RTL from {SOURCE}")
script = script.replace(str(SOURCE) + "/", str((WORK / "rtl").resolve()) + "/")
script = script.replace("formal/frame_clear.sv", str(pathlib.Path("formal/frame_clear.sv").resolve()))
(WORK / "proof.sby").write_text(script)

try:
    run = subprocess.run(["sby", "-f", "-d", str(WORK / "proof"), str(WORK / "proof.sby")],
                         capture_output=True, text=True, timeout=TIMEOUT)
except subprocess.TimeoutExpired:
    sys.exit(f"CASE FAIL: the proof is undecided after {TIMEOUT} s")
(WORK / "proof.log").write_text(run.stdout + run.stderr)

# Only a counterexample to the clear's own assertion counts
status = WORK / "proof" / "status"
verdict = status.read_text().split()[0] if status.is_file() else "ERROR"
failed = sorted(set(re.findall(r"Assert failed in \S+ (\S+)", run.stdout)))
print(f"proof {verdict}" + (f": {', '.join(failed)}" if failed else ""))
if verdict != "FAIL":
    print("\n".join(run.stdout.splitlines()[-10:]))
    sys.exit(f"CASE FAIL: the proof gave {verdict}, not a counterexample")
if not any("clear_keeps_error" in name for name in failed):
    sys.exit("CASE FAIL: the counterexample is not on clear_keeps_error")
print("CASE PASS: the proof finds the error lost to the clear")
