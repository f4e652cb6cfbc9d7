# ----------------------------------------------------------------------------
# spares.py  Spare cell groups and revision tie pairs
# ----------------------------------------------------------------------------
import math
import re

import odb

import common

tech, design = common.load_database(common.setting("INPUT"))
block = design.getBlock()
db = block.getDataBase()


def dbu(value):
    return common.micron(block, value)


def um(value):
    return common.to_micron(block, value)


# ============================================================================
# Settings
# ============================================================================
# Kinds and counts of one group, in placement order. A 2:1 multiplexer is
# an AO22 with an inverter on its select, because the kit has no MUX cell.
GROUP = [
    ("SDFHx1", 2), ("NAND2x1", 2), ("NOR2x1", 2), ("AND2x2", 3), ("OR2x2", 2),
    ("NAND3x1", 1), ("NOR3x1", 1), ("AND3x1", 1), ("OR3x1", 1), ("AND4x1", 1),
    ("OR4x1", 1), ("AO21x1", 2), ("OA21x2", 1), ("AOI21x1", 1), ("OAI21x1", 1),
    ("AO22x1", 1), ("AOI22x1", 1), ("OAI22x1", 1), ("XOR2x2", 1), ("XNOR2x2", 1),
    ("INVx1", 3), ("INVx3", 1), ("BUFx2", 1), ("BUFx4", 1), ("TIEHIx1", 1),
    ("TIELOx1", 1),
]
SUFFIX        = "_ASAP7_75t_L"
# Groups sit on a diagonal lattice of this pitch, whose points lie at most
# one pitch (Manhattan) from any point of the core. Holes that the
# exclusions leave are closed by further groups, each placed where it covers
# the most of what is still uncovered within COVER_UM.
PITCH_UM      = 20.0
COVER_UM      = 20.0
SNAP_UM       = 6.0
SAMPLE_UM     = 1.0
# Port buffers stand in this band along the edges with pins
PIN_BAND_UM   = 3.0
# Each tie drives at most this many spare inputs
TIE_FANOUT    = 16
# Spare flops hang on the core clock, so a metal change needs no new clock
# branch, and the timer sees no register without a clock
SPARE_CLOCK   = "core_clk"

REVISION_TIES = [
    (re.compile(r"u_test\.u_apb\.revision_id_bit(\d+)$"), "apb_prdata"),
    (re.compile(r"u_test\.u_tap\.revision_idcode_bit(\d+)$"), "tap_tdo"),
]
REVISION_ROW_UM = 4.0

