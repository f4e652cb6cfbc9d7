# ----------------------------------------------------------------------------
# layout_scan_vt.py  Lockup latch bypassed, short chain, SLVT excess
# ----------------------------------------------------------------------------
# Run with openroad -python from the project root: INPUT is a stitched
# database, the check runs on the edited copy and must fail three times.
import os
import pathlib
import re
import subprocess
import sys

import odb

sys.path.insert(0, "scripts")
import scan_trace  # noqa: E402

BYPASSED = 30
SLVT_SHARE = 0.35

work = pathlib.Path("build/checks/cases/layout_scan_vt")
work.mkdir(parents=True, exist_ok=True)
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT"])
block = database.getChip().getBlock()


def scan_input_net(inst):
    pin = "SI" if scan_trace.is_scan_flop(inst) else "D"
    return inst.findITerm(pin).getNet()


# Lockup latch bypassed
bypassed = None
for index in range(scan_trace.CHAINS):
    chain, error = scan_trace.trace_chain(block, index)
    if error:
        sys.exit(f"case: chain {index} does not trace: {error}")
    positions = [position for position, element in enumerate(chain["elements"]) if element["kind"] == "lockup"]
    if positions and bypassed is None:
        position = positions[0]
        latch = chain["elements"][position]["inst"]
        after = chain["elements"][position + 1]["inst"]
        feed = scan_input_net(latch)
        after.findITerm("SI").disconnect()
        after.findITerm("SI").connect(feed)
        odb.dbInst_destroy(latch)
        bypassed = index
        print(f"case: lockup latch of chain {index} bypassed")
if bypassed is None:
    sys.exit("case: no lockup latch on any chain")

# Chain 0 shortened by skipping flops
chain, _ = scan_trace.trace_chain(block, 0)
flops = [element["inst"] for element in chain["elements"] if element["kind"] == "flop"]
first, resume = flops[100], flops[100 + BYPASSED]
feed = scan_input_net(first)
resume.findITerm("SI").disconnect()
resume.findITerm("SI").connect(feed)
first.findITerm("SI").disconnect()
print(f"case: chain 0 skips {BYPASSED} flops")

# SLVT masters on a share of the cells
lef = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
odb.read_lef(database, str(lef))
cells = [inst for inst in block.getInsts() if re.search(r"_ASAP7_75t_L$", inst.getMaster().getName())
         and not inst.getMaster().getName().startswith("TAPCELL")]
swapped = 0
for inst in cells[:int(SLVT_SHARE * len(cells))]:
    twin = database.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"case: {swapped} of {len(cells)} cells on SLVT masters")

edited = work / "edited.odb"
odb.write_db(database, str(edited))

run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "scripts/check_floorplan.py"],
                     env=dict(os.environ, PLACED=str(edited)), capture_output=True, text=True)
lines = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
print("\n".join(lines))
wanted = ["lockup latch", "chain lengths", "SLVT on"]
missed = [text for text in wanted if not any(text in line for line in lines)]
if run.returncode == 0 or missed:
    print(f"CASE FAIL: layout check did not fail on {', '.join(missed) or 'exit status'}")
    sys.exit(1)
print("CASE PASS: layout check failed on the lockup latch, the chain lengths and the SLVT share")
