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

**Release 1.1 is commit 2b30e74, and the sign-off command signs it off:
SIGNOFF PASS with 29 checks passed** (run 13, `runs/013_eco_route.rst`).
The post-route ECO stage now repairs hold and slew on extracted parasitics
and routes the repair incrementally. Three of the project's own targets stay
open and stand in `signoff/pending`: `core_clk` skew (76.6 ps against 60),
the hold-buffer count (2,768 against 2,000) and the `apb_pclk` and `tap_tck`
skew (13.1 and 5.7 ps against 11.6 and 5.0). Release 1.0 (commit d536ea3,
run 12) was not signed off.

![Routed block of run 13, the release build after its ECO](runs/route.png)

## Targets and results

Every figure below comes from run 13 (`runs/013_eco_route.rst`). Run 12
built the block from a clean checkout through detailed route
(`runs/012_release_build.rst`). Run 13 ran the ECO stage on that database in
the same build folder, then the final database, GDS, views and sign-off.
Only the ECO stage's files changed between the two runs, so no earlier stage
ran again (their content stamps were unchanged). The sign-off runs, at
commit 2b30e74, were:

    signoff run signoff/tosb.toml -j 7 --record
    signoff run signoff/tosb.toml -j 7 --release --out build/signoff/release
    make own-checks view-checks

The ECO's route ran on 12 threads and the detailed route on 11; from commit
0c6def2 `FLOW_ECO_THREADS` and `FLOW_ROUTE_THREADS` default to those counts,
so that `make signoff` repeats both. The recorded figures are in
`runs/signoff.csv`. The sign-off command takes `--record` and `--release`
only in separate runs.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | 941 ps, slack >= 0 | +10.3 ps | met |
| Hold at SS, TT and FF, every mode | slack >= 0 | +1.1 ps, worst of every mode and corner | met |
| Slew, capacitance and fanout | kit limits | no pin over | met |
| `core_clk` skew at SS, every sink | <= 60 ps | 76.6 ps (426.6 to 503.2 ps) | open |
| Clock-pin slew at TT | <= 60 ps | no pin over (sign-off `clocks` check) | met |
| `apb_pclk` and `tap_tck` skew | run 6's 11.6 and 5.0 ps or better | 13.1 and 5.7 ps | open |
| Hold buffers | under 2,000 | 2,768 (2,096 at the tree, 385 at global route, 287 in the ECO) | open |
| Static IR drop, each rail | 3% at 1.25 times the workload's power, so 2.4% at the workload | 1.39% (9.8 mV) on VDD, 1.07% on VSS | met |
| DRC with the kit's deck | no class beyond a stock block's | none (76 of 378 windows) | met |
| LVS, routing, grid, placement | clean | clean | met |
| Outline | the frozen die, 35,948 to 35,949 um2 | 35,948.7 um2 (134.082 x 268.110 um) | met |
| 4 KB tile landing under full-rate reads | <= 160 cycles | 140 cycles | met |
| Operand and accumulator read latency | 5 cycles | 5 cycles | met |
| BIST on all 14 macros, RTL and final netlist | < 40,000 cycles | 5,645 cycles | met |
| Starting utilization | 52% | 52.06% at the floorplan, 58.2% routed | met |
| SLVT share | <= 28% of cells | 0% (LVT only) | met |
| Scan | 16 chains within 3%, lockup latches | 715 to 716 flops, 4 lockup latches, shift passes on the final netlist | met |
| No unknown control output after reset | none | none on RTL and netlist (Icarus) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors listed below) | met |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches | met |
| Power at the workload | reported | 67.5 mW, macros at the specified 41.0 mW | estimate |

## Status

The block is signed off: the recording run and the release run both ended
SIGNOFF PASS with 29 checks passed, and the release run compared 20 of 20
figures with the record. The project's own checks pass the four-state runs,
the scan shift through all 16 chains, BIST through APB and the TAP with the
faulty-bank case failing, the layout targets and the view checks, and fail
the clock-tree check on three targets, which stand in `signoff/pending`:

- `core_clk` skew of 76.6 ps at SS over every sink. The cause is traced:
  the tree was built to 57.5 ps by its own placement estimate, and routed,
  every sink came 7 to 45 ps earlier than that estimate, the macros on the
  longest loaded wires from their clock buffer the most. A second buffer
  beside each macro's clock pins (trial 13b, `FLOW_MACRO_PIN_BUFFER = 1`)
  read 49.5 ps over every sink at global route against 79.5, and 71.0 ps
  once routed (before an ECO), with hold at -1.4 ps instead of -14.5 ps;
- 2,768 hold buffers against 2,000. Trial 13b brought the tree and global
  route to 2,149 against 2,481, and its routed block has had no ECO yet;
- `apb_pclk` and `tap_tck` skew 1.5 and 0.7 ps above run 6's. Run 12 tried
  two changes against them, and both are rejected with their figures in its
  run record.

Closed in run 13: hold and slew, by the ECO stage. Its route had stopped on
DRT-1231 in run 12; the cause is a wire lying on its own pin across the edge
of a router window away from the pin's access point, and the stage now
takes up the 1,955 nets where that can happen and restarts the router on the
error. Closed before: the outline at the frozen die, the setup miss, the
intake's ready mutant (now caught by a cycle-exact `smem_ready` check), a
`scan_out` value check in shift, the keep-out margin of the integration
notes, the `core_clk` structure of the specification's
section 5.5, the grid widened for the east side, macro power counted once,
the missing-`smem_last` rule, the hand-off views with their checks, the
scan-chain description, the register map and the BIST proof through the TAP
and APB on the final netlist. The block is one flat level, so sign-off
timing is already flat and no flat-timing script is needed.

The RTL froze at commit a0c8a50 and has changed twice since, each time for a
finding: commit 7f4a3bd for the missing-`smem_last` rule (a failing bench
run) and commit d6ed5ae for the `smem_ready` decision (a setup miss at
global route).

## Known weaknesses

- Two mutants survive the bench, in scale tile 0's hold-buffer `spare`
  (`tosb_hold_buffer.sv:102`) and in scale tile 1's ready
  (`tosb_scale_tile.sv:72`). `make mutant-proofs` proves them equal at the
  ports in two parts joined by two RTL lines (specification, section 9.4),
  and the sign-off command still counts them. A third, `frame_open_next`
  stuck at 0 (`tosb_intake_buffer.sv:145`) since commit d6ed5ae, is now
  caught, although it costs no throughput. It moves the one-cycle
  `smem_ready` gap of a copy boundary from the third cycle after the beat
  with `smem_last` to the first, and the `workload` run of the bench at
  commit bca3779 took 3,409 cycles with 140-cycle tiles on the RTL and on
  the mutant alike. The specification had not fixed that cycle, so its
  section 8.4 now gives the ready rule as the RTL has it, and the bench
  checks `smem_ready` against it in every cycle in which it keeps the banks
  free. Elsewhere it checks only that `smem_ready` stays low while no
  transfer is open, because bank stalls are not seen at the ports.
- The bench checks a value on `scan_out` only in shift, at the end of the
  `resets` run: after zeros and then ones are shifted through every chain, no
  bit may be high both times. The RTL's low tie and a stitched chain pass it,
  and a tie bit set high fails it. Outside shift a netlist's `scan_out` shows
  its chain's last flop, whose value the function leaves free, so there the
  bench still checks only that it never changes within a core cycle. The
  check cannot tell a chain stuck low from the tie, which the scan shift
  check covers on the netlist.
- The ECO stage's route took 97 minutes on 12 threads in run 13, because
  every pass of the router visits the whole die (35 to 39 minutes for each
  of the first two passes), and it steps the router with a development
  option (`-single_step_dr`). It takes up 1,955 nets that are at risk of
  DRT-1231 besides the nets that the repair changed. Its restart on DRT-1231
  was tested only on the kit's gcd with a forced error; run 13 did not need
  it.
- Read back from the database, the router's checker shows markers on a
  route that ended clean in the router's own session: 445 on run 12's
  detailed route and 463 after the ECO (53 new, all at wiring that the ECO
  changed). Whether they are real errors was not settled; the sign-off DRC
  found none in its windows, and the ECO's own check fails only on a new
  marker away from changed wiring.
