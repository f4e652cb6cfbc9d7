#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_swapped_si.py  Netlist with two scan inputs swapped
# ----------------------------------------------------------------------------
import argparse
import json
import pathlib
import re
import subprocess
import sys

CHAIN  = 5
FIRST  = 100
SECOND = 200

arguments = argparse.ArgumentParser()
arguments.add_argument("--netlist", required=True)
arguments.add_argument("--chains", required=True)
options = arguments.parse_args()

work = pathlib.Path("build/checks/cases/scan_shift_swapped_si")
work.mkdir(parents=True, exist_ok=True)


def plain(name):
    return name.replace("\\", "").strip()


# Two flops of one chain take each other's scan input, which leaves a
# shorter chain to scan_out and a loop beside it
description = json.load(open(options.chains))
chain = next(chain for chain in description["chains"] if int(chain["index"]) == CHAIN)
flops = [element["name"] for element in chain["elements"] if element["kind"] == "flop"]
names = {plain(flops[FIRST]), plain(flops[SECOND])}

text = pathlib.Path(options.netlist).read_text()
instance = re.compile(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pins = {}
for match in instance.finditer(text):
    if plain(match.group(1)) in names:
        scan_in = re.search(r"\.SI\(([^)]*)\)", match.group(2))
        pins[plain(match.group(1))] = (match.start(2) + scan_in.start(1), match.start(2) + scan_in.end(1),
                                       scan_in.group(1))
if len(pins) != 2:
    sys.exit(f"case: found {len(pins)} of the two flops in {options.netlist}")
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(pins.values())
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
swapped = work / "swapped.v"
swapped.write_text(text)
print(f"chain {CHAIN}: SI of {' and '.join(sorted(names))} swapped")

run = subprocess.run([sys.executable, "scripts/scan_shift.py", "--netlist", str(swapped),
                      "--chains", options.chains, "--work", str(work)], capture_output=True, text=True)
print(run.stdout.rstrip())
rows = [line.split() for line in run.stdout.splitlines()]
failed = [row[0] for row in rows if len(row) > 6 and row[6] == "FAIL"]
if run.returncode == 0 or failed != [str(CHAIN)]:
    print(f"CASE FAIL: scan shift did not fail on chain {CHAIN} alone (failed: {failed})")
    sys.exit(1)
print(f"CASE PASS: scan shift failed on chain {CHAIN}")
