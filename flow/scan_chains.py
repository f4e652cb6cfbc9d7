# ----------------------------------------------------------------------------
# scan_chains.py  Scan-chain description traced from the final database
# ----------------------------------------------------------------------------
import json
import os
import re
import textwrap

import odb

import common

tech, design = common.load_database(common.setting("INPUT"))
block = design.getBlock()
output_dir = common.setting("OUTPUT_DIR")

CHAINS       = 16
CLOCK_PORTS  = ("core_clk", "apb_pclk", "tap_tck")
SHIFT_PERIOD = 10.0
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING    = re.compile(r"^(INV|CKINV)")

# Sequential cells a chain may hold: scan pins, and the edge or level at
# which each passes the shifted bit on
ELEMENT_CELLS = {
    "SDFH": {"kind": "flop",   "input": "SI", "output": "QN", "inverts": 1, "edge": "rising"},
    "SDFL": {"kind": "flop",   "input": "SI", "output": "QN", "inverts": 1, "edge": "falling"},
    "DLL":  {"kind": "lockup", "input": "D",  "output": "Q",  "inverts": 0, "edge": "falling"},
    "DHL":  {"kind": "lockup", "input": "D",  "output": "Q",  "inverts": 0, "edge": "rising"},
}
OPPOSITE = {"rising": "falling", "falling": "rising"}


def fail(text):
    raise SystemExit(f"scan_chains: {text}")


def master_name(inst):
    return inst.getMaster().getName()


def cell_type(cell):
    for prefix, entry in ELEMENT_CELLS.items():
        if cell.startswith(prefix):
            return entry
    return None


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def um(value):
    return round(common.to_micron(block, value), 3)


# ============================================================================
# Clock of an element
# ============================================================================
# The clock pin is traced back to its port through the tree's buffers,
# inverters and clock gates, counting inversions.
def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    inverted = 0
    for _ in range(128):
        if net is None:
            fail(f"{inst.getName()} has an unconnected clock")
        for port in net.getBTerms():
            if port.getName() not in CLOCK_PORTS:
                fail(f"{inst.getName()} is clocked from port {port.getName()}")
            return port.getName(), inverted
        source = driver(net)
        if source is None:
            fail(f"{inst.getName()} has an undriven clock net {net.getName()}")
        name = master_name(source.getInst())
        if name.startswith("ICG"):
            net = source.getInst().findITerm("CLK").getNet()
        elif PASS_THROUGH.match(name):
            inverted ^= 1 if INVERTING.match(name) else 0
            net = source.getInst().findITerm("A").getNet()
        else:
            fail(f"{inst.getName()} is clocked through {name} {source.getInst().getName()}")
    fail(f"no clock port found for {inst.getName()}")


# ============================================================================
# Next element of a chain
# ============================================================================
# From a net, the shifted bit may pass hold and repair buffers and
# inverters. Exactly one scan input, lockup latch or scan_out port must be
# reached. The functional loads of a flop's QN, output ports included, are
# not followed.
def successors(net, inverted, found, depth=0):
    if depth > 64:
        fail(f"buffer chain too deep after net {net.getName()}")
    for port in net.getBTerms():
        if port.getName().startswith("scan_out["):
            found.append(("port", port, inverted))
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        entry = cell_type(master_name(inst))
        if entry is not None and pin == entry["input"]:
            found.append(("element", inst, inverted))
        elif PASS_THROUGH.match(master_name(inst)) and pin == "A":
            out = inst.findITerm("Y").getNet()
            if out is not None:
                step = 1 if INVERTING.match(master_name(inst)) else 0
                successors(out, inverted ^ step, found, depth + 1)
    return found


