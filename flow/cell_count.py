# ----------------------------------------------------------------------------
# cell_count.py  Cell counts of a synthesized netlist
# ----------------------------------------------------------------------------
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stat", required=True)
args = parser.parse_args()

masters = collections.Counter()
instance = re.compile(r"^\s*(\S+_ASAP7_75t_\S+|fake\S+)\s+(\S+)\s*\($")
with open(args.netlist) as handle:
    for line in handle:
        match = instance.match(line)
        if match:
            masters[match.group(1)] += 1

def kind(master):
    if master.startswith("fake"):
        return "macros"
    if master.startswith(("DFF", "SDF")):
        return "flops"
    if master.startswith(("DHL", "DLL")):
        return "latches"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith(("INV",)):
        return "inverters"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    return "logic"

kinds = collections.Counter()
for master, count in masters.items():
    kinds[kind(master)] += count

area = None
with open(args.stat) as handle:
    for line in handle:
        match = re.search(r"Chip area for (?:top )?module.*:\s*([\d.]+)", line)
        if match:
            area = float(match.group(1))

cells = sum(count for master, count in masters.items() if not master.startswith("fake"))
print(f"{'standard cells':<16}{cells:>9}")
for name in ("flops", "latches", "clock gates", "logic", "inverters", "buffers", "ties", "macros"):
    print(f"  {name:<14}{kinds[name]:>9}")
if area is not None:
    print(f"{'area (um2)':<16}{area:>12.1f}")
print()
print("By type")
for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
    print(f"  {master:<28}{count:>8}")
