# ----------------------------------------------------------------------------
# spare_map_short.py  Spare map with too few spare flops
# ----------------------------------------------------------------------------
# Run with openroad -python from the project root: INPUT is a database with
# spares, CHANGE the table of release 1.3's cells. The map runs on a copy
# that keeps fewer spare flops than the change has flops, and must fail.
import os
import pathlib
import subprocess
import sys

import odb

KIND = "SDFHx1"
KEEP = 4

work = pathlib.Path("build/checks/cases/spare_map_short")
work.mkdir(parents=True, exist_ok=True)
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT"])
block = database.getChip().getBlock()

spares = sorted((inst for inst in block.getInsts()
                 if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith(KIND + "_")),
                key=lambda inst: inst.getName())
if len(spares) <= KEEP:
    sys.exit(f"case: {len(spares)} spare {KIND} in {os.environ['INPUT']}")
for inst in spares[KEEP:]:
    odb.dbInst_destroy(inst)
print(f"case: {len(spares) - KEEP} of {len(spares)} spare {KIND} removed")

flops = sum(line.split("\t")[1].startswith(KIND + "_") for line in open(os.environ["CHANGE"])
            if not line.startswith("#") and "\t" in line)
print(f"case: the change has {flops} {KIND}")

edited = work / "edited.odb"
odb.write_db(database, str(edited))

run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "scripts/spare_map.py"],
                     env=dict(os.environ, INPUT=str(edited)), capture_output=True, text=True)
lines = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
print("\n".join(lines))
short = [line for line in lines if f"no free spare for {KIND}" in line]
if run.returncode == 0 or len(short) != flops - KEEP:
    print(f"CASE FAIL: spare map found {len(short)} flops without a spare, {flops - KEEP} expected")
    sys.exit(1)
print(f"CASE PASS: spare map failed on the {len(short)} flops left without a spare")
