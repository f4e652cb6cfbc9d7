# ----------------------------------------------------------------------------
# wire_digest.py  One line per routed net with a digest of its wiring
# ----------------------------------------------------------------------------
# The digest covers the shapes of the net's wires and vias (layer or via
# name and rectangle), sorted, so that it changes when the wiring moves and
# not when the router only re-encodes the same shapes, as its repair passes
# do to every net in memory. The ECO's finish stage compares the digests
# before and after the ECO to find the nets that it changed.
#
# Inputs (environment): INPUT database, OUTPUT digest file.
import hashlib

import odb

import common

tech, design = common.load_database(common.setting("INPUT"))
block = design.getBlock()

count = 0
with open(common.setting("OUTPUT"), "w") as out:
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        shapes = []
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    name = via.getName() if via is not None else "via"
                else:
                    layer = shape.getTechLayer()
                    name = layer.getName() if layer is not None else "?"
                shapes.append(f"{name} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}")
        digest = hashlib.sha256("\n".join(sorted(shapes)).encode()).hexdigest()[:20]
        out.write(f"{net.getName()} {digest}\n")
        count += 1
if count == 0:
    raise SystemExit("wire_digest: no routed net")
print(f"wire_digest: {count} routed nets")
