# ----------------------------------------------------------------------------
# scan_stitch.py  Scan chains stitched in placement order
# ----------------------------------------------------------------------------
import json
import math
import os
import re

import odb

import common

tech, design = common.load_database(common.setting("INPUT"))
block = design.getBlock()
db = block.getDataBase()
report_dir = common.setting("REPORT_DIR")

CLOCK_PORTS  = ("core_clk", "apb_pclk", "tap_tck")
MAIN_DOMAIN  = "core_clk"
LOCKUP       = "DLLx1_ASAP7_75t_L"
FIRST_STAGE  = re.compile(r"\.meta\b")
PASS_THROUGH = re.compile(r"(BUF|INV)")


def um(value):
    return common.to_micron(block, value)


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def master_name(inst):
    return inst.getMaster().getName()


# ============================================================================
# Scan flops and their clock domains
# ============================================================================
# The clock pin is traced back through clock gates and buffers to its port.
# An inverter on the way would make a falling-edge flop, which the chains
# here do not provide for.
def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        for port in net.getBTerms():
            if port.getName() not in CLOCK_PORTS:
                raise SystemExit(f"scan_stitch: {inst.getName()} is clocked from port {port.getName()}")
            return port.getName()
        source = driver(net).getInst()
        if master_name(source).startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        elif master_name(source).startswith("BUF"):
            net = source.findITerm("A").getNet()
        else:
            raise SystemExit(f"scan_stitch: {inst.getName()} is clocked through {master_name(source)}")
    raise SystemExit(f"scan_stitch: no clock port found for {inst.getName()}")


# The clock gate in front of a flop, or its port for an ungated flop
def clock_branch(inst):
    net = inst.findITerm("CLK").getNet()
    while not net.getBTerms():
        source = driver(net).getInst()
        if master_name(source).startswith("ICG"):
            return source.getName()
        net = source.findITerm("A").getNet()
    return net.getBTerms()[0].getName()


# Functional source of a D pin, through buffers and inverters
def data_source(inst):
    net = inst.findITerm("D").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0]
        source = driver(net)
        if source is None or not PASS_THROUGH.match(master_name(source.getInst())):
            return source
        net = source.getInst().findITerm("A").getNet()
    return None


# Flops whose D pin is reached from a net, through buffers and inverters
def data_loads(net):
    loads = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if master_name(inst).startswith("SDFH") and term.getMTerm().getName() == "D":
            loads.append(inst)
        elif PASS_THROUGH.match(master_name(inst)):
            loads += data_loads(inst.findITerm("Y").getNet())
    return loads


# Spare flops stay off the chains
flops = {}
for inst in block.getInsts():
    if not master_name(inst).startswith("SDFH") or inst.getName().startswith("spare_"):
        continue
    box = inst.getBBox()
    flops[inst.getName()] = {
        "inst":   inst,
        "name":   inst.getName(),
        "domain": clock_port(inst),
        "branch": clock_branch(inst),
        "x":      (box.xMin() + box.xMax()) // 2,
        "y":      (box.yMin() + box.yMax()) // 2,
    }

# A flop fed from another domain or straight from a port may be a
# synchronizer's first stage, and no chain may end on one
for flop in flops.values():
    source = data_source(flop["inst"])
    foreign = False
    if isinstance(source, odb.dbBTerm):
        foreign = True
    elif source is not None and source.getInst().getName() in flops:
        foreign = flops[source.getInst().getName()]["domain"] != flop["domain"]
    flop["first_stage"] = foreign or bool(FIRST_STAGE.search(flop["name"]))

# ============================================================================
# Units
# ============================================================================
# A synchronizer's first stage is stitched straight into its second stage,
# so that it feeds the next stage and nothing else in every mode.
units = []
glued = set()
for flop in flops.values():
    if not FIRST_STAGE.search(flop["name"]):
        continue
    second = [load.getName() for load in data_loads(flop["inst"].findITerm("QN").getNet())]
    if len(second) != 1 or flops[second[0]]["domain"] != flop["domain"]:
        raise SystemExit(f"scan_stitch: first stage {flop['name']} feeds {second}")
    units.append([flop, flops[second[0]]])
    glued.update((flop["name"], second[0]))
units += [[flop] for flop in flops.values() if flop["name"] not in glued]


def centre(members):
    return (sum(flop["x"] for flop in members) / len(members),
            sum(flop["y"] for flop in members) / len(members))


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


# Each other domain forms one contiguous segment, entered and left through
# a lockup latch
main_units = [unit for unit in units if unit[0]["domain"] == MAIN_DOMAIN]
segments = {}
for unit in units:
    if unit[0]["domain"] != MAIN_DOMAIN:
        segments.setdefault(unit[0]["domain"], []).append(unit)