def trace(index):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"chain {index} has no scan_in or scan_out port")
    net = scan_in.getNet()
    inverted = 0
    elements = []
    seen = set()
    while True:
        if net is None:
            fail(f"chain {index} is broken after {elements[-1]['name'] if elements else scan_in.getName()}")
        found = successors(net, inverted, [])
        if len(found) != 1:
            names = [item[1].getName() for item in found]
            fail(f"chain {index} branches or ends after net {net.getName()}: {names[:6]}")
        kind, target, inverted = found[0]
        if kind == "port":
            if target.getName() != scan_out.getName():
                fail(f"chain {index} ends at {target.getName()}")
            return scan_in, scan_out, elements, inverted
        if target.getName() in seen:
            fail(f"chain {index} loops at {target.getName()}")
        seen.add(target.getName())
        entry = cell_type(master_name(target))
        clock, clock_inverted = clock_of(target)
        box = target.getBBox()
        elements.append({
            "position":        len(elements),
            "name":            target.getName().replace("\\", ""),
            "cell":            master_name(target),
            "kind":            entry["kind"],
            "clock":           clock,
            "edge":            OPPOSITE[entry["edge"]] if clock_inverted else entry["edge"],
            "input":           entry["input"],
            "output":          entry["output"],
            "input_inversion": inverted,
            "x_um":            um((box.xMin() + box.xMax()) // 2),
            "y_um":            um((box.yMin() + box.yMax()) // 2),
        })
        inverted ^= entry["inverts"]
        net = target.findITerm(entry["output"]).getNet()


chains = []
used = set()
for index in range(CHAINS):
    scan_in, scan_out, elements, inverting = trace(index)
    for element in elements:
        inverts = cell_type(element["cell"])["inverts"]
        element["output_inversion"] = element["input_inversion"] ^ inverts ^ inverting
    used.update(element["name"] for element in elements)
    flops = [element for element in elements if element["kind"] == "flop"]
    chains.append({
        "index":     index,
        "scan_in":   scan_in.getName(),
        "scan_out":  scan_out.getName(),
        "length":    len(flops),
        "lockups":   len(elements) - len(flops),
        "inverting": inverting,
        "clocks":    sorted({element["clock"] for element in elements}),
        "elements":  elements,
    })

# Every scan flop but the spares must sit on a chain
stray = sorted(inst.getName() for inst in block.getInsts()
               if (cell_type(master_name(inst)) or {}).get("kind") == "flop"
               and not inst.getName().startswith("spare_")
               and inst.getName().replace("\\", "") not in used)
if stray:
    fail(f"{len(stray)} scan flops are on no chain, such as {stray[:4]}")

# ============================================================================
# Test setup
# ============================================================================
# The values held in shift are those of the project's shift simulation.
# Only scan_mode and scan_en select the mode, and the other inputs keep the
# functional logic quiet.
held = {"scan_mode": 1, "scan_en": 1, "core_rst_n": 1, "apb_presetn": 1, "tap_trst_n": 1, "tap_tms": 1}
quiet = sorted(port.getName() for port in block.getBTerms()
               if port.getIoType() == "INPUT" and port.getSigType() not in ("POWER", "GROUND")
               and port.getName() not in CLOCK_PORTS and not port.getName().startswith("scan_in")
               and port.getName().split("[")[0] not in held)
setup = {
    "shift": {
        "scan_mode": 1,
        "scan_en":   1,
        "clocks":    [{"port": port, "period_ns": SHIFT_PERIOD, "rise_ns": 0.0, "fall_ns": SHIFT_PERIOD / 2}
                      for port in CLOCK_PORTS],
        "held_high": sorted(name for name, value in held.items() if value == 1
                            and name not in ("scan_mode", "scan_en")),
        "held_low":  sorted({name.split("[")[0] for name in quiet}),
    },
    "capture": {"scan_mode": 1, "scan_en": 0},
}

FIELDS = {
    "length":           "scan flops on the chain, which is also the number of shift cycles",
    "inverting":        "1 if scan_out gives the complement of a bit applied at scan_in",
    "position":         "place of the element, counted from 0 at scan_in",
    "name":             "instance name as in the Verilog netlist (the DEF escapes its brackets)",
    "cell":             "library cell",
    "kind":             "flop, or lockup for a lockup latch",
    "clock":            "clock port of the element",
    "edge":             "clock edge at the port at which the element takes the shifted bit (flop), "
                        "or at which it opens (lockup latch)",
    "input":            "pin that receives the shifted bit",
    "output":           "pin that passes it on",
    "input_inversion":  "1 if the input receives the complement of the bit applied at scan_in",
    "output_inversion": "1 if scan_out gives the complement of the output once it is shifted out",
    "x_um, y_um":       "centre of the element in block coordinates",
}

description = {
    "design":   block.getName(),
    "database": os.path.abspath(common.setting("INPUT")),
    "fields":   FIELDS,
    "setup":    setup,
    "chains":   chains,
}
os.makedirs(output_dir, exist_ok=True)
with open(os.path.join(output_dir, "scan_chains.json"), "w") as handle:
    json.dump(description, handle, indent=1)
    handle.write("\n")

# ============================================================================
# Readable table
# ============================================================================
shortest = min(chain["length"] for chain in chains)
longest = max(chain["length"] for chain in chains)
clock_text = ", ".join(CLOCK_PORTS)
lines = [
    f"Scan chains of {block.getName()}, traced from {common.setting('INPUT')}",
    "",
    "Shift setup",
    "  scan_mode 1, scan_en 1",
    f"  {clock_text} from one source, {SHIFT_PERIOD:g} ns period, rising at 0 ns, falling at "
    f"{SHIFT_PERIOD / 2:g} ns",
    f"  held high: {', '.join(setup['shift']['held_high'])}",
    *textwrap.wrap(", ".join(setup["shift"]["held_low"]), 100, initial_indent="  held low:  ",
                   subsequent_indent="             "),
    "  scan_in changes after the falling edge, scan_out is sampled before the rising edge",
    "Capture setup",
    "  scan_mode 1, scan_en 0",
    "",
    f"{'chains':<22} {len(chains):6d}",
    f"{'scan flops':<22} {sum(chain['length'] for chain in chains):6d}",
    f"{'lockup latches':<22} {sum(chain['lockups'] for chain in chains):6d}",
    f"{'shortest, longest':<22} {shortest:6d} {longest:6d}",
    "",
    f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'flops':>5} {'lockups':>7} {'inverting':>9}  clocks",
]
for chain in chains:
    lines.append(f"{chain['index']:5d}  {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['length']:5d} "
                 f"{chain['lockups']:7d} {chain['inverting']:9d}  {' '.join(chain['clocks'])}")
for chain in chains:
    lines += ["", f"Chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops, "
              f"{chain['lockups']} lockup latches",
              f"{'pos':>5}  {'kind':<6} {'clock':<8} {'edge':<7} {'in':>2} {'out':>3} {'x um':>8} {'y um':>8}  "
              f"{'cell':<20} name"]
    for element in chain["elements"]:
        lines.append(f"{element['position']:5d}  {element['kind']:<6} {element['clock']:<8} {element['edge']:<7} "
                     f"{element['input_inversion']:2d} {element['output_inversion']:3d} {element['x_um']:8.3f} "
                     f"{element['y_um']:8.3f}  {element['cell']:<20} {element['name']}")
with open(os.path.join(output_dir, "scan_chains.rpt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:len(chains) + 16]))
