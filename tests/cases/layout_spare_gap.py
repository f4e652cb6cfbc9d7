# ----------------------------------------------------------------------------
# layout_spare_gap.py  Spare group removed, spare input untied, tie moved
# ----------------------------------------------------------------------------
# Run with openroad -python from the project root: INPUT is a database with
# spares, the check runs on the edited copy and must fail four times.
import os
import pathlib
import re
import subprocess
import sys

import numpy
import odb

TIE      = "u_test.u_tap.revision_idcode_bit29"
PARTNER  = "spare_" + TIE.replace(".", "_")
MOVE_UM  = 5.0
REACH_UM = 25.0
GATES    = re.compile(r"(nand2|nor2|and2|or2|xor2|xnor2)x")

work = pathlib.Path("build/checks/cases/layout_spare_gap")
work.mkdir(parents=True, exist_ok=True)
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


groups = {}
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_([a-z0-9]+)_\d+$", inst.getName())
    if match:
        groups.setdefault(int(match.group(1)), []).append((match.group(2), inst))
if len(groups) < 3:
    sys.exit(f"case: {len(groups)} spare groups in {os.environ['INPUT']}")

# Distance of every function cell to every group, as the check measures it
cells = numpy.array([centre(inst) for inst in block.getInsts()
                     if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
                     and not inst.getName().startswith("spare_")
                     and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())])
numbers = sorted(groups)
distances = []
for number in numbers:
    flops = numpy.array([centre(inst) for kind, inst in groups[number] if kind == "sdfhx1"])
    gates = numpy.array([centre(inst) for kind, inst in groups[number] if GATES.match(kind)])
    distances.append(numpy.maximum(numpy.abs(cells[:, None] - flops[None]).sum(axis=2).min(axis=1),
                                   numpy.abs(cells[:, None] - gates[None]).sum(axis=2).min(axis=1)))
distances = numpy.array(distances).T
ranked = numpy.argsort(distances, axis=1)
runner_up = distances[numpy.arange(len(cells)), ranked[:, 1]]

# Group whose loss strands the most cells, short of the last, whose loss
# would leave no gap in the numbers
stranded = {number: int((runner_up[ranked[:, 0] == index] > REACH_UM * dbu).sum())
            for index, number in enumerate(numbers) if number != numbers[-1]}
removed = max(sorted(stranded), key=lambda number: stranded[number])
if stranded[removed] == 0:
    sys.exit("case: no single spare group leaves a cell out of reach")
for _, inst in groups[removed]:
    odb.dbInst_destroy(inst)
print(f"case: spare group {removed:02d} removed, {stranded[removed]} function cells left beyond {REACH_UM:g} um")

# Spare input off its tie
untied = next(inst for number in numbers if number != removed
              for kind, inst in groups[number] if kind == "nand2x1")
untied.findITerm("A").disconnect()
untied_pin = f"{untied.getName()}/A"
print(f"case: {untied_pin} disconnected from its tie")

# Revision tie's spare partner moved away
partner = block.findInst(PARTNER)
if partner is None:
    sys.exit(f"case: no {PARTNER}")
x, y = partner.getLocation()
partner.setPlacementStatus("PLACED")
partner.setLocation(x + int(MOVE_UM * dbu), y)
print(f"case: {PARTNER} moved {MOVE_UM:g} um east")

edited = work / "edited.odb"
odb.write_db(database, str(edited))

run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "scripts/check_floorplan.py"],
                     env=dict(os.environ, PLACED=str(edited)), capture_output=True, text=True)
lines = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
print("\n".join(lines))
wanted = {
    "group numbers": [f"group {removed:02d} missing"],
    "coverage":      ["function cells within"],
    "tie":           [f"{untied_pin} not on a tie"],
    "revision tie":  [f"{TIE} ", "um from its spare tie"],
}
missed = [finding for finding, texts in wanted.items()
          if not any(all(text in line for text in texts) for line in lines)]
if run.returncode == 0 or missed:
    print(f"CASE FAIL: layout check did not fail on {', '.join(missed) or 'exit status'}")
    sys.exit(1)
print("CASE PASS: layout check failed on the missing group and its coverage, the untied input and the moved tie")
