# tosb: tensor operand staging buffer

`tosb` is the operand staging buffer of a training GPU's streaming
multiprocessor, built in ASAP7 for a 1.0625 GHz (941 ps) core clock. It sits
between shared memory and the matrix array. Asynchronous copies of block-scaled
FP8 (E4M3) and FP4 (E2M1) tiles land in eight 256 x 128 element banks and two
128 x 64 scale tiles, while the array reads one A and one B operand word with
its scale byte every cycle, exactly five cycles after the request. Four
128 x 64 register files hold the array's FP32 accumulators with one 256-bit
read, one 256-bit write and a drain per cycle. A March C- memory BIST on all
14 macros, started through a 1149.1 TAP or APB, and 16 scan chains make the
block testable.

![Placed block at commit e341bfd (run 3)](runs/place.png)

## Targets and results

The bench figures come from `signoff run signoff/tosb.toml --only
lock,design,bench,mutants,coverage` at commit a0c8a50, the layout figures
from run 3 in `runs/runs.rst` (commit e341bfd: placement with the chains
stitched, clocks ideal, wires estimated), and the own checks from
`scripts/checks.mk` on that placement.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, `func` and `bist` | 941 ps, slack >= 0 | +46.6 ps after placement | run 3 |
| Hold at FF | slack >= 0 | -18.5 ps before the clock tree (macro inputs) | run 3 |
| 4 KB tile landing under full-rate reads | <= 160 cycles | 140 cycles | bench `workload` |
| Operand and accumulator read latency | 5 cycles | 5 cycles | bench `workload` |
| BIST on all 14 macros | < 40,000 cycles | 5,645 cycles | bench `bist_apb` |
| Outline | 2:1, long edge east | 134.1 x 268.1 um die | run 3 |
| Starting utilization | 52% | 52.0% at the floorplan, 55.6% placed | run 3 |
| SLVT share | <= 28% of cells | 0% (LVT only) | run 3 |
| Size | about 50,000 cells (plan) | 34,653 placed cells and 6,860 taps; plan corrected | run 3 |
| Scan | 16 chains within 3%, lockup latches | 715 to 716 flops (0.14%), 4 lockup latches, shift passes on the placed netlist | run 3 |
| No unknown control output after reset | none | none on RTL and synthesized netlist (Icarus) | `check-four-state` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | a0c8a50 |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches | a0c8a50 |
| Static IR drop | <= 2.4% at the workload | not yet run | open |
| All four modes at SS and FF, routed | closed | early run only (constraints, taps) | open |

## Status

Closed: the full-size RTL and its testbench pass `signoff` on lock, design,
bench, coverage and mutants; the specification, interface, review table and
integration notes are in `doc/`; the ordering models pass; the flow places
the block at the specified outline and utilization with 16 balanced chains,
and setup is met at SS in `func` and `bist` before the clock tree; the
project's four-state, scan-shift and layout checks pass on that placement.

Open: a first routed GDS exists (run 5, two router passes only): setup is met
after extraction (+35.7 ps), hold misses by 19.4 ps at FF, and the router left
1,202 markers. Its sign-off run had not finished when it was recorded. The
block is not signed off. Every open item with its figure is listed in `signoff/pending`.
The block is one flat level, so sign-off timing is already flat and no flat
timing script is needed.

## Known weaknesses

- Three mutants survive the bench at a0c8a50: one in the APB status crossing
  (`tosb_status_cdc.sv:76`), one in scale tile 0's hold-buffer `spare`
  (`tosb_hold_buffer.sv:102`) and one in scale tile 1's ready
  (`tosb_scale_tile.sv:72`). They look equivalent at the ports, which was
  reasoned from the RTL and not proved.
- The ordering models run at hold depths 1 and 2, while the block uses 4. The
  message model ends a copy with a missing `smem_last` at its final beat,
  where the RTL waits for the dropped beat that carries it.
- Nothing checks the minimum low time of `tap_trst_n` (about two core cycles)
  that the start-toggle masking needs.
- The `core_clk` tree of run 4 has 200 ps of skew, which costs 5,818 hold
  buffers, and the bank-pair channels are too narrow for the hold buffers at
  depth 4.
- The gate-level runs that the review table names for LM-2 are signoff's
  gatesim on the final netlist, which has not run yet.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: reference-model self-test, `signoff` on lock, design, bench, mutants and coverage, the flow through detailed placement, `signoff --early` on the placed database and the floorplan check |
| `make own-checks` | The project's own checks: four-state reset run, scan shift through every chain, layout targets and clock trees |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement into `build/tosb/` |
| `make model` | The Murphi ordering models (needs the `rumur` package; outside CI) |
| `make signoff` | The whole sign-off run |

`build/` holds every result and can be a link to a cache folder. Each flow
stage is redone only when its inputs' content changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and `rumur` for the
ordering models.
