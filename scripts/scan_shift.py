#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Shift simulation through every scan chain
# ----------------------------------------------------------------------------
import argparse
import json
import pathlib
import random
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

CHAINS      = 16
PERIOD_NS   = 10.0
SAMPLE_NS   = 4.0
MARGIN      = 32
TIMEOUT     = 1800
MODELS      = ["tb/tosb_tb_pkg.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv",
               "tb/models/fakeregfile_128x64.sv"]

# The cells switch 50 ps after their clock edge. The clock nets have no
# delay in this simulation, so a zero clock-to-output delay would let a
# flop behind a deeper clock buffer or gate take its neighbour's new value.
CLOCK_TO_OUTPUT_NS = 0.05


def fail(text):
    print(f"FAIL  scan shift: {text}")
    sys.exit(1)


arguments = argparse.ArgumentParser()
arguments.add_argument("--netlist", required=True)
arguments.add_argument("--chains", required=True, help="scan-chain description (JSON)")
arguments.add_argument("--work", default="build/checks/scan_shift")
arguments.add_argument("--seed", type=int, default=1)
options = arguments.parse_args()

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
for path in (options.netlist, options.chains):
    if not pathlib.Path(path).is_file():
        fail(f"no file {path}")

work = pathlib.Path(options.work)
work.mkdir(parents=True, exist_ok=True)

# ============================================================================
# Chain description
# ============================================================================
try:
    description = json.load(open(options.chains))
    chains = sorted(description["chains"], key=lambda chain: int(chain["index"]))
except (ValueError, KeyError, TypeError) as error:
    fail(f"cannot read {options.chains}: {error}")
if [int(chain["index"]) for chain in chains] != list(range(CHAINS)):
    fail(f"{options.chains} describes chains {[chain['index'] for chain in chains]}, not 0 to {CHAINS - 1}")

expected = []
for chain in chains:
    flops = [element for element in chain["elements"] if element["kind"] == "flop"]
    lockups = [element for element in chain["elements"] if element["kind"] == "lockup"]
    length = int(chain["length"])
    if length != len(flops):
        fail(f"chain {chain['index']} lists {len(flops)} flops but a length of {length}")
    if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
        fail(f"chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}")
    # Every scan flop has only QN, so each one inverts. Lockup latches and
    # buffers pass the bit on in the same cycle without inversion.
    inverted = bool(int(chain.get("inverting", length % 2)))
    if inverted != (length % 2 == 1):
        print(f"note: chain {chain['index']} is described as {'' if inverted else 'not '}inverting "
              f"with {length} flops")
    expected.append({"length": length, "inverted": inverted, "lockups": len(lockups)})

cycles = 2 * max(entry["length"] for entry in expected) + MARGIN
generator = random.Random(options.seed)
patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]

# ============================================================================
# Bench
# ============================================================================
stimulus = work / "scan_in.mem"
stimulus.write_text("".join("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
                            for cycle in range(cycles)))

