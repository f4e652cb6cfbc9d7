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

**Release 1.2 is commit db1420b, built by `make signoff` from a clean
checkout with an empty build folder, and the sign-off command signs it off:
SIGNOFF PASS with 28 checks passed** (run 14, `runs/014_release_build.rst`).
The second clock buffer beside each macro's clock pins and the ECO's clock
trim bring `core_clk` skew at SS over every sink to 54.5 ps, inside the
60 ps target, and `apb_pclk` and `tap_tck` to 4.1 and 1.9 ps. Two of the
project's own items stay open and stand in `signoff/pending`: the
hold-buffer count (2,507 against 2,000) and the router markers that are
drawn (two line-end overlaps on M4, and the fake SRAM LEF's own pin). Release
1.1 (commit 2b30e74, run 13) was signed off with three open targets; release
1.0 (commit d536ea3, run 12) was not signed off.

**Release 1.3 (revision 2) is commit 927ac65, built by `make signoff`
from a clean checkout with an empty build folder together with release
1.2, and signed off: SIGNOFF PASS tosb_eco1 with 29 checks passed on the
recording run and 30 on the release run** (run 19; later commits change
documents and run records only). It was
first signed off in run 18 (`runs/018_clean_build_release13.rst`, built
with the scripts of commit 383d85d, figures committed in
`runs/signoff.csv` at commit 0fbab8d). Run 19
(`runs/019_single_make_signoff.rst`) then built and signed off both levels
by one `make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=7` from a fresh
clone of commit 927ac65 with an empty build folder, in 3 hours 48 minutes:
SIGNOFF PASS for `tosb` (28 checks) and `tosb_eco1` (29), every project
check passing on both, `runs/signoff.csv` unchanged, and the release runs
of both passing (29 and 30 checks). Its routed DEF files, netlists,
abstracts, timing models and extracted parasitics of both levels equal
run 18's byte for byte (the parasitics apart from their date line); its GDS files differ from run
18's only in the library's and structures' time stamps. It
clears `FRAME_ERRORS` on an APB write and raises the revision (`ID`
0x0B5B0002, `IDCODE` 0x20B5B001), as a functional ECO on release 1.2's
routed database (specification, section 2.7; interface specification,
sections 6.4 and 6.5). The ECO adds 55 cells, removes 2, resizes and
moves none and reroutes 432 nets (goals 200 and 500), adds no router
marker (428 read back, all of them release 1.2's), and keeps setup at
+18.1 ps, hold at +4.5 ps, `core_clk` skew at 54.5 ps at SS and power at
67.60 mW. Its own checks and view checks pass, and its abstract's 1,279
pins equal release 1.2's. The ECO's route needed a steered relay of one
clock leaf under an M2 routing blockage, in a router session of its own
(`eco/eco1_steer.tcl`), after three route attempts had left 7, 62 and 4
new markers and a stage that accepted the 4 failed the sign-off `routing`
check. Run 18 also rebuilt release 1.2 from an empty build folder on a
replaced machine and signed it off again (SIGNOFF PASS, 28 checks, every
recorded figure equal to run 14's, every own check and view check
passing). Release 1.2's RTL, bench and flow scripts are unchanged, so
`make signoff` builds and signs off both levels.

![Routed block of run 14, the release build after its ECO](runs/route.png)

![Release 1.3, revision 2's ECO on release 1.2, run 18](runs/route_release13.png)

## Targets and results

Every figure below comes from run 14 (`runs/014_release_build.rst`), and
run 19 (`runs/019_single_make_signoff.rst`), the single `make signoff` of
both levels from a fresh clone of commit 927ac65, measured them again with
the same checks: its 20 recorded sign-off figures equal run 14's (the
release run's `record` check), its skew, scan, BIST and layout figures
equal the table's, and its slack in every mode and corner, routed DEF and
netlist equal run 18's. Run 14 was a fresh
clone at commit db1420b with an empty build folder, in which these ran:

    make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=7
    signoff run signoff/tosb.toml -j 7 --release --out build/signoff/release

`make signoff` ran the flow (detailed route and ECO on 13 threads, the
defaults of `FLOW_ROUTE_THREADS` and `FLOW_ECO_THREADS`), the hand-off views,
the recording sign-off run, the project's own checks and the view checks.
The release run ran after the recording run, so that it compared its figures
with this run's record. The recorded figures are in `runs/signoff.csv`.
Commits after db1420b leave release 1.2's RTL, bench, constraints and flow
scripts as they are; they add release 1.3's ECO and its sign-off
configuration, split release 1.2's configuration into a shared block file
and its own, and change documents, run records, the list of open items,
the `signoff` target and some of the project's check scripts (their
labels, the clock check's count of macro pins, and options that point
them at the ECO's design and its `ID` and `IDCODE` values). Runs 17, 18 and 19 rebuilt release 1.2 from empty
build folders and signed it off with the same figures; run 19 did so in
the same `make signoff` that built release 1.3.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS with 5% OCV, every mode | 941 ps, slack >= 0 | +16.9 ps | met |
| Hold at SS, TT and FF, every mode | slack >= 0 | +4.5 ps, worst of every mode and corner (FF) | met |
| Slew, capacitance and fanout | kit limits | no pin over | met |
| `core_clk` skew at SS, every sink | <= 60 ps | 54.5 ps (451.3 to 505.8 ps) | met |
| Clock-pin slew at TT | <= 60 ps | 36.8 ps, no pin over (sign-off `clocks` check) | met |
| `apb_pclk` and `tap_tck` skew | run 6's 11.6 and 5.0 ps or better | 4.1 and 1.9 ps | met |
| Hold buffers | under 2,000 | 2,507 (1,747 at the tree, 402 at global route, 358 in the ECO) | open |
| Static IR drop, each rail | 3% at 1.25 times the workload's power, so 2.4% at the workload | 1.22% (8.5 mV) on VDD, 1.08% (7.5 mV) on VSS | met |
| DRC with the kit's deck | no class beyond a stock block's | none (76 of 378 windows) | met |
| LVS, routing, grid, placement | clean | clean | met |
| Outline | the frozen die, 35,948 to 35,949 um2 | 35,948.7 um2 (134.082 x 268.110 um) | met |
| 4 KB tile landing under full-rate reads | <= 160 cycles | 140 cycles | met |
| Operand and accumulator read latency | 5 cycles | 5 cycles | met |
| BIST on all 14 macros, RTL and final netlist | < 40,000 cycles | 5,645 cycles (RTL); 5,159 through APB and 6,497 through the TAP (final netlist) | met |
| Starting utilization | 52% | 52.06% at the floorplan, 58.2% routed (standard cells, taps and macros over the core, fill left out; the sign-off `placement` check) | met |
| SLVT share | <= 28% of cells | 0% (LVT only) | met |
| Scan | 16 chains within 3%, lockup latches | 715 to 716 flops, 4 lockup latches, shift passes on the final netlist | met |
| No unknown control output after reset | none | none on RTL and netlist (Icarus) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors listed below) | met |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches | met |
| Power at the workload | reported | 67.6 mW, macros at the specified 41.3 mW | estimate |

Release 1.3's targets, from run 19 (`runs/019_single_make_signoff.rst`):
one `make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=7` from a fresh
clone of commit 927ac65 with an empty build folder, and `signoff run
signoff/tosb_eco1.toml -j 7 --release --out build/signoff/eco1_release`
after it. Every figure equals run 18's
(`runs/018_clean_build_release13.rst`), where release 1.3 was first
signed off. Every target of release 1.2's table above was judged again by
the same checks; the rows below are those that the ECO adds or changes.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Cells moved | 0 | 0 | met |
| Cells added | at most 200 | 55 (52 of the change, 2 fanout buffers, 1 hold buffer); 2 removed, 0 resized | met |
| Nets rerouted | at most 500 | 432 | met |
| New router markers | none | none (428 read back, all of them release 1.2's) | met |
| Setup at SS, every mode | slack >= 0 | +18.1 ps | met |
| Hold at SS, TT and FF, every mode | slack >= 0 | +4.5 ps (FF) | met |
| `core_clk`, `apb_pclk`, `tap_tck` skew at SS | <= 60 ps; 11.6 and 5.0 ps | 54.5, 4.0 and 1.9 ps | met |
| Scan | 16 chains within 3% | 715 to 724 flops (1.26%), 4 lockup latches, shift passes | met |
| BIST through APB and the TAP | < 40,000 cycles | 5,159 and 6,497 core cycles, new `ID` and `IDCODE` read | met |
| Abstract pins | equal to release 1.2's | 1,279 equal | met |
| Static IR drop, power | 2.4% at the workload; reported | 1.22%; 67.60 mW | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | met |

## Status

Release 1.3 is signed off (run 18, and again in run 19 by one `make
signoff` of both levels from a fresh clone with an empty build folder):
its recording run ended SIGNOFF PASS tosb_eco1 with 29 checks passed, and
its release run ended SIGNOFF PASS with 30 checks passed, its `record`
check comparing 20 of 20 figures with the record. Its open items are
release 1.2's two rows in `signoff/pending` (hold buffers and the read-back router markers, which
the ECO leaves as they were: 428, none new).

Release 1.2 is signed off: the recording run ended SIGNOFF PASS with 28 checks
passed, and the release run ended SIGNOFF PASS with 29 checks passed, its
`record` check comparing 20 of 20 figures with the record. The project's own
checks pass the four-state runs, the scan shift through all 16 chains, BIST
through APB and the TAP with the faulty-bank case failing, the layout
targets, the clock trees at SS and FF and the view checks. One of the
project's targets stays open and stands in `signoff/pending`:

- 2,507 hold buffers against 2,000 (1,747 at the tree, 402 at global route,
  358 in the ECO). They sit on the port input bits of `smem_data` and
  `arr_acc_wr_data`, whose input delay counts from the reference register's
  early arrival with no common-path credit across the reference pin, on the
  macros' data inputs and on the scan links. Three attempts are recorded: an
  early clock for the port registers (run 12 trial, more buffers), the
  second buffer beside each macro's clock pins (trial 13b, taken, 2,768 to
  2,507) and a 10 ps macro lead on calibrated clock wires (trial 13d, 3,013
  at the tree against 1,747).

Closed in run 14: `core_clk` skew (54.5 ps at SS over every sink, from 76.6
in run 13), by the macro pin buffer and the ECO's clock trim, which resizes
clock buffers one at a time on the extracted wires while each narrows its
clock's spread (specification, sections 5.5 and 8.8); `apb_pclk` and
`tap_tck` skew (4.1 and 1.9 ps, from 13.1 and 5.7), by the same trim; and a
`make signoff` from a clean checkout with the working ECO stage. Closed in
run 13: hold and slew, by the ECO stage, whose route had stopped on
DRT-1231 in run 12 (a wire lying on its own pin across the edge of a router
window away from the pin's access point; the stage takes up the nets where
that can happen and restarts the router on the error). Closed before: the
outline at the frozen die, the setup miss, the intake's ready mutant (now
caught by a cycle-exact `smem_ready` check), a `scan_out` value check in
shift, the keep-out margin of the integration notes, the `core_clk`
structure of the specification's section 5.5, the grid widened for the east
side, macro power counted once, the missing-`smem_last` rule, the hand-off
views with their checks, the scan-chain description, the register map and
the BIST proof through the TAP and APB on the final netlist. The block is
one flat level, so sign-off timing is already flat and no flat-timing script
is needed.