# ============================================================================
# Regions
# ============================================================================
# The flops are bisected along the longer side of their spread until each
# region holds one chain's share. A domain segment counts as one heavy unit
# at its centre.
chain_count = sum(1 for port in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", port.getName()))
total = len(flops)
lengths = [total // chain_count + (1 if index < total % chain_count else 0) for index in range(chain_count)]

items = [{"units": [unit], "weight": len(unit), "at": centre(unit)} for unit in main_units]
items += [{"units": members, "weight": sum(len(unit) for unit in members),
           "at": centre([flop for unit in members for flop in unit]), "domain": domain}
          for domain, members in segments.items()]


def bisect(items, targets):
    if len(targets) == 1:
        return [items]
    xs = [item["at"][0] for item in items]
    ys = [item["at"][1] for item in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    half = len(targets) // 2
    wanted = sum(targets[:half])
    low, high, weight = [], [], 0
    for item in sorted(items, key=lambda item: item["at"][axis]):
        if weight + item["weight"] <= wanted:
            low.append(item)
            weight += item["weight"]
        else:
            high.append(item)
    return bisect(low, targets[:half]) + bisect(high, targets[half:])


regions = bisect(items, lengths)

# ============================================================================
# Order inside a region
# ============================================================================
# A region is swept in bands, each band crossed the other way from the
# last. Horizontal bands cross the tall macros once a band and vertical
# bands run along them, so both are tried, along with a U of horizontal
# bands (up the west half, down the east half) that puts both ends on the
# south side, nearest the scan pins. The shortest after untangling is kept,
# and runs in the direction that needs less wire to the scan pins.
def sweep(units, vertical, forward=True):
    along, across = (1, 0) if vertical else (0, 1)
    members = [flop for unit in units for flop in unit]
    width = max(flop["x"] for flop in members) - min(flop["x"] for flop in members)
    height = max(flop["y"] for flop in members) - min(flop["y"] for flop in members)
    pitch = max(common.micron(block, 0.54), math.sqrt(3.0 * max(width, 1) * max(height, 1) / len(units)))
    low = min(centre(unit)[across] for unit in units)
    bands = {}
    for unit in units:
        bands.setdefault(int((centre(unit)[across] - low) // pitch), []).append(unit)
    order = sorted(bands, reverse=not forward)
    walk = []
    for index, band in enumerate(order):
        turns = len(order) - 1 - index if forward else index
        walk += sorted(bands[band], key=lambda unit: centre(unit)[along], reverse=turns % 2 == 1)
    return walk


def u_walk(units):
    ordered = sorted(units, key=lambda unit: centre(unit)[0])
    middle = len(ordered) // 2
    return sweep(ordered[:middle], False) + sweep(ordered[middle:], False, False)


def length(walk):
    return sum(distance(a[-1], b[0]) for a, b in zip(walk, walk[1:]))


def best_walk(units, entry=None, exit=None):
    walk = min((untangle(walk) for walk in (u_walk(units), sweep(units, False), sweep(units, True))), key=length)
    if entry is None:
        return walk
    return min(walk, walk[::-1], key=lambda walk: distance(entry, walk[0][0]) + distance(walk[-1][-1], exit))


# Jumps over macros and crossings that the bands leave are taken out by
# 2-opt moves, with both ends of the walk kept in place
def untangle(walk, neighbours=8):
    at = {id(unit): centre(unit) for unit in walk}

    def gap(a, b):
        (ax, ay), (bx, by) = at[id(a)], at[id(b)]
        return abs(ax - bx) + abs(ay - by)

    near = {id(unit): sorted(walk, key=lambda other: gap(unit, other))[1:neighbours + 1] for unit in walk}
    place = {id(unit): index for index, unit in enumerate(walk)}

    def reverse(first, last):
        walk[first:last + 1] = walk[first:last + 1][::-1]
        for index in range(first, last + 1):
            place[id(walk[index])] = index

    improved = True
    while improved:
        improved = False
        for i in range(1, len(walk) - 1):
            a, b = walk[i - 1], walk[i]
            for c in near[id(a)]:
                j = place[id(c)]
                if i < j < len(walk) - 1 and gap(a, b) + gap(c, walk[j + 1]) > gap(a, c) + gap(b, walk[j + 1]):
                    reverse(i, j)
                    improved = True
                    break
            a, b = walk[i - 1], walk[i]
            for c in near[id(b)]:
                j = place[id(c)]
                if j < i - 1 and gap(c, walk[j + 1]) + gap(a, b) > gap(c, a) + gap(walk[j + 1], b):
                    reverse(j + 1, i - 1)
                    improved = True
                    break
    return walk


# A segment enters between the two main units where it adds the least wire,
# and is walked in whichever direction suits that place. A first stage is
# not put behind it, so that no flop takes both its D and its SI from
# another domain.
def insert_segment(walk, segment):
    order = best_walk(segment)
    best = None
    for index in range(len(walk) - 1):
        before, after = walk[index], walk[index + 1]
        if before[0]["domain"] != MAIN_DOMAIN or after[0]["domain"] != MAIN_DOMAIN or after[0]["first_stage"]:
            continue
        for candidate in (order, order[::-1]):
            cost = (distance(before[-1], candidate[0][0]) + distance(candidate[-1][-1], after[0])
                    - distance(before[-1], after[0]))
            if best is None or cost < best[0]:
                best = (cost, index, candidate)
    _, index, candidate = best
    return walk[:index + 1] + candidate + walk[index + 1:]


# The last flop must not be a first stage. The nearest clean unit takes the
# end instead.
def clean_end(walk):
    for index in range(len(walk) - 1, -1, -1):
        if walk[index][0]["domain"] == MAIN_DOMAIN and not walk[index][-1]["first_stage"]:
            return walk[:index] + walk[index + 1:] + [walk[index]]
    raise SystemExit("scan_stitch: a chain has no flop to end on")


def pin_position(name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    return {"x": (box.xMin() + box.xMax()) // 2, "y": (box.yMin() + box.yMax()) // 2}


# Neighbours on a chain should share a leaf of the clock tree, or shift
# hold between them takes the skew between two branches: at 12 ps of hold
# margin, five links in ten needed a hold buffer when the chains ran in
# placement order alone. The flops behind one clock gate in one tile of
# CLUSTER_TILE um (the tree's leaf diameter) are therefore walked together,
# and the groups are walked in turn.
CLUSTER_TILE = common.micron(block, float(common.setting("CLUSTER_TILE")))


def clustered_walk(units, entry, exit):
    groups = {}
    for unit in units:
        x, y = centre(unit)
        groups.setdefault((unit[0]["branch"], int(x // CLUSTER_TILE), int(y // CLUSTER_TILE)), []).append(unit)
    group_order = best_walk([[flop for unit in group for flop in unit] for group in groups.values()], entry, exit)
    members = {id(flop): key for key, group in groups.items() for unit in group for flop in unit}
    walk = []
    here = entry
    for position, pseudo in enumerate(group_order):
        group = groups[members[id(pseudo[0])]]
        if position + 1 < len(group_order):
            x, y = centre(group_order[position + 1])
            there = {"x": x, "y": y}
        else:
            there = exit
        part = best_walk(group, here, there) if len(group) > 1 else group
        walk += part
        here = part[-1][-1]
    return walk


chains = []
for index, region in enumerate(regions):
    walk = clustered_walk([item["units"][0] for item in region if "domain" not in item],
                          pin_position(f"scan_in[{index}]"), pin_position(f"scan_out[{index}]"))
    for item in region:
        if "domain" in item:
            walk = insert_segment(walk, item["units"])
    chains.append([flop for unit in clean_end(walk) for flop in unit])

# ============================================================================
# Stitching
# ============================================================================
lockup_master = db.findMaster(LOCKUP)
tie_nets = set()


def connect(term, net):
    old = term.getNet()
    if old is not None:
        source = driver(old)
        if source is not None and master_name(source.getInst()).startswith("TIE"):
            tie_nets.add(old.getName())
        term.disconnect()
    term.connect(net)


def output_net(inst, pin):
    term = inst.findITerm(pin)
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, f"scan_{inst.getName()}_{pin}"))
    return term.getNet()


# A lockup latch is clocked with the flop that launches into it and opens
# on that clock's low phase, so the next domain samples it half a period
# after the launching edge. Its net takes another name than the latch,
# because Yosys reads no netlist in which a cell and a wire share one.
def add_lockup(name, flop):
    latch = odb.dbInst_create(block, lockup_master, name)
    latch.findITerm("CLK").connect(flop["inst"].findITerm("CLK").getNet())
    latch.findITerm("Q").connect(odb.dbNet_create(block, f"{name}_q"))
    latch.setLocation(*flop["inst"].getLocation())
    latch.setPlacementStatus("PLACED")
    return latch


# The RTL ties scan_out low, through a buffer in the synthesized netlist.
# The buffer is kept, moved beside the last flop and fed from it, so the
# wire to the south edge loads no functional net.
def port_buffer(port):
    source = driver(port.getNet())
    if source is None or not master_name(source.getInst()).startswith("BUF"):
        raise SystemExit(f"scan_stitch: {port.getName()} is not driven by a buffer")
    return source.getInst()


description = []
for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    elements = []
    net = scan_in.getNet()
    inverted = 0
    lockups = 0
    previous = None
    for flop in chain:
        if previous is not None and previous["domain"] != flop["domain"]:
            latch = add_lockup(f"scan_lockup_{index}_{lockups}", previous)
            connect(latch.findITerm("D"), net)
            elements.append({"name": latch.getName(), "kind": "lockup", "clock": previous["domain"],
                             "input": "D", "output": "Q", "input_inversion": inverted,
                             "output_inversion": inverted})
            net = latch.findITerm("Q").getNet()
            lockups += 1
        connect(flop["inst"].findITerm("SI"), net)
        elements.append({"name": flop["name"], "kind": "flop", "clock": flop["domain"],
                         "input": "SI", "output": "QN", "input_inversion": inverted,
                         "output_inversion": 1 - inverted})
        inverted = 1 - inverted
        net = output_net(flop["inst"], "QN")
        previous = flop

    buffer = port_buffer(scan_out)
    connect(buffer.findITerm("A"), net)
    buffer.setLocation(*chain[-1]["inst"].getLocation())
    buffer.setPlacementStatus("PLACED")

    # The bit shifted out of an element reaches scan_out through the
    # inverting flops behind it
    for element in elements:
        element["output_inversion"] = element["output_inversion"] ^ inverted
    hops = [distance(a, b) for a, b in zip(chain, chain[1:])]
    description.append({
        "index":     index,
        "scan_in":   scan_in.getName(),
        "scan_out":  scan_out.getName(),
        "length":    len(chain),
        "lockups":   lockups,
        "inverting": inverted,
        "domains":   sorted({flop["domain"] for flop in chain}),
        "wire_um":   round(um(sum(hops)), 1),
        "hop_um":    round(um(max(hops)), 1),
        "elements":  [dict(position=position, **element) for position, element in enumerate(elements)],
    })

# ============================================================================
# Ties no longer needed
# ============================================================================
removed = 0
for name in sorted(tie_nets):
    net = block.findNet(name)
    if any(term.isInputSignal() for term in net.getITerms()) or net.getBTerms():
        continue
    odb.dbInst_destroy(driver(net).getInst())
    odb.dbNet_destroy(net)
    removed += 1

design.evalTclString("global_connect")

# ============================================================================
# Scan-chain description and report
# ============================================================================
FIELDS = {
    "name":             "instance name in the placed database and its DEF",
    "length":           "scan flops on the chain, which is also the number of shift cycles",
    "inverting":        "1 if scan_out gives the complement of a bit applied at scan_in",
    "position":         "place of the element, counted from scan_in",
    "clock":            "clock port of the element",
    "input_inversion":  "1 if the element's input (SI or D) receives the complement of the bit applied at scan_in",
    "output_inversion": "1 if scan_out gives the complement of the element's output (QN or Q) once it is shifted out",
    "wire_um":          "Manhattan distance summed over the hops between flops, at global placement",
    "hop_um":           "longest of those hops",
}
with open(os.path.join(report_dir, "scan_chains.json"), "w") as handle:
    json.dump({"design": block.getName(), "fields": FIELDS, "chains": description}, handle, indent=1)
    handle.write("\n")

shortest = min(chain["length"] for chain in description)
longest = max(chain["length"] for chain in description)
lines = [
    "Scan chains after stitching",
    f"{'chains':<24} {len(description):8d}",
    f"{'scan flops':<24} {total:8d}",
    f"{'shortest chain':<24} {shortest:8d}",
    f"{'longest chain':<24} {longest:8d}",
    f"{'longest over shortest':<24} {100.0 * (longest - shortest) / shortest:7.2f} %",
    f"{'lockup latches':<24} {sum(chain['lockups'] for chain in description):8d}",
    f"{'tie cells removed':<24} {removed:8d}",
    f"{'scan wire (estimate)':<24} {sum(chain['wire_um'] for chain in description):8.0f} um",
    "",
    f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'flops':>5} {'lockups':>7} {'inverting':>9} "
    f"{'wire um':>8} {'longest hop um':>14}  domains",
]
for chain in description:
    lines.append(f"{chain['index']:5d}  {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['length']:5d} "
                 f"{chain['lockups']:7d} {chain['inverting']:9d} {chain['wire_um']:8.1f} {chain['hop_um']:14.1f}  "
                 f"{' '.join(chain['domains'])}")
with open(os.path.join(report_dir, "4_3_stitch.rpt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

design.writeDb(common.setting("OUTPUT"))
