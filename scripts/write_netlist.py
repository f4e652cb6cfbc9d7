# ----------------------------------------------------------------------------
# write_netlist.py  Verilog netlist of a database for simulation
# ----------------------------------------------------------------------------
import os

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()

# Verilog keeps nets and instances in one name space. A net that shares an
# instance's name is renamed in this session only, so the simulator can
# read the netlist. The database is not written back.
instances = {inst.getName() for inst in block.getInsts()}
clashes = sorted(net.getName() for net in block.getNets() if net.getName() in instances)
for name in clashes:
    block.findNet(name).rename(f"{name}_net")
if clashes:
    print(f"note: {len(clashes)} nets share an instance's name and are renamed in the netlist "
          f"(first {clashes[0]})")

design.evalTclString(f"write_verilog {os.environ['OUTPUT']}")
print(f"netlist {os.environ['OUTPUT']} from {os.environ['INPUT']}")