The RTL froze at commit a0c8a50 and has changed twice since, each time for a
finding: commit 7f4a3bd for the missing-`smem_last` rule (a failing bench
run) and commit d6ed5ae for the `smem_ready` decision (a setup miss at
global route).

## Revision 2: the ECO

The ECO is made as a production ECO: `eco/eco1.tcl` edits release 1.2's
final database, finding every object by query (the `frame_errors`
registers, the APB decode from the `apb_paddr` input buffers, the ID select
as the D net of `apb_prdata[16]`, the IDCODE capture term of
`data_shift[28]`, the core reset after its synchronizer, the nearest chain
of each clock and the leaf nets of the flops that the new ones mirror). It
adds 52 cells of the change and three of repair (two `BUFx2` fanout
buffers on the scan-enable nets that the new flops load, and one `HB4`
hold buffer on a new scan link) in the free sites beside the logic they
connect to, removes the two cells that the change replaces (an `AO221` of
`apb_prdata[0]` and an `AO21` of `data_shift[28]`, each for the same gate
without the constant's input), and moves no other cell. During repair,
release 1.2's nets are held `dont_touch`, except the nets that the patch
adds or loads, which are open to repair. The equivalence of the patched
database with the patched RTL's synthesis, and its structure and crossings,
were checked by the sign-off command on the unrouted patch (`equiv`,
`structure` and `crossings` passed).

The block has no spare cells, so this is an all-layer ECO. A metal-only ECO
would have needed spares for the new cells: 8 scan flops (`SDFHx1`), and 44
gates (18 `AND2`, 7 `INV`, 3 `OR2`, 3 `AO21`, 2 `OR4`, 2 `NOR2`, and one each
of `AND5`, `AO22`, `NAND2`, `NAND3`, `NOR3`, `OA21`, `OAI21`, `XOR2` and
`XNOR2`), besides the two fanout buffers and the delay cell for hold.

Revision 2's verification and its listed misses:

- The patched bench checks every clear case of the interface
  specification's section 6.4 at the ports, with a monitor on every
  `FRAME_ERRORS` read, and `tests/cases/bench_clear_mutant.py` shows it
  failing on six of seven wrong variants. It passes the seventh, a clear
  that drops the error counted at its own edge, because the ports do not
  show the edge at which an error is counted; that case is a listed miss of
  the bench. `make eco1-proofs` proves the rule on the frame unit, and
  `make eco1-proof-cases` shows the proof failing on that variant.
- The sign-off mutants check on the patched design (run 18) caught 29 of
  30 and 19 of 20; the two survivors are release 1.2's (Known
  weaknesses). The clear receiver's first synchronizer flop inverted, a
  survivor in trial 16d, was proved equivalent by the command in run 18;
  `make eco1-proofs` also proves it equal at the receiver's ports, but
  only from an all-zero start, as the earlier mutant proofs are.
