# ----------------------------------------------------------------------------
# spare_map.py  Release 1.3's change mapped onto free spares
# ----------------------------------------------------------------------------
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_trace  # noqa: E402

# ============================================================================
# Spare functions
# ============================================================================
# Each function of a new cell, by master stem, is one or more parts, and
# each part is carried by one spare of a kind listed for it. Stand-ins keep
# their extra inputs at a fixed value: AO21x1 as AND2 has B on the group's
# low tie, AND3x1 as AND2 has C on the group's TIEHIx1, OR3x1 as OR2 has C
# on the low tie. The kit has no AND5, so AND5 takes an AND4x1 feeding one
# input of an AND2, two spares.
AND2_CARRIERS = ["AND2x2", "AO21x1", "AND3x1"]
FUNCTIONS = {
    "SDFH":  [["SDFHx1"]],
    "AND2":  [AND2_CARRIERS],
    "AND5":  [["AND4x1"], AND2_CARRIERS],
    "AO21":  [["AO21x1"]],
    "AO22":  [["AO22x1"]],
    "INV":   [["INVx1", "INVx3"]],
    "NAND2": [["NAND2x1"]],
    "NAND3": [["NAND3x1"]],
    "NOR2":  [["NOR2x1"]],
    "NOR3":  [["NOR3x1"]],
    "OA21":  [["OA21x2"]],
    "OAI21": [["OAI21x1"]],
    "OR2":   [["OR2x2", "OR3x1"]],
    "OR4":   [["OR4x1"]],
    "XNOR2": [["XNOR2x2"]],
    "XOR2":  [["XOR2x2"]],
}
SPARE_CELL = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_TIE  = re.compile(r"spare_(\d+)_tie_(\d+)$")
COLUMNS    = ["name", "master", "unit", "x_um", "y_um"]

failures = []


def result(ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def finish():
    print()
    print(f"spare_map: {len(failures)} failed")
    sys.exit(1 if failures else 0)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def stem(master):
    return re.sub(r"x\d+(p\d+)?$", "", master.split("_")[0])


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT"])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
print(f"database  {os.environ['INPUT']}")
print(f"change    {os.environ['CHANGE']}")

# ============================================================================
# Change
# ============================================================================
change = []
unparsed = []
header = None
with open(os.environ["CHANGE"]) as stream:
    for number, line in enumerate(stream, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        try:
            name, master, unit, x, y = fields
            change.append({"name": name, "master": master, "unit": unit, "x": float(x), "y": float(y)})
        except ValueError:
            unparsed.append(f"line {number}")
if header != COLUMNS:
    unparsed.append(f"columns {header}")
result(bool(change) and not unparsed,
       f"{len(change)} cells of the change read{': unparsed ' + ', '.join(unparsed[:4]) if unparsed else ''}")
if not change:
    finish()

# ============================================================================
# Anchors
# ============================================================================
# Centre of each unit's function cells
anchors = {}
for unit in sorted({cell["unit"] for cell in change}):
    members = [centre(inst) for inst in block.getInsts()
               if inst.getName().startswith(unit + ".") and inst.isPlaced()]
    result(bool(members), f"unit {unit}: {len(members)} function cells")
    if members:
        anchors[unit] = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
        print(f"info  unit {unit:20s} anchor ({anchors[unit][0] / scale:7.2f}, {anchors[unit][1] / scale:7.2f}) um")
if len(anchors) < len({cell["unit"] for cell in change}):
    finish()

# ============================================================================
# Free spares
# ============================================================================
# A spare is free while its output has no load and every input but a
# flop's clock is still on a tie
def is_free(inst):
    for term in inst.getITerms():
        net = term.getNet()
        if term.isOutputSignal():
            if net is not None and (any(other.isInputSignal() for other in net.getITerms()) or net.getBTerms()):
                return False
        elif term.isInputSignal() and term.getMTerm().getName() != "CLK":
            source = scan_trace.driver(net) if net is not None else None
            if source is None or not source.getInst().getMaster().getName().startswith(("TIEHI", "TIELO")):
                return False
    return True


free = {}
spare_clock = None
for inst in block.getInsts():
    if SPARE_TIE.match(inst.getName()) or not SPARE_CELL.match(inst.getName()) or not is_free(inst):
        continue
    kind = inst.getMaster().getName().split("_")[0]
    free.setdefault(kind, []).append(inst)
    if kind == "SDFHx1" and spare_clock is None:
        spare_clock = scan_trace.clock_domain(inst.findITerm("CLK"))
print(f"info  {sum(len(spares) for spares in free.values())} free spares of {len(free)} kinds")

# ============================================================================
# Assignment
# ============================================================================
# Parts with the fewest candidates choose first, each taking its nearest
# free spare. This keeps a scarce kind for the parts that have no other.
parts = []
for cell in change:
    function = FUNCTIONS.get(stem(cell["master"]))
    if function is None:
        result(False, f"{cell['name']} {cell['master']}: no spare function listed")
        continue
    for kinds in function:
        parts.append({"cell": cell, "kinds": kinds, "candidates": sum(len(free.get(kind, [])) for kind in kinds)})

used = set()
for part in sorted(parts, key=lambda part: (part["candidates"], part["cell"]["name"], part["kinds"])):
    x, y = anchors[part["cell"]["unit"]]
    options = []
    for rank, kind in enumerate(part["kinds"]):
        for inst in free.get(kind, []):
            if inst.getId() not in used:
                sx, sy = centre(inst)
                options.append((abs(sx - x) + abs(sy - y), rank, inst.getName(), inst))
    if not options:
        part["spare"] = None
        continue
    distance, _, _, inst = min(options)
    used.add(inst.getId())
    part["spare"] = inst
    part["distance"] = distance / scale

# ============================================================================
# Map
# ============================================================================
largest = None
mapped = 0
for cell in change:
    own = [part for part in parts if part["cell"] is cell]
    if not own:
        continue
    missing = [" or ".join(part["kinds"]) for part in own if part["spare"] is None]
    if missing:
        result(False, f"{cell['name']} {cell['master']}: no free spare for {', '.join(missing)}")
        continue
    mapped += 1
    spares = ", ".join(f"{part['spare'].getName()} {part['distance']:.2f} um" for part in own)
    print(f"info  {cell['name']:48s} {cell['master']:20s} {cell['unit']:20s} {spares}")
    for part in own:
        if largest is None or part["distance"] > largest[0]:
            largest = (part["distance"], cell["name"], part["spare"].getName())

    # A spare flop hangs on the spare clock, and a flop of another domain
    # needs its clock pin moved to that tree
    twin = block.findInst(cell["name"])
    if stem(cell["master"]) == "SDFH" and twin is None:
        print(f"info  {cell['name']} is not in this database, so its clock is not known")
    elif stem(cell["master"]) == "SDFH":
        clock = scan_trace.clock_domain(twin.findITerm("CLK"))
        if clock != spare_clock:
            print(f"info  {cell['name']} runs on {clock}: the clock pin of {own[0]['spare'].getName()} "
                  f"moves from {spare_clock} to {clock}")

spares_used = sum(part["spare"] is not None for part in parts)
result(mapped == len(change) and largest is not None,
       f"{mapped} of {len(change)} cells of the change on {spares_used} distinct free spares"
       + (f", largest distance {largest[0]:.2f} um ({largest[1]} on {largest[2]})" if largest else ""))
finish()
