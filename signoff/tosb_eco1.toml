# ------------------------------------------------------------------------
# tosb_eco1.toml  Sign-off configuration of revision 2, the first ECO
# ------------------------------------------------------------------------
include = ["signoff/tosb.limits.toml", "signoff/tosb.block.toml"]
design  = "build/tosb_eco1/design.json"
patience = 4

[files]
synth = "build/tosb_eco1/synth/tosb.v"
odb   = "build/tosb_eco1/final/tosb.odb"
gds   = "build/tosb_eco1/final/tosb.gds"

# ------------------------------------------------------------------------
# Frozen release 1.2
# ------------------------------------------------------------------------
# The ECO is made on release 1.2's final database: no cell of it moves, the
# two that the change replaces are removed, and ports, pin shapes, pin order
# and outline stay as they are.
[frozen]
start  = "build/tosb/final/tosb.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_39087_", "_46294_"]
reason = "the two cells that the change replaces: _46294_ ORs the ID's select into apb_prdata[0] and _39087_ loads IDCODE bit 28 at Capture-DR, and each gives way to the same gate without that input, so that the ID's and IDCODE's set bits move from bit 0 to 1 and from bit 28 to 29"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 500

# ------------------------------------------------------------------------
# FRAME_ERRORS clear
# ------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_test.*apb_clear_toggle"]
reason = "a FRAME_ERRORS clear is a toggle, cleared by the APB reset and taken into core_clk by three flops, one more than the reset mask that it shares with the BIST start"