- The ECO's route: the router's first pass lays the 104 nets without
  wires and leaves 34 read-back markers that release 1.2 does not show.
  The block's repair passes work at every marker on the die, release
  1.2's read-back markers included, and stopped on DRT-1231 at an
  untouched flop 140 um from the change (trial 16c). The stage therefore
  takes up only the nets that new markers name and lays them again free of
  their guides (rounds 1 to 3: 23, 4 and 2 nets, 5, 2 and 4 markers). The
  last 4 are a clock leaf's M2 line end 26 nm from the M2 blockage of the
  scan flop `entry_data[379]`, which every relay of the leaf put back;
  `eco/eco1_steer.tcl` lays that leaf again under an M2 routing blockage
  in a router session of its own (the router reads the design once a
  session), and the route then shows no new marker (run 18). Each round is
  a pass over the whole die, about 12 minutes on 13 threads; the stage
  takes 81 minutes on an idle machine. The blockage is a listed entry of
  the script for this one patch, not a general rule.
- Revision 2's sign-off on trial 16d's route failed on 4 slew pins at SS
  (`runs/016_eco1.rst`, section 4); the patch of commit 670a9a1 cleared
  them. In run 17 its route did not close (three attempts, at best 4 new
  markers, `runs/017_clean_build_eco1.rst`). In run 18 the stage accepted
  those 4 markers once, and the sign-off's `routing` check failed on them,
  so the acceptance was dropped for the steered relay
  (`runs/018_clean_build_release13.rst`, sections 3 and 4).
