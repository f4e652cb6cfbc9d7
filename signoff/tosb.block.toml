# ------------------------------------------------------------------------
# tosb.block.toml  Macros, modes, crossings and power of the staging buffer
# ------------------------------------------------------------------------
# Included by the sign-off configuration of each revision.

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib   = "build/macros/fakeram_256x128.lib"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib   = "build/macros/fakeram7_128x64.lib"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib   = "build/macros/fakeregfile_128x64.lib"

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
reason = "the flops are swapped for scan flops before placement and stitched into 16 chains after global placement, with lockup latches between clock domains, and each scan_out is taken from its chain's last flop in place of the RTL's tie"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between core_clk and apb_pclk or tap_tck, each clocked by the launching flop's clock so that the next domain samples the bit half a period later. Only scan inputs read them."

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
to     = ["u_test.u_apb_clear.u_reset_sync.meta", "u_test.u_tap_start.u_reset_sync.meta"]
reason = "the core ignores start and clear requests while the APB or TAP side is in reset, which it learns through two flops of core_clk. Synthesis merges the APB start's and clear's reset synchronizers into one pair, named after u_apb_clear"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
reason = "TRST clears the TAP controller and IR asynchronously, as 1149.1 requires, and TMS is held high while it is released, so the controller stays in Test-Logic-Reset. The TAP's start toggle and status acknowledge take it as a synchronous clear, sampled by TCK like any input"

[[crossing]]
scheme = "synchroniser"
from   = ["u_test.*apb_start_toggle", "u_test.*tap_start_toggle"]
reason = "each BIST start request is a toggle, cleared by its own domain's reset and taken into core_clk by three flops, one more than the reset mask, so that a reset never reads as a start"

[[crossing]]
scheme = "synchroniser"
from   = ["u_test.*apb_clear_toggle"]
reason = "a FRAME_ERRORS clear is a toggle, cleared by the APB reset and taken into core_clk by three flops, one more than the reset mask that it shares with the BIST start"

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

# ------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[18]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field at these read-data bits, and the ID holds 0 there"

[[allow]]
what   = "constant_output"
names  = ["smem_done_bytes[0]", "smem_done_bytes[1]"]
reason = "a completion counts 132 or 136 bytes a row, or 0 after a frame error, so the two low bits of the byte count are always 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "accesses are word aligned, and the only writable field is BIST_CTRL.START at bit 0"

