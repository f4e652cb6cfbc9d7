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

**Release 1.0 is commit d536ea3, and it is not signed off.** It goes out from
the best routed database, the detailed route of run 12, because the post-route
ECO stage that repairs hold on extracted parasitics stopped twice in its
incremental route. Its sign-off run ends SIGNOFF FAIL on hold misses of up to
13.4 ps on port inputs and one net over the slew limit. Every miss stands in
`signoff/pending` with its figure and cause.

![Routed block of run 12, the release build](runs/route.png)

## Targets and results

Every figure below comes from run 12 (`runs/012_release_build.rst`), the
release build. A fresh clone with an empty build folder ran `make signoff`,
which stopped in the ECO stage. The final database, GDS and views were then
made from the detailed route, and the sign-off command judged them at commit
d536ea3:

    make build/tosb/final/tosb.odb build/tosb/final/tosb.gds views macro-views \
      FLOW_FINAL_INPUT=build/tosb/7_route.odb
    signoff run signoff/tosb.toml -j 12 --record
    signoff run signoff/tosb.toml -j 12 --release --out build/signoff/release
    make own-checks view-checks FLOW_FINAL_INPUT=build/tosb/7_route.odb

The recorded figures are in `runs/signoff.csv`. The sign-off command takes
`--record` and `--release` only in separate runs.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | 941 ps, slack >= 0 | +12.7 ps | met |
| Hold at SS, TT and FF, every mode | slack >= 0 | -13.4 ps on 3 endpoints at SS, -7.6 ps on 2 at TT, -6.8 ps on 5 at FF | open |
| Slew, capacitance and fanout | kit limits | 2 pins of one net at 0.395 ns against 0.32 ns at SS | open |
| `core_clk` skew at SS, every sink | <= 60 ps | 76.3 ps (426.5 to 502.7 ps) | open |
| Clock-pin slew at TT | <= 60 ps | 37.3 ps, no pin over | met |
| `apb_pclk` and `tap_tck` skew | run 6's 11.6 and 5.0 ps or better | 12.8 and 5.4 ps | open |
| Hold buffers | under 2,000 | 2,481 | open |
| Static IR drop, each rail | 3% at 1.25 times the workload's power, so 2.4% at the workload | 1.39% (9.7 mV) on VDD, 1.07% on VSS | met |
| DRC with the kit's deck | no class beyond a stock block's | none (76 of 378 windows) | met |
| LVS, routing, grid, placement | clean | clean | met |
| Outline | the frozen die, 35,948 to 35,949 um2 | 35,948.7 um2 (134.082 x 268.110 um) | met |
| 4 KB tile landing under full-rate reads | <= 160 cycles | 140 cycles | met |
| Operand and accumulator read latency | 5 cycles | 5 cycles | met |
| BIST on all 14 macros, RTL and final netlist | < 40,000 cycles | 5,645 cycles | met |
| Starting utilization | 52% | 52.06% at the floorplan, 58.1% routed | met |
| SLVT share | <= 28% of cells | 0% (LVT only) | met |
| Scan | 16 chains within 3%, lockup latches | 715 to 716 flops, 4 lockup latches, shift passes on the final netlist | met |
| No unknown control output after reset | none | none on RTL and netlist (Icarus) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors listed below) | met |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches | met |
| Power at the workload | reported | 67.5 mW, macros at the specified 41.0 mW | estimate |

## Status

The block is not signed off. The sign-off run that recorded the figures
passed 26 checks, failed `electrical`, and left `slack` open under its
pending row. The release run ended SIGNOFF FAIL with 27 checks passed, its
figures matching the record, and `slack` and `electrical` failed. What is
left stands in `signoff/pending`:

- hold misses of up to 13.4 ps at SS on `smem_data` inputs, and one net over
  the slew limit. The ECO stage repairs both on extracted parasitics (287
  hold buffers and two slew buffers in run 12, worst hold +3.6 ps after the
  repair), but its incremental route stopped twice with DRT-1231, a pin
  without access point at `acc_wdata[83]/SE`, after more than an hour each
  time;
- `core_clk` skew of 76.3 ps at SS, where the tree's balance had read a
  30 ps register window with placement parasitics. The routed registers
  spread wider, and the cause was not traced;
- 2,481 hold buffers against 2,000, and `apb_pclk` and `tap_tck` skew 1.2
  and 0.4 ps above run 6's. Run 12 tried three changes at the clock tree
  against them, and each is rejected with its figures in the run record.

Closed since run 11: the outline at the frozen die, the setup miss, the
intake's ready mutant (now caught by a cycle-exact `smem_ready` check), a
`scan_out` value check in shift, and the keep-out margin of the integration
notes. Closed earlier: the `core_clk` structure of the specification's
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
- The ECO stage has not finished on run 12's database. Its route stopped
  twice with DRT-1231 at `acc_wdata[83]/SE` in the first repair pass, and
  each attempt cost more than an hour, because every pass of the router
  visits the whole die (about 35 minutes a pass at 11 to 13 threads). It also
  steps the router with a development option. `make signoff` from a clean
  checkout therefore stops in that stage.
- The setup miss of run 11 at global route closed with run 12's placement,
  but `core_clk` skew on the routed block (76.3 ps) exceeds what the balance
  saw on placement parasitics, and its cause was not traced.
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
an independent characterisation. The checks on run 12's routed block gave
the results in the following table (`make view-checks` on the database made
by the commands above). Each model is written in a session with one corner
loaded. `make views` took about 20 minutes and `make view-checks` about 10.

| Check | Measured on run 12 | Limit |
|---|---|---|
| Abstract pins | 1,277 of 1,277 at the routed block's layer and place, all on the outline | all |
| Reserved M7 tracks in the abstract | 698 open over the full height | all |
| Worst port slack at SS, flat and through the model | setup 12.7 and 13.4 ps, hold -13.4 and -12.7 ps | |
| Worst port slack at FF, flat and through the model | setup 201.7 and 201.8 ps, hold -6.8 and -6.7 ps | |
| Largest difference of a port's slack, 4 modes, 2 corners | 2.3 ps | 5 ps |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and `rumur` for the
ordering models.