- Run 18's figures of both levels: release 1.2 rebuilt from an empty build
  folder and signed off as run 14 (86 minutes from synthesis to the last
  view), the ECO stage in 81 minutes, and revision 2's sign-off, own
  checks and view checks passing (`runs/018_clean_build_release13.rst`,
  section 5).
- Run 19's single `make signoff` from a fresh clone of commit 927ac65:
  3 hours 48 minutes on 15 cores (release 1.2 to its last view in 90
  minutes, the ECO stage in 90 minutes beside the block's sign-off, then
  the ECO's sign-off, views and checks), every figure equal to run 18's
  (`runs/019_single_make_signoff.rst`).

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
- The ECO stage's route took 85 minutes on 13 threads in run 14, because
  every pass of the router visits the whole die, and it steps the router
  with a development option (`-single_step_dr`). It takes up 1,925 nets
  that are at risk of DRT-1231 besides the nets that the repair changed. Its
  restart on DRT-1231 was tested only on the kit's gcd with a forced error;
  runs 13 and 14 did not need it.
- Read back from the database, the router's checker shows markers on a
  route that ended clean in the router's own session: 409 on run 14's
  detailed route and 428 after the ECO. Every one was read against the LEF
  (`runs/015_release_review.rst`): 407 are not drawn errors, 13 are drawn
  at the limit of the corner rule and meet it, 2 line-end overlaps on M4
  lie 0.25 nm inside the LEF's end-of-line keep-out, and 6 come from the
  fake SRAM LEF's `rd_out[88]` pin beside its own VSS strap. The two M4
  overlaps and the macro markers were not fixed and stand in
  `signoff/pending`. Six DRC draws besides run 14's (seeds 1, 2, 8, 13, 16
  and 17) checked the windows of 416 of the 428, and passed; 12 markers in
  three windows were in no draw.
