# ----------------------------------------------------------------------------
# bumps.py  Bump phase and supply source points on M9
# ----------------------------------------------------------------------------
import json
import os

import common

PITCH  = 50.0
OFFSET = 25.0
PAD    = 16.0
STEP   = 0.5

tech, design = common.load_database(common.setting("INPUT"))
block = design.getBlock()
die = block.getDieArea()
width = common.to_micron(block, die.xMax())
height = common.to_micron(block, die.yMax())


def lattice(start, size):
    """Pad centres along one axis whose whole pad lies inside [0, size]."""
    positions = []
    at = start
    while at + PAD / 2 <= size + 1e-6:
        if at - PAD / 2 >= -1e-6:
            positions.append(at)
        at += PITCH
    return positions


# ============================================================================
# Phase
# ============================================================================
# VSS bumps stand at (x0 + 50 i, y0 + 50 j) and VDD bumps 25 um further in
# both directions. Of the phases that give both rails the same number of
# whole pads inside the block, the one with the most pads and the pattern
# nearest the block's centre is taken.
best = None
for ix in range(int(PITCH / STEP)):
    for iy in range(int(PITCH / STEP)):
        x0, y0 = ix * STEP, iy * STEP
        vss = [(x, y) for x in lattice(x0, width) for y in lattice(y0, height)]
        vdd = [(x, y) for x in lattice(x0 + OFFSET, width) for y in lattice(y0 + OFFSET, height)]
        if len(vss) != len(vdd) or not vss:
            continue
        pads = vss + vdd
        centre_x = sum(x for x, _ in pads) / len(pads)
        centre_y = sum(y for _, y in pads) / len(pads)
        off_centre = abs(centre_x - width / 2) + abs(centre_y - height / 2)
        key = (-len(pads), round(off_centre, 3), x0, y0)
        if best is None or key < best[0]:
            best = (key, x0, y0, vss, vdd)

if best is None:
    raise SystemExit("bumps: no phase gives both rails the same number of pads")
_, x0, y0, vss_pads, vdd_pads = best

# ============================================================================
# Source points
# ============================================================================
# Each pad feeds the M9 straps of its own net whose centre lies under it,
# at four points on each strap spread over the pad's height.
straps = {"VDD": [], "VSS": []}
for name in straps:
    net = block.findNet(name)
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps[name].append((common.to_micron(block, box.xMin()),
                                     common.to_micron(block, box.xMax())))

sources = {}
for name, pads in (("VDD", vdd_pads), ("VSS", vss_pads)):
    points = []
    for x, y in pads:
        under = [(left + right) / 2 for left, right in straps[name]
                 if x - PAD / 2 <= (left + right) / 2 < x + PAD / 2]
        if not under:
            raise SystemExit(f"bumps: no {name} strap under the pad at ({x}, {y})")
        for strap_x in sorted(under):
            for dy in (-6.0, -2.0, 2.0, 6.0):
                points.append(["M9", round(strap_x, 3), round(y + dy, 3)])
    sources[name] = points

report_dir = common.setting("REPORT_DIR")
with open(os.path.join(report_dir, "bumps.json"), "w") as handle:
    json.dump({"phase_um": [x0, y0], "pitch_um": PITCH, "vdd_offset_um": [OFFSET, OFFSET],
               "pads": {"VDD": vdd_pads, "VSS": vss_pads}, "sources": sources}, handle, indent=1)

with open(os.path.join(report_dir, "bumps.toml"), "w") as handle:
    handle.write(f"# Bump phase from the block origin: VSS at ({x0:g} + 50 i, {y0:g} + 50 j) um,\n")
    handle.write(f"# VDD at ({x0 + OFFSET:g} + 50 i, {y0 + OFFSET:g} + 50 j) um, "
                 f"{len(vss_pads)} pads a rail\n")
    for name in ("VDD", "VSS"):
        rows = ",\n  ".join(json.dumps(point) for point in sources[name])
        handle.write(f"sources.{name} = [\n  {rows},\n]\n")

print(f"bumps: die {width:.3f} x {height:.3f} um")
print(f"bumps: VSS phase ({x0:g}, {y0:g}) um, VDD phase ({x0 + OFFSET:g}, {y0 + OFFSET:g}) um")
print(f"bumps: {len(vss_pads)} VSS pads, {len(vdd_pads)} VDD pads, "
      f"{len(sources['VSS'])} and {len(sources['VDD'])} source points")