# ------------------------------------------------------------------------
# Power and static drop
# ------------------------------------------------------------------------
# The workload window is the bench's peak: full-rate copies while both
# operand ports and the accumulators are used every cycle. The source points
# below were written by flow/bumps.py for the 134.082 x 268.110 um outline:
# four points on each M9 strap of its rail under each 16 um bump pad.
[power]
mode    = "func"
from_ns = "peak_start_ns"
to_ns   = "peak_end_ns"
sources.VDD = [
  ["M9", 22.08, 40.5],
  ["M9", 22.08, 44.5],
  ["M9", 22.08, 48.5],
  ["M9", 22.08, 52.5],
  ["M9", 30.08, 40.5],
  ["M9", 30.08, 44.5],
  ["M9", 30.08, 48.5],
  ["M9", 30.08, 52.5],
  ["M9", 22.08, 90.5],
  ["M9", 22.08, 94.5],
  ["M9", 22.08, 98.5],
  ["M9", 22.08, 102.5],
  ["M9", 30.08, 90.5],
  ["M9", 30.08, 94.5],
  ["M9", 30.08, 98.5],
  ["M9", 30.08, 102.5],
  ["M9", 22.08, 140.5],
  ["M9", 22.08, 144.5],
  ["M9", 22.08, 148.5],
  ["M9", 22.08, 152.5],
  ["M9", 30.08, 140.5],
  ["M9", 30.08, 144.5],
  ["M9", 30.08, 148.5],
  ["M9", 30.08, 152.5],
  ["M9", 22.08, 190.5],
  ["M9", 22.08, 194.5],
  ["M9", 22.08, 198.5],
  ["M9", 22.08, 202.5],
  ["M9", 30.08, 190.5],
  ["M9", 30.08, 194.5],
  ["M9", 30.08, 198.5],
  ["M9", 30.08, 202.5],
  ["M9", 22.08, 240.5],
  ["M9", 22.08, 244.5],
  ["M9", 22.08, 248.5],
  ["M9", 22.08, 252.5],
  ["M9", 30.08, 240.5],
  ["M9", 30.08, 244.5],
  ["M9", 30.08, 248.5],
  ["M9", 30.08, 252.5],
  ["M9", 78.08, 40.5],
  ["M9", 78.08, 44.5],
  ["M9", 78.08, 48.5],
  ["M9", 78.08, 52.5],
  ["M9", 86.08, 40.5],
  ["M9", 86.08, 44.5],
  ["M9", 86.08, 48.5],
  ["M9", 86.08, 52.5],
  ["M9", 78.08, 90.5],
  ["M9", 78.08, 94.5],
  ["M9", 78.08, 98.5],
  ["M9", 78.08, 102.5],
  ["M9", 86.08, 90.5],
  ["M9", 86.08, 94.5],
  ["M9", 86.08, 98.5],
  ["M9", 86.08, 102.5],
  ["M9", 78.08, 140.5],
  ["M9", 78.08, 144.5],
  ["M9", 78.08, 148.5],
  ["M9", 78.08, 152.5],
  ["M9", 86.08, 140.5],
  ["M9", 86.08, 144.5],
  ["M9", 86.08, 148.5],
  ["M9", 86.08, 152.5],
  ["M9", 78.08, 190.5],
  ["M9", 78.08, 194.5],
  ["M9", 78.08, 198.5],
  ["M9", 78.08, 202.5],
  ["M9", 86.08, 190.5],
  ["M9", 86.08, 194.5],
  ["M9", 86.08, 198.5],
  ["M9", 86.08, 202.5],
  ["M9", 78.08, 240.5],
  ["M9", 78.08, 244.5],
  ["M9", 78.08, 248.5],
  ["M9", 78.08, 252.5],
  ["M9", 86.08, 240.5],
  ["M9", 86.08, 244.5],
  ["M9", 86.08, 248.5],
  ["M9", 86.08, 252.5],
]
sources.VSS = [
  ["M9", 50.08, 15.5],
  ["M9", 50.08, 19.5],
  ["M9", 50.08, 23.5],
  ["M9", 50.08, 27.5],
  ["M9", 58.08, 15.5],
  ["M9", 58.08, 19.5],
  ["M9", 58.08, 23.5],
  ["M9", 58.08, 27.5],
  ["M9", 50.08, 65.5],
  ["M9", 50.08, 69.5],
  ["M9", 50.08, 73.5],
  ["M9", 50.08, 77.5],
  ["M9", 58.08, 65.5],
  ["M9", 58.08, 69.5],
  ["M9", 58.08, 73.5],
  ["M9", 58.08, 77.5],
  ["M9", 50.08, 115.5],
  ["M9", 50.08, 119.5],
  ["M9", 50.08, 123.5],
  ["M9", 50.08, 127.5],
  ["M9", 58.08, 115.5],
  ["M9", 58.08, 119.5],
  ["M9", 58.08, 123.5],
  ["M9", 58.08, 127.5],
  ["M9", 50.08, 165.5],
  ["M9", 50.08, 169.5],
  ["M9", 50.08, 173.5],
  ["M9", 50.08, 177.5],
  ["M9", 58.08, 165.5],
  ["M9", 58.08, 169.5],
  ["M9", 58.08, 173.5],
  ["M9", 58.08, 177.5],
  ["M9", 50.08, 215.5],
  ["M9", 50.08, 219.5],
  ["M9", 50.08, 223.5],
  ["M9", 50.08, 227.5],
  ["M9", 58.08, 215.5],
  ["M9", 58.08, 219.5],
  ["M9", 58.08, 223.5],
  ["M9", 58.08, 227.5],
  ["M9", 98.08, 15.5],
  ["M9", 98.08, 19.5],
  ["M9", 98.08, 23.5],
  ["M9", 98.08, 27.5],
  ["M9", 106.08, 15.5],
  ["M9", 106.08, 19.5],
  ["M9", 106.08, 23.5],
  ["M9", 106.08, 27.5],
  ["M9", 98.08, 65.5],
  ["M9", 98.08, 69.5],
  ["M9", 98.08, 73.5],
  ["M9", 98.08, 77.5],
  ["M9", 106.08, 65.5],
  ["M9", 106.08, 69.5],
  ["M9", 106.08, 73.5],
  ["M9", 106.08, 77.5],
  ["M9", 98.08, 115.5],
  ["M9", 98.08, 119.5],
  ["M9", 98.08, 123.5],
  ["M9", 98.08, 127.5],
  ["M9", 106.08, 115.5],
  ["M9", 106.08, 119.5],
  ["M9", 106.08, 123.5],
  ["M9", 106.08, 127.5],
  ["M9", 98.08, 165.5],
  ["M9", 98.08, 169.5],
  ["M9", 98.08, 173.5],
  ["M9", 98.08, 177.5],
  ["M9", 106.08, 165.5],
  ["M9", 106.08, 169.5],
  ["M9", 106.08, 173.5],
  ["M9", 106.08, 177.5],
  ["M9", 98.08, 215.5],
  ["M9", 98.08, 219.5],
  ["M9", 98.08, 223.5],
  ["M9", 98.08, 227.5],
  ["M9", 106.08, 215.5],
  ["M9", 106.08, 219.5],
  ["M9", 106.08, 223.5],
  ["M9", 106.08, 227.5],
]
