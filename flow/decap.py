# ----------------------------------------------------------------------------
# decap.py  Decap cells in the free rows before detailed route
# ----------------------------------------------------------------------------
import odb

import common

tech, design = common.load_database(common.setting("INPUT"))
block = design.getBlock()
db = block.getDataBase()

# ============================================================================
# Settings
# ============================================================================
# The cells' switched charge per cycle at 10% droop, less the idle logic's
# own capacitance (specification, ECO readiness). Decap goes in until it
# reaches that or until only KEEP_PCT of the row area is left free for
# later changes, whichever comes first.
NEED_PF   = 450.0
KEEP_PCT  = 20.0
# Widest first, with each cell's capacitance at TT and 0.7 V
# (scripts/decap_capacitance.py)
DECAPS = [
    ("DECAPx10_ASAP7_75t_L", 5.420),
    ("DECAPx6_ASAP7_75t_L",  3.285),
    ("DECAPx4_ASAP7_75t_L",  2.215),
    ("DECAPx2_ASAP7_75t_L",  1.146),
]
masters = [(db.findMaster(name), farads) for name, farads in DECAPS]
if any(master is None for master, _ in masters):
    raise SystemExit("decap: a decap master is missing")


def um2(value):
    return value / block.getDbUnitsPerMicron() ** 2


# ============================================================================
# Free stretches of the rows
# ============================================================================
pieces = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
row_height = pieces[0].getBBox().dy()
site_width = pieces[0].getSite().getWidth()
bottom = pieces[0].getBBox().yMin()

occupied = {}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for level in range((box.yMin() - bottom) // row_height, (box.yMax() - 1 - bottom) // row_height + 1):
        occupied.setdefault(level, []).append((box.xMin(), box.xMax()))

gaps = []
row_area = 0
for piece in pieces:
    box = piece.getBBox()
    row_area += box.dx() * box.dy()
    level = (box.yMin() - bottom) // row_height
    at = box.xMin()
    for left, right in sorted(occupied.get(level, [])):
        if right <= at or left >= box.xMax():
            continue
        if left > at:
            gaps.append((piece, at, left))
        at = max(at, right)
    if at < box.xMax():
        gaps.append((piece, at, box.xMax()))
free_area = sum(right - left for _, left, right in gaps) * row_height

# ============================================================================
# Decap
# ============================================================================
# Every gap gets the same share of its width, packed against its left
# neighbour, so the room left stays in one piece beside it
room = max(0.0, free_area - KEEP_PCT / 100 * row_area)
smallest = min(master.getWidth() for master, _ in masters)
share = min(1.0, room / free_area) if free_area else 0.0
placed = 0
capacitance = 0.0
decap_area = 0
number = 0
for piece, left, right in gaps:
    budget = int((right - left) * share) // site_width * site_width
    at = left
    while budget >= smallest:
        for master, farads in masters:
            if master.getWidth() <= budget:
                break
        inst = odb.dbInst_create(block, master, f"decap_{number}")
        number += 1
        inst.setOrient(piece.getOrient())
        inst.setLocation(at, piece.getBBox().yMin())
        inst.setPlacementStatus("PLACED")
        at += master.getWidth()
        budget -= master.getWidth()
        capacitance += farads
        decap_area += master.getWidth() * row_height
        placed += 1
        if capacitance / 1000 >= NEED_PF:
            break
    if capacitance / 1000 >= NEED_PF:
        break

design.evalTclString("global_connect")

left_free = free_area - decap_area
print(f"decap: row area {um2(row_area):.0f} um2, free before decap {um2(free_area):.0f} um2")
print(f"decap: {placed} decap cells, {um2(decap_area):.0f} um2, {capacitance / 1000:.1f} pF "
      f"against {NEED_PF:g} pF needed")
print(f"decap: {um2(left_free):.0f} um2 free after decap ({100 * left_free / row_area:.1f}% of the rows, "
      f"{left_free // (site_width * row_height)} sites)")

design.writeDb(common.setting("OUTPUT"))
