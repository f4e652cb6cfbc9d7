# ------------------------------------------------------------------------
# tosb.toml  Sign-off configuration of the operand staging buffer
# ------------------------------------------------------------------------
include = "signoff/tosb.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/tosb/synth/tosb.v"
odb   = "build/tosb/final/tosb.odb"
gds   = "build/tosb/final/tosb.gds"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tosb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tosb_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tosb_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tosb_bist.sdc"]

# ------------------------------------------------------------------------
# Port budgets of the project
# ------------------------------------------------------------------------
# Scan shift runs every clock at 10 ns from the tester, which takes half of
# the period outside the block on every port. The block keeps the other
# half, as the APB and TAP budgets do in the other modes.
[[timing.port]]
name      = ["arr_*", "smem_*", "apb_*", "tap_*", "scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Outside shift the chain ends are timed at the core clock, with half of
# its period outside, as on the west edge. scan_en and scan_mode are held
# by case analysis in these modes.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ------------------------------------------------------------------------
# Inserted scan
# ------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement"

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func", "bist"]
reason = "the core reset passes two flops of core_clk and then acts as a synchronous reset"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizer, so in the test modes the tester drives the core reset straight to the flops, bounded to one core period"

[[crossing]]
scheme = "synchroniser"
from   = ["apb_presetn", "tap_trst_n"]
to     = ["u_test.u_apb_start.u_reset_sync.meta", "u_test.u_tap_start.u_reset_sync.meta"]
reason = "the core ignores start requests while the APB or TAP side is in reset, which it learns through two flops of core_clk"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
reason = "TRST clears the TAP controller and IR asynchronously, as 1149.1 requires, and TMS is held high while it is released, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_test.*apb_start_toggle", "u_test.*tap_start_toggle"]
reason = "each BIST start request is a toggle from a flop without reset, taken into core_clk by two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_test.u_apb_status.request", "u_test.u_tap_status.request"]
reason = "a status snapshot is offered by a request toggle, taken into the APB or TCK domain by two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_test.u_apb_status.acknowledge", "u_test.u_tap_status.acknowledge"]
reason = "the target returns the request toggle as its acknowledge, taken into core_clk by two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_test.u_apb_status.snapshot", "u_test.u_tap_status.snapshot"]
reason = "the snapshot is held from its request until the acknowledge, and the target loads it through a clock gate that the synchronized request enables"