- Run 14 was the second start of the clean-checkout build. The first, on an
  earlier machine, was pulled from commit 517e940 to 0e1aa54 during its
  detailed route and was stopped during that route when the machine was
  replaced; nothing of it was kept. Run 14 started from a fresh clone at
  db1420b with an empty build folder and was not changed while it ran.
- The clock trim reads the skew at SS only, on the functional mode's
  clocks; at FF the same tree reads 38.5 ps over every `core_clk` sink. It
  is greedy, and it may resize only the buffers named for it (any buffer of
  `apb_pclk` and `tap_tck`, the two beside each macro on `core_clk`).
- The sign-off command's `clocks` check reports a `clock_skew_ns` figure of
  77.1 ps, which it does not judge. It counts the pins of all three clocks
  (11,480), and it reads each pin at the midpoint of its early and late
  arrival on the pin's active edge, so the two `core_clk` lockup latches
  count on their falling edge, 29 to 57 ps behind the rising edges. Without
  them it spans 45.5 ps. The project's check, whose 54.5 ps at SS is the
  figure of the 60 ps target, reads the latches on the rising edge; it had
  counted the 14 macro clock pins twice, and now counts 11,343 `core_clk`
  sinks with the same skew (`runs/015_release_review.rst`).
- The DRC deck runs on 76 of the die's 378 windows in a sign-off run, so its
  count is a sample; the seeds above cover 87 of the 90 windows that hold
  router markers.
- `make ir` takes each instance's power from the last sign-off run by name, so
  cells added since take their master's mean, and a changed activity is not
  seen until the next sign-off run.
- The pre-route hold margin is 4 ps. On run 6's database a 10 ps margin
  would have left 50 endpoints at FF to the ECO stage and a 4 ps margin 815
  (run 10), so hold closes only with that stage.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: reference-model self-test, `signoff` on lock, design, bench, mutants and coverage, the same on lock, design and bench for revision 2, the flow through detailed placement, `signoff --early` on the placed database and the floorplan check |
| `make own-checks` | The project's own checks: four-state reset run, scan shift through every chain, BIST through APB and the TAP on the netlist with a faulty-macro case, layout targets and clock trees |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement into `build/tosb/` |
| `make ir` | Static drop of both rails on the global-route database, with the last sign-off run's power |
| `make model` | The Murphi ordering models (needs the `rumur` package; outside CI) |
| `make mutant-proofs` | The sby proofs that the two surviving mutants change nothing at the ports (outside CI) |
| `make bench-cases model-cases mutant-proof-cases` | Bad inputs that the bench, the message model and the mutant proof must fail on (outside CI) |
| `make final views` | The flow through detailed route, the ECO stage on extracted parasitics, the final database, GDS and hand-off views |
| `make view-checks` | The abstract against the routed block, and each timing model against flat timing of the block |
| `make signoff` | The flow, the whole sign-off run and the project's own checks, for release 1.2's block and for revision 2's ECO on it |
| `make eco1-sources eco1-synth` | Revision 2's patched RTL and bench under `build/tosb_eco1/src`, and their synthesis |
| `make eco1-bench` | The patched bench on the patched RTL (in `make test`) |
| `make eco1-db eco1-final eco1-views` | The ECO on release 1.2's final database, then the final database, GDS and hand-off views of revision 2 in `build/tosb_eco1/` |
| `make eco1-signoff-run eco1-checks` | Revision 2's sign-off run, and the project's own checks and view checks on it with the abstract's pins held to release 1.2's |
| `make eco1-proofs eco1-proof-cases eco1-bench-cases` | The proofs of the clear's rule and of the clear receiver's surviving mutant, and the bad inputs that the proof and the bench must fail on (outside CI) |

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
an independent characterisation. The checks on run 14's routed block gave
the results in the following table (`make view-checks`, run by `make
signoff`). Each model is written in a session with one corner loaded. `make
views` took about 20 minutes and `make view-checks` about 10 in run 14.

| Check | Measured on run 14 | Limit |
|---|---|---|
| Abstract pins | 1,277 of 1,277 at the routed block's layer and place, all on the outline | all |
| Reserved M7 tracks in the abstract | 698 open over the full height | all |
| Worst port slack at SS, flat and through the model | setup 16.9 and 18.4 ps, hold 6.8 and 8.2 ps | |
| Worst port slack at FF, flat and through the model | setup 208.1 and 208.1 ps, hold 8.2 and 8.6 ps | |
| Largest difference of a port's slack, 4 modes, 2 corners | 2.6 ps | 5 ps |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and `rumur` for the
ordering models.