# ============================================================================
# Rows and what occupies them
# ============================================================================
# Rows are cut around the macros, so each level holds one or more pieces
pieces = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
row_height = pieces[0].getBBox().dy()
site_width = pieces[0].getSite().getWidth()
bottom = pieces[0].getBBox().yMin()
levels = {}
for piece in pieces:
    levels.setdefault((piece.getBBox().yMin() - bottom) // row_height, []).append(piece)
core = block.getCoreArea()
bottom_left = min(piece.getBBox().xMin() for piece in pieces)

# Occupied stretches of each level
occupied = {index: [] for index in levels}


def row_index(y):
    return (y - bottom) // row_height


def occupy(box):
    for index in range(row_index(box.yMin()), row_index(box.yMax() - 1) + 1):
        if index in occupied:
            occupied[index].append((box.xMin(), box.xMax()))


macro_zones = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    if common.is_macro(inst):
        halo = inst.getHalo()
        zone = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                        box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        macro_zones.append(zone)
        occupy(zone)
    else:
        occupy(box)

# The soft blockages at the bank channels' mouths hold the grant loop's
# wires, and no group may go there
blocked_zones = []
for blockage in block.getBlockages():
    box = blockage.getBBox()
    blocked_zones.append(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Edges that carry pins
pin_sides = set()
for term in block.getBTerms():
    for pin in term.getBPins():
        box = pin.getBBox()
        die = block.getDieArea()
        if box.xMin() <= die.xMin():
            pin_sides.add("west")
        elif box.xMax() >= die.xMax():
            pin_sides.add("east")
        elif box.yMin() <= die.yMin():
            pin_sides.add("south")
        elif box.yMax() >= die.yMax():
            pin_sides.add("north")
band = dbu(PIN_BAND_UM)
allowed_box = odb.Rect(core.xMin() + (band if "west" in pin_sides else 0),
                       core.yMin() + (band if "south" in pin_sides else 0),
                       core.xMax() - (band if "east" in pin_sides else 0),
                       core.yMax() - (band if "north" in pin_sides else 0))


def inside(zones, x, y):
    return any(zone.xMin() <= x <= zone.xMax() and zone.yMin() <= y <= zone.yMax() for zone in zones)


def allowed(x, y):
    return (allowed_box.xMin() <= x <= allowed_box.xMax() and allowed_box.yMin() <= y <= allowed_box.yMax()
            and not inside(macro_zones, x, y) and not inside(blocked_zones, x, y))


def free_run(index, width, near_x):
    """Left edge of the free stretch of a level nearest near_x that holds width."""
    if index not in levels:
        return None
    stretches = sorted(occupied[index])
    gaps = []
    for piece in levels[index]:
        box = piece.getBBox()
        at = box.xMin()
        for left, right in stretches:
            if right <= at or left >= box.xMax():
                continue
            if left > at:
                gaps.append((at, left))
            at = max(at, right)
        if at < box.xMax():
            gaps.append((at, box.xMax()))
    best = None
    for left, right in gaps:
        x = min(max(near_x - width // 2, left), right - width)
        x = bottom_left + (x - bottom_left) // site_width * site_width
        if x < left:
            x += site_width
        if x + width > right:
            continue
        if best is None or abs(x + width // 2 - near_x) < abs(best + width // 2 - near_x):
            best = x
    return best


def place(inst, index, x):
    row = levels[index][0]
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row.getBBox().yMin())
    inst.setPlacementStatus("FIRM")
    occupy(inst.getBBox())


def master(name):
    found = db.findMaster(name + SUFFIX)
    if found is None:
        raise SystemExit(f"spares: no master {name}{SUFFIX}")
    return found


# ============================================================================
# Revision ties
# ============================================================================
# Each revision tie is placed beside a spare tie of the other value, in one
# run per register a few rows in from its pins, so that one metal change
# flips its bit.
revision = {}
for inst in block.getInsts():
    for pattern, port in REVISION_TIES:
        match = pattern.match(inst.getName())
        if match:
            revision.setdefault(port, []).append((int(match.group(1)), inst))
if sum(len(ties) for ties in revision.values()) != 20:
    raise SystemExit(f"spares: {sum(len(t) for t in revision.values())} revision ties, 20 expected")

revision_pairs = 0
for port, ties in sorted(revision.items()):
    pins = [pin.getBBox() for term in block.getBTerms() if term.getName().split("[")[0] == port
            for pin in term.getBPins()]
    centre_x = sum((box.xMin() + box.xMax()) // 2 for box in pins) // len(pins)
    index = row_index(core.yMin() + dbu(REVISION_ROW_UM))
    for bit, tie in sorted(ties, key=lambda item: item[0]):
        other = "TIELOx1" if tie.getMaster().getName().startswith("TIEHI") else "TIEHIx1"
        partner = odb.dbInst_create(block, master(other), "spare_" + tie.getName().replace(".", "_"))
        width = tie.getMaster().getWidth() + partner.getMaster().getWidth()
        x = free_run(index, width, centre_x)
        if x is None:
            raise SystemExit(f"spares: no room for the revision tie {tie.getName()}")
        place(tie, index, x)
        place(partner, index, x + tie.getMaster().getWidth())
        revision_pairs += 1
    print(f"spares: {len(ties)} revision ties of {port} with their spare ties at "
          f"({um(centre_x):.1f}, {um(levels[index][0].getBBox().yMin()):.1f})")

# ============================================================================
# Group centres
# ============================================================================
# Lattice points, moved out of exclusions by up to SNAP_UM
step = dbu(SAMPLE_UM)
snap = dbu(SNAP_UM)


def nearest_allowed(x, y):
    if allowed(x, y):
        return x, y
    best = None
    for dx in range(-snap, snap + 1, step):
        for dy in range(-snap, snap + 1, step):
            if abs(dx) + abs(dy) <= snap and allowed(x + dx, y + dy):
                if best is None or abs(dx) + abs(dy) < abs(best[0] - x) + abs(best[1] - y):
                    best = (x + dx, y + dy)
    return best


pitch = dbu(PITCH_UM)
centres = []
for j in range(int(core.dy() / pitch) + 2):
    for i in range(int(core.dx() / pitch) + 2):
        if (i + j) % 2:
            continue
        point = nearest_allowed(core.xMin() + pitch // 2 + i * pitch, core.yMin() + pitch // 2 + j * pitch)
        if point is not None:
            centres.append(point)
lattice = len(centres)

# Points where function cells can stand, and the holes left
samples = [(x, y) for x in range(core.xMin() + step // 2, core.xMax(), step)
           for y in range(core.yMin() + step // 2, core.yMax(), step)
           if not inside(macro_zones, x, y)]
cover = dbu(COVER_UM)


def uncovered(points):
    return [(x, y) for x, y in points
            if not any(abs(x - cx) + abs(y - cy) <= cover for cx, cy in centres)]


holes = uncovered(samples)
candidates = [(x, y) for x in range(core.xMin(), core.xMax(), 2 * step)
              for y in range(core.yMin(), core.yMax(), 2 * step) if allowed(x, y)]
while holes:
    best = max(candidates, key=lambda c: sum(1 for x, y in holes if abs(x - c[0]) + abs(y - c[1]) <= cover))
    centres.append(best)
    holes = uncovered(holes)
print(f"spares: {lattice} groups on the {PITCH_UM:g} um lattice, {len(centres) - lattice} more for holes")

# ============================================================================
# Groups
# ============================================================================
# A group fills free stretches of its own and the neighbouring rows,
# nearest its centre first. Every signal input is tied low through the
# group's own ties, and every output is left open.
clock = block.findNet(SPARE_CLOCK)
if clock is None:
    raise SystemExit(f"spares: no net {SPARE_CLOCK}")
tie_low = master("TIELOx1")
kinds = {}
spare_count = 0
for number, (cx, cy) in enumerate(sorted(centres, key=lambda c: (c[1], c[0]))):
    members = []
    for kind, count in GROUP:
        for copy in range(count):
            inst = odb.dbInst_create(block, master(kind), f"spare_{number:02d}_{kind.lower()}_{copy}")
            members.append(inst)
            kinds[kind] = kinds.get(kind, 0) + 1
    inputs = [term for inst in members for term in inst.getITerms()
              if term.isInputSignal() and term.getMTerm().getName() != "CLK"]
    ties = [odb.dbInst_create(block, tie_low, f"spare_{number:02d}_tie_{index}")
            for index in range(math.ceil(len(inputs) / TIE_FANOUT))]

    centre_row = row_index(cy)
    order = sorted(levels, key=lambda index: abs(index - centre_row))
    for inst in ties + members:
        width = inst.getMaster().getWidth()
        for index in order[:12]:
            x = free_run(index, width, cx)
            if x is not None and abs(x - cx) <= dbu(6.0):
                place(inst, index, x)
                break
        else:
            raise SystemExit(f"spares: no room for {inst.getName()} near ({um(cx):.1f}, {um(cy):.1f})")

    for position, term in enumerate(inputs):
        tie = ties[position // TIE_FANOUT]
        net = tie.findITerm("L").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{tie.getName()}_low")
            tie.findITerm("L").connect(net)
        term.connect(net)
    for inst in members:
        if inst.findITerm("CLK") is not None:
            inst.findITerm("CLK").connect(clock)
    spare_count += len(members)

design.evalTclString("global_connect")

for kind, count in GROUP:
    print(f"spares: {kinds[kind]:5d} {kind}{SUFFIX}")
print(f"spares: {len(centres)} groups, {spare_count} spare cells, {revision_pairs} revision tie pairs")

design.writeDb(common.setting("OUTPUT"))