- Run 13 is not a build from a clean checkout: the ECO's route ran from an
  earlier version of the stage (commit 265b3a3), whose check stopped it
  after the route, and its database was taken as the route stage's output
  of the two stages that commit 3d19e28 makes (the run record gives the
  steps). `make signoff` from a clean checkout has not been run with the
  working ECO stage.
- `core_clk` skew on the routed block (76.6 ps) exceeds what the tree's
  placement estimate saw (57.5 ps); the fix of trial 13b brings it to 71.0
  ps on its detailed route, still above 60, and has had no ECO or sign-off
  run.
- The DRC deck ran on 76 of the die's 378 windows, so the marker count is a
  sample.
- `make ir` takes each instance's power from the last sign-off run by name, so
  cells added since take their master's mean, and a changed activity is not
  seen until the next sign-off run.
- The pre-route hold margin is 4 ps. On run 6's database a 10 ps margin
  would have left 50 endpoints at FF to the ECO stage and a 4 ps margin 815
  (run 10), so hold closes only with that stage.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: reference-model self-test, `signoff` on lock, design, bench, mutants and coverage, the flow through detailed placement, `signoff --early` on the placed database and the floorplan check |
| `make own-checks` | The project's own checks: four-state reset run, scan shift through every chain, BIST through APB and the TAP on the netlist with a faulty-macro case, layout targets and clock trees |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement into `build/tosb/` |
| `make ir` | Static drop of both rails on the global-route database, with the last sign-off run's power |
| `make model` | The Murphi ordering models (needs the `rumur` package; outside CI) |
| `make mutant-proofs` | The sby proofs that the two surviving mutants change nothing at the ports (outside CI) |
| `make bench-cases model-cases mutant-proof-cases` | Bad inputs that the bench, the message model and the mutant proof must fail on (outside CI) |
| `make final views` | The flow through detailed route, the ECO stage on extracted parasitics, the final database, GDS and hand-off views |
| `make view-checks` | The abstract against the routed block, and each timing model against flat timing of the block |
| `make signoff` | The flow, the whole sign-off run and the project's own checks |

`build/` holds every result and can be a link to a cache folder. Each flow
stage is redone only when its inputs' content changes.

## Hand-off views

`make views` writes the hand-off views of the final database into
`build/tosb/views/`: the GDS with its filler cells, streamed from the final
DEF with the platform's layer map, the final netlist and one with supply
connections (`tosb_supply.v`), the SPEF of each corner, the SDC of each mode,
the abstract `tosb.lef` written from the database by `flow/abstract.py`, and a
late and an early timing model of each mode at SS and FF
(`tosb_MODE_CORNER.lib`, `tosb_MODE_CORNER_early.lib`). The integration notes,
section 8.1, say how a top reads the models. `make view-checks` checks the
abstract against the routed block and times each model in a small top against
flat timing of the block, and `make view-check-cases` shows each check failing
on a broken view.

write_timing_model leaves out the derates and the earliest clock-to-output,
so the models' arcs are fitted to the block's own derated port timing. The
agreement below therefore checks the model files and their use in a top, not
an independent characterisation. The checks on run 13's routed block gave
the results in the following table (`make view-checks` on the database made
by the commands above). Each model is written in a session with one corner
loaded. `make views` took about 20 minutes and `make view-checks` about 10.

| Check | Measured on run 13 | Limit |
|---|---|---|
| Abstract pins | 1,277 of 1,277 at the routed block's layer and place, all on the outline | all |
| Reserved M7 tracks in the abstract | 698 open over the full height | all |
| Worst port slack at SS, flat and through the model | setup 10.3 and 10.8 ps, hold 2.8 and 3.2 ps | |
| Worst port slack at FF, flat and through the model | setup 202.1 and 201.7 ps, hold 6.5 and 6.8 ps | |
| Largest difference of a port's slack, 4 modes, 2 corners | 3.2 ps | 5 ps |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and `rumur` for the
ordering models.
