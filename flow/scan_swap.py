# ----------------------------------------------------------------------------
# scan_swap.py  Scan flops in place of the plain flops
# ----------------------------------------------------------------------------
import collections
import re

import odb

import common

tech, design = common.load_database(common.setting("INPUT"))
block = design.getBlock()
db = block.getDataBase()

PLAIN     = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
OFF_CHAIN = re.compile(r"DFFASRHQNx1_ASAP7_75t_\w+$")

scan_enable = block.findBTerm("scan_en").getNet()

# ============================================================================
# Flops by kind
# ============================================================================
# The TAP controller and IR keep their asynchronously reset flops, which
# have no scan twin and stay off the chains. Any other sequential cell is
# not expected here.
plain = []
off_chain = []
for inst in block.getInsts():
    master = inst.getMaster()
    if PLAIN.match(master.getName()):
        plain.append(inst)
    elif OFF_CHAIN.match(master.getName()):
        off_chain.append(inst)
    elif master.getType() == "CORE" and master.isSequential() and not master.getName().startswith("ICG"):
        raise SystemExit(f"scan: no rule for {inst.getName()} ({master.getName()})")

# ============================================================================
# Swap
# ============================================================================
# A flop is recreated under its own name on the twin master, because
# swapMaster needs the same pins. SE joins scan_en. SI stays open until
# global placement has put the flops down, and is then tied low by location
# until the chains are stitched. Ties made here would join distant flops.
swapped = collections.Counter()
for inst in plain:
    drive, flavour = PLAIN.match(inst.getMaster().getName()).groups()
    twin = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavour}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()
            if term.getNet() is not None and term.getMTerm().getSigType() not in ("POWER", "GROUND")}
    odb.dbInst_destroy(inst)

    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped[twin.getName()] += 1

design.evalTclString("global_connect")

for master, count in sorted(swapped.items()):
    print(f"scan: {count:6d} flops to {master}")
print(f"scan: {len(off_chain):6d} flops kept off the chains (asynchronous reset)")

design.writeDb(common.setting("OUTPUT"))
