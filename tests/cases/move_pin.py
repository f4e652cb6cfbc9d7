# ----------------------------------------------------------------------------
# move_pin.py  Copy of a placed database with one pin on the wrong edge
# ----------------------------------------------------------------------------
# openroad -python tests/cases/move_pin.py IN.odb OUT.odb [PORT]
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "arr_a_data[0]"

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# The port's pin moves from the east edge to the same height on the west edge
pin = next(iter(block.findBTerm(port).getBPins()))
box = next(iter(pin.getBoxes()))
layer = box.getTechLayer()
y1, y2, length = box.yMin(), box.yMax(), box.xMax() - box.xMin()
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, 0, y1, length, y2)

odb.write_db(database, target)
print(f"move_pin: {port} moved to the west edge in {target}")
