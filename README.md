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

![Routed block of run 11 at commit f3bf8b5](runs/route.png)

## Targets and results

Every figure below comes from run 11 (`runs/011_clock_structure_pass.rst`):
the block built by `make groute` and `make final views` with the RTL of commit
d6ed5ae and the stage scripts of commit f3bf8b5, and judged by `signoff run
signoff/tosb.toml -j 12 --record`, whose figures are in `runs/signoff.csv`.
The own checks are those of `make own-checks` on the same database. The ECO
stage, merged afterwards, was not run on it.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | 941 ps, slack >= 0 | +6.3 ps | met |
| Hold at SS, TT and FF, every mode | slack >= 0 | -10.7 ps on 3 endpoints at SS, -6.6 ps on 19 at FF | open |
| `core_clk` skew at SS, every sink | <= 60 ps | 55.2 ps (423.3 to 478.4 ps) | met |
| Clock-pin slew at TT | <= 60 ps | 38.9 ps, no pin over | met |
| `apb_pclk` and `tap_tck` skew | run 6's 11.6 and 5.0 ps or better | 12.6 and 5.5 ps | open |
| Hold buffers | under 2,000 | 2,704 | open |
| Static IR drop, each rail | 3% at 1.25 times the workload's power, so 2.4% at the workload | 1.27% (8.9 mV) on VDD, 1.18% on VSS | met |
| DRC with the kit's deck | no class beyond a stock block's | none (76 of 378 windows) | met |
| LVS, routing, grid, placement, electrical | clean | clean | met |
| Outline | the frozen die, 35,948 to 35,949 um2 | 35,999 um2 | open |
| 4 KB tile landing under full-rate reads | <= 160 cycles | 140 cycles | met |
| Operand and accumulator read latency | 5 cycles | 5 cycles | met |
| BIST on all 14 macros, RTL and final netlist | < 40,000 cycles | 5,645 cycles | met |
| Starting utilization | 52% | 51.99% at the floorplan, 58.1% routed | met |
| SLVT share | <= 28% of cells | 0% (LVT only) | met |
| Scan | 16 chains within 3%, lockup latches | 715 to 716 flops, 4 lockup latches, shift passes on the final netlist | met |
| No unknown control output after reset | none | none on RTL and netlist (Icarus) | met |
| Mutants | 26 of 30, 14 of 20 in control | passed (survivors listed below) | met |
| Coverage | 90% lines and branches | passed | met |
| Power at the workload | reported | 67.3 mW, macros at the specified 41.0 mW | estimate |

## Status

The block is not signed off: run 11 ended SIGNOFF FAIL. IR, DRC and clocks
failed only because their pending rows of run 6 covered nothing, and those
rows are removed. What is left stands in `signoff/pending`:

- hold misses of up to 10.7 ps on port inputs, macro data inputs and the
  port-0 crossbar's scan links. The ECO stage (run 10) repairs such misses
  on extracted parasitics and routes only the changed nets, but it took
  about 2 hours at 4 threads on run 6 and was not run on this database;
- the die, 35,999 um2 against the locked 35,949, because the floorplan still
  sized the core from a netlist that the two later intake changes had grown.
  Commit 757a1cd fixes the outline at the frozen die (134.082 x 268.110 um).
  `make early floorplan-check` passes on it from a clean clone (52.06% at
  the floorplan), but it has not been routed;
- 2,704 hold buffers against 2,000, and `apb_pclk` and `tap_tck` skew 1.0
  and 0.5 ps above run 6's.

Closed since run 6: the `core_clk` structure of the specification's section
5.5 (clock-gate copies, subtree balance, macro taps, chains walked by clock
gate and leaf tile), the grid widened for the east side, macro power counted
once, the intake's missing-`smem_last` rule and its shorter ready decision,
the ECO stage, the hand-off views with their checks, the scan-chain
description, the register map and the BIST proof through the TAP and APB on
the final netlist. The block is one flat level, so sign-off timing is already
flat and no flat-timing script is needed.

The RTL froze at commit a0c8a50 and has changed twice since, each time for a
finding: commit 7f4a3bd for the missing-`smem_last` rule (a failing bench
run) and commit d6ed5ae for the `smem_ready` decision (a setup miss at
global route).

Release 1.0 has not been named yet. Run 12, the release build, runs `make
signoff` in a fresh clone with an empty build folder and `--release
--record` for the sign-off step. It has reached the ECO stage with these
figures from the flow's reports (flow SDC, extracted parasitics before the
ECO): setup +11.6 ps at SS, hold -7.5 ps at FF and -14.5 ps at SS, global
route without overflow, detailed route clean after six passes in 1 h 54 min,
and 2,481 hold buffers. Its first ECO route stopped with DRT-1231 after 75
minutes, and commit 3ff8182 reroutes the nets beside each changed cell for
that. `runs/012_release_build.rst` keeps the record so far, with three
rejected trials at the clock tree.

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
- The ECO stage takes about 2 hours at 4 threads, most of it in a router pass
  that visits every worker, and steps the router with a development option.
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
an independent characterisation. The checks on run 11's routed block gave
the results in the following table (`make view-checks` after `make final
views`). `make views` took about 15 minutes and `make view-checks` about 10,
beside the sign-off run.

| Check | Measured on run 11 | Limit |
|---|---|---|
| Abstract pins | 1,277 of 1,277 at the routed block's layer and place, all on the outline | all |
| Reserved M7 tracks in the abstract | 698 open over the full height | all |
| Worst port slack at SS, flat and through the model | setup 19.6 and 21.0 ps, hold -10.7 and -9.4 ps | |
| Worst port slack at FF, flat and through the model | setup 205.3 and 205.0 ps, hold -4.4 and -4.8 ps | |
| Largest difference of a port's slack, 4 modes, 2 corners | 2.8 ps | 5 ps |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and `rumur` for the
ordering models.
