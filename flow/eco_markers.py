# ----------------------------------------------------------------------------
# eco_markers.py  The router's markers after the ECO against those before
# ----------------------------------------------------------------------------
# Read back from the database, a route that ended clean in the router's own
# session shows markers to drt::check_drc: 445 on run 12's detailed route,
# of one net's own shapes and between two nets alike. After the ECO each
# marker is either one of those, or new. A new marker must lie at wiring
# that the ECO changed: one of its nets was changed, or a changed net has a
# shape within REACH of the marker. Otherwise the ECO disturbed wiring that
# it did not route, and the check fails.
#
# Inputs (environment): INPUT database after the ECO's route, DRC_BEFORE and
# DRC_AFTER marker reports, WIRES_BEFORE and WIRES_AFTER digests
# (wire_digest.py), OUTPUT report.
import re

import odb

import common

REACH_UM = 1.0

MARKER = re.compile(r"violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def markers(path):
    with open(path) as handle:
        text = handle.read()
    found = []
    for kind, sources, x0, y0, x1, y1, layer in MARKER.findall(text):
        nets = [s[4:] for s in sources.split() if s.startswith("net:")]
        found.append((kind, layer, (float(x0), float(y0), float(x1), float(y1)), nets))
    if len(found) != text.count("violation type:"):
        raise SystemExit(f"eco_markers: {path} has {text.count('violation type:')} markers, "
                         f"of which {len(found)} could be read")
    return found


def digests(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"eco_markers: cannot read the line '{line.strip()}' of {path}")
            table[fields[0]] = fields[1]
    if not table:
        raise SystemExit(f"eco_markers: no net in {path}")
    return table


before = markers(common.setting("DRC_BEFORE"))
after = markers(common.setting("DRC_AFTER"))
wires_before = digests(common.setting("WIRES_BEFORE"))
wires_after = digests(common.setting("WIRES_AFTER"))
changed = {name for name, digest in wires_after.items() if wires_before.get(name) != digest}

known = {(kind, layer, box) for kind, layer, box, _ in before}
new = [m for m in after if (m[0], m[1], m[2]) not in known]
kept = len(after) - len(new)
named = [m for m in new if any(net in changed for net in m[3])]
unnamed = [m for m in new if not any(net in changed for net in m[3])]

# Shapes of the changed nets near the markers that name none of them
tech, design = common.load_database(common.setting("INPUT"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
reach = REACH_UM * dbu
near = set()
if unnamed:
    boxes = [(i, m[2][0] * dbu - reach, m[2][1] * dbu - reach, m[2][2] * dbu + reach, m[2][3] * dbu + reach)
             for i, m in enumerate(unnamed)]
    for name in changed:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                for i, x0, y0, x1, y1 in boxes:
                    if shape.xMax() >= x0 and shape.xMin() <= x1 and shape.yMax() >= y0 and shape.yMin() <= y1:
                        near.add(i)
stray = [m for i, m in enumerate(unnamed) if i not in near]

lines = [
    "Router markers of the ECO, read back from the databases (drt::check_drc)",
    f"markers before the ECO             {len(before)}",
    f"markers after the ECO              {len(after)}",
    f"kept                               {kept}",
    f"new, naming a changed net          {len(named)}",
    f"new, beside a changed net's wire   {len(unnamed) - len(stray)} (within {REACH_UM} um)",
    f"new, away from any changed wiring  {len(stray)}",
    f"nets changed by the ECO            {len(changed)} of {len(wires_after)}",
]
for kind, layer, box, nets in new:
    where = "changed net" if (kind, layer, box, nets) in named else \
        ("away" if (kind, layer, box, nets) in stray else "beside a changed net")
    lines.append(f"new: {kind} on {layer} at {box} nets {' '.join(nets)} ({where})")
with open(common.setting("OUTPUT"), "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:8]))
if stray:
    raise SystemExit(f"eco_markers: {len(stray)} new markers away from any wiring that the ECO changed")
