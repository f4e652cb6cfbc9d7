# ----------------------------------------------------------------------------
# break_placement.py  Copy of a database with a bad macro and a loose supply
# ----------------------------------------------------------------------------
# openroad -python tests/cases/break_placement.py IN.odb OUT.odb
import sys

import odb

source, target = sys.argv[1], sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# Bank 1 moves onto bank 0
first, second = sorted(macros, key=lambda inst: inst.getName())[4:6]
second.setPlacementStatus("PLACED")
second.setLocation(*first.getLocation())
second.setPlacementStatus("LOCKED")

# One flop loses its VDD connection
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
flop.findITerm("VDD").disconnect()

odb.write_db(database, target)
print(f"break_placement: {second.getName()} onto {first.getName()}, "
      f"{flop.getName()}/VDD open, in {target}")