bench = work / "scan_shift_tb.sv"
bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  logic [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];

  always #({PERIOD_NS / 2}) clock = !clock;

  tosb dut (
    .core_clk (clock), .apb_pclk (clock), .tap_tck (clock),
    .core_rst_n (1'b1), .apb_presetn (1'b1), .tap_trst_n (1'b1),
    .scan_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .smem_valid (1'b0), .smem_last (1'b0), .smem_data ('0), .smem_desc_valid (1'b0),
    .smem_desc_base ('0), .smem_desc_rows ('0), .smem_desc_fmt (1'b0), .smem_desc_group ('0),
    .smem_ready (), .smem_desc_ready (), .smem_done_valid (), .smem_done_group (), .smem_done_bytes (),
    .arr_ready (), .arr_a_valid (1'b0), .arr_a_addr ('0), .arr_a_rvalid (), .arr_a_data (), .arr_a_scale (),
    .arr_b_valid (1'b0), .arr_b_addr ('0), .arr_b_rvalid (), .arr_b_data (), .arr_b_scale (),
    .arr_acc_rd_en (1'b0), .arr_acc_rd_addr ('0), .arr_acc_rd_valid (), .arr_acc_rd_data (),
    .arr_acc_wr_en (1'b0), .arr_acc_wr_addr ('0), .arr_acc_wr_mask ('0), .arr_acc_wr_data ('0),
    .arr_drain_valid (1'b0), .arr_drain_ready (), .arr_drain_row ('0), .arr_drain_rows ('0),
    .arr_drain_data_valid (), .arr_drain_last (),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0), .apb_pwdata ('0),
    .apb_prdata (), .apb_pready (), .apb_pslverr (),
    .tap_tms (1'b1), .tap_tdi (1'b0), .tap_tdo ()
  );

  // Inputs change at the falling edge, outputs are sampled before the rise
  initial begin
    $readmemb("{stimulus}", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #({SAMPLE_NS});
      $display("SHIFT %0d %b", cycle, scan_out);
      #({PERIOD_NS - SAMPLE_NS});
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")

# ============================================================================
# Compile and run
# ============================================================================
cells = cell_models.write_library(work / "cells", options.netlist, CLOCK_TO_OUTPUT_NS)
image = work / "scan_shift.vvp"
command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + MODELS + \
          [options.netlist] + cells + [str(bench)]
compiled = subprocess.run(command, capture_output=True, text=True)
errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
if compiled.returncode != 0 or errors:
    print("\n".join(errors[:20] or compiled.stderr.splitlines()[-20:]))
    fail("iverilog could not build the simulation")

try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT)
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {TIMEOUT} s")
(work / "scan_shift.log").write_text(run.stdout + run.stderr)
samples = {}
for line in run.stdout.splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] == "SHIFT":
        samples[int(fields[1])] = fields[2]
if run.returncode != 0 or "SHIFT DONE" not in run.stdout or len(samples) != cycles:
    fail(f"simulation stopped after {len(samples)} of {cycles} cycles (exit {run.returncode})")

# ============================================================================
# Judge
# ============================================================================
# A bit applied before edge n appears at scan_out before edge n + length.
def observed(chain, cycle):
    return samples[cycle][CHAINS - 1 - chain]


def mismatches(chain, length, inverted):
    wrong = 0
    for cycle in range(length, cycles):
        want = str(patterns[chain][cycle - length] ^ int(inverted))
        if observed(chain, cycle) != want:
            wrong += 1
    return wrong


def measure(chain):
    """Length and inversion that explain the chain's output, if any."""
    for length in range(1, cycles - MARGIN // 2):
        for inverted in (False, True):
            if mismatches(chain, length, inverted) == 0:
                return length, inverted
    return None


print(f"netlist  {options.netlist}")
print(f"chains   {options.chains}")
print(f"shift    {cycles} cycles at {PERIOD_NS:g} ns on core_clk, apb_pclk and tap_tck, "
      f"scan_mode 1, scan_en 1, seed {options.seed}")
print()
print(f"{'chain':>5}  {'length':>6}  {'lockups':>7}  {'inverts':>7}  {'compared':>8}  {'wrong':>5}  result")
failures = 0
for chain, entry in enumerate(expected):
    wrong = mismatches(chain, entry["length"], entry["inverted"])
    compared = cycles - entry["length"]
    note = ""
    if wrong:
        failures += 1
        found = measure(chain)
        if found is None:
            note = "  no length and inversion fit the output"
        else:
            note = f"  output fits length {found[0]}, {'inverting' if found[1] else 'not inverting'}"
    print(f"{chain:>5}  {entry['length']:>6}  {entry['lockups']:>7}  {'yes' if entry['inverted'] else 'no':>7}  "
          f"{compared:>8}  {wrong:>5}  {'FAIL' if wrong else 'PASS'}{note}")

total = sum(entry["length"] for entry in expected)
print()
print(f"scan_shift: {CHAINS} chains, {total} flops, {sum(entry['lockups'] for entry in expected)} lockup latches, "
      f"{failures} failed")
sys.exit(1 if failures else 0)
