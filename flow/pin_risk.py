# ----------------------------------------------------------------------------
# pin_risk.py  Nets whose wires lie on their own pins away from the access
#              points
# ----------------------------------------------------------------------------
# A repair pass of the detailed router takes up the nets near a violation,
# one window of gcells at a time. It finds a net's pins by the wires that
# lie on them inside the window, and stops the whole route with DRT-1231
# ("Pin ... does not have access point") when none of that pin's access
# points lies inside the window. That happens where a net's own wire runs
# over its pin in another gcell than the pin's access point: run 12's ECO
# route stopped so twice, at acc_wdata[83]$_DFF_P_/SE, whose scan-enable
# wire runs along the pin's M2 bar into the next column of windows
# (x = 131.67 um) while its access point lies 1 um to the west.
#
# This script lists every net with such a pin on the routed database, so
# that the ECO takes up their wires and the router lays them again from
# their access points. The list is a superset: only the preferred access
# point of each pin is known here, and a pin may have others.
#
# Inputs (environment): INPUT routed database, OUTPUT list of net names.
import bisect

import odb

import common

tech, design = common.load_database(common.setting("INPUT"))
block = design.getBlock()

grid = block.getGCellGrid()
lines_x = sorted(grid.getGridX())
lines_y = sorted(grid.getGridY())
if len(lines_x) < 2 or len(lines_y) < 2:
    raise SystemExit("pin_risk: the database has no gcell grid")


def gcell(x, y):
    return (bisect.bisect_right(lines_x, x), bisect.bisect_right(lines_y, y))


def placer(inst):
    """Master-to-die transform of a cell in a row (R0, MX, MY, R180)."""
    box = inst.getBBox()
    x0, y0 = box.xMin(), box.yMin()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"pin_risk: no rule for orientation {orient} of {inst.getName()}")

    def place(xl, yl, xh, yh):
        if orient in ("MX", "R180"):
            yl, yh = height - yh, height - yl
        if orient in ("MY", "R180"):
            xl, xh = width - xh, width - xl
        return (x0 + xl, y0 + yl, x0 + xh, y0 + yh)
    return place


risky = {}
pins_checked = 0
overlaps = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        access = iterm.getPrefAccessPoints()
        if not access:
            # Macro pins get no preferred access point from the router
            continue
        place = placer(inst)
        shapes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), place(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        cells = set()
        for point in access:
            x, y = point.getPoint()
            px, py, _, _ = place(x, y, x, y)
            cells.add(gcell(px, py))
        pins.append((iterm, shapes, cells))
        pins_checked += 1
    if not pins:
        continue

    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia() or shape.getTechLayer() is None:
                continue
            name = shape.getTechLayer().getName()
            for iterm, shapes, cells in pins:
                for layer, (xl, yl, xh, yh) in shapes:
                    if layer != name:
                        continue
                    ixl, iyl = max(xl, shape.xMin()), max(yl, shape.yMin())
                    ixh, iyh = min(xh, shape.xMax()), min(yh, shape.yMax())
                    if ixl > ixh or iyl > iyh:
                        continue
                    overlaps += 1
                    corners = {gcell(ixl, iyl), gcell(ixh, iyh), gcell(ixl, iyh), gcell(ixh, iyl)}
                    if not corners <= cells:
                        risky.setdefault(net.getName(), set()).add(
                            f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")

if pins_checked == 0:
    raise SystemExit("pin_risk: no pin with an access point; is the database routed?")

with open(common.setting("OUTPUT"), "w") as out:
    out.write(f"# Nets with a wire on their own pin outside the access point's gcell\n"
              f"# Written by flow/pin_risk.py from {common.setting('INPUT')}\n")
    for name in sorted(risky):
        out.write(f"{name} {' '.join(sorted(risky[name]))}\n")
print(f"pin_risk: {pins_checked} pins, {overlaps} wire overlaps, "
      f"{len(risky)} nets at risk ({sum(len(v) for v in risky.values())} pins)")
