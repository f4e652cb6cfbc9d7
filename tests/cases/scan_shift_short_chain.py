#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_short_chain.py  Chain description one flop short
# ----------------------------------------------------------------------------
import argparse
import json
import pathlib
import subprocess
import sys

CHAIN = 3

arguments = argparse.ArgumentParser()
arguments.add_argument("--netlist", required=True)
arguments.add_argument("--chains", required=True)
options = arguments.parse_args()

work = pathlib.Path("build/checks/cases/scan_shift_short_chain")
work.mkdir(parents=True, exist_ok=True)

description = json.load(open(options.chains))
chain = next(chain for chain in description["chains"] if int(chain["index"]) == CHAIN)
last = max(index for index, element in enumerate(chain["elements"]) if element["kind"] == "flop")
dropped = chain["elements"].pop(last)
chain["length"] = int(chain["length"]) - 1
shortened = work / "scan_chains.json"
shortened.write_text(json.dumps(description, indent=1))
print(f"chain {CHAIN} described without {dropped['name']}, length {chain['length']}")

run = subprocess.run([sys.executable, "scripts/scan_shift.py", "--netlist", options.netlist,
                      "--chains", str(shortened), "--work", str(work)], capture_output=True, text=True)
print(run.stdout.rstrip())
rows = [line.split() for line in run.stdout.splitlines()]
failed = [row[0] for row in rows if len(row) > 6 and row[6] == "FAIL"]
if run.returncode == 0 or failed != [str(CHAIN)]:
    print(f"CASE FAIL: scan shift did not fail on chain {CHAIN} alone (failed: {failed})")
    sys.exit(1)
print(f"CASE PASS: scan shift failed on chain {CHAIN}")
