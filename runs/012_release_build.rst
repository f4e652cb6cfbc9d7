=====================================================
Run 12: Release Build from a Clean Checkout
=====================================================

Run 12 is the first build of the whole chain from an empty build folder: the
fixed outline of commit 757a1cd, the clock structure of run 11 and the ECO
stage of run 10 in ``make final``. A fresh clone of commit bca3779 with an
empty ``build/`` ran ``make signoff SIGNOFF_THREADS=12
SIGNOFF_ARGS=--record``. During detailed route the clone was fast-forwarded
to commit a0c0cf5, which changes only the testbench, the specification's
text, a test case and the README, so no input of a flow stage changed. The
ECO stage then stopped (section 1), and the clone was fast-forwarded to
commit 3ff8182 with a fix and started again as ``make signoff
SIGNOFF_THREADS=12 SIGNOFF_ARGS="--release --record"
FLOW_ROUTE_THREADS=13``. Only the ECO stage ran again, and it stopped the
same way. The final database, GDS and views were then made from the
detailed route, and the clone was fast-forwarded to commit d536ea3, whose
changes are the pending list and documents only::

    make build/tosb/final/tosb.odb build/tosb/final/tosb.gds views macro-views \
      FLOW_FINAL_INPUT=build/tosb/7_route.odb
    signoff run signoff/tosb.toml -j 12 --record
    signoff run signoff/tosb.toml -j 12 --release --out build/signoff/release
    make own-checks view-checks FLOW_FINAL_INPUT=build/tosb/7_route.odb

The recording run started at commit e22794a, and two pending rows were
added during it (commits 49b70aa and d536ea3). The sign-off command takes
``--release`` and ``--record`` only in separate runs, so the figures were
recorded first and the release run compared against them.

1. Figures
==========

Slack is in ps. The stage columns come from the flow's reports with the flow
SDC (extracted parasitics after detailed route), and the last column from the
sign-off run on the detailed route (worst mode and corner). Hold buffers are
the instances that hold repair added, counted in each database.

=======================  ==========  ============  ===============  ==========
Item                     Clock tree  Global route  Detailed route   Sign-off
=======================  ==========  ============  ===============  ==========
Setup WNS at SS          -5.9        +0.3          +11.6            +12.7
Hold WNS at FF           -2.3        -4.1          -7.5             -6.8
Hold WNS at SS           +12.8       +3.9          -14.5            -13.4
Hold buffers             2,096       2,481         2,481            2,481
Standard cells           40,551      40,941        40,941           40,941
=======================  ==========  ============  ===============  ==========

Global route ended without overflow. Detailed route converged in six passes
(10,685, 901, 482, 8, 4 and 0 violations) in 1 h 54 min on 11 threads. The
ECO stage found 303 hold endpoints on the extracted parasitics, inserted 287
hold buffers (worst hold +3.6 ps after repair, within its 6 ps margin on
some endpoints only) and two slew buffers, and left 576 nets to route. Its
router's first pass (workers of 35 gcells) ended with 1,307 violations in
34 minutes. The first repair pass stopped at 90% after 38 minutes::

    [ERROR DRT-1231] Pin acc_wdata\[83\]$_DFF_P_/SE does not have access point

The working assumption was that the router finds pin access only for the
pins of nets that it routes, so that a repair pass which rips up the net of
an untouched cell beside a new one finds none. Commit 3ff8182 therefore
takes up the wires of every net of a cell within 1.5 um of a new or resized
cell in its row as well.

The second attempt took up 2,551 nets (the nets of every cell within 1.5 um
of the 289 new cells). Its first pass ended with 2,100 violations, and the
first repair pass stopped at 90% after 34 minutes with the same error at the
same pin. A session that repeated the repair and legalization and then
listed the cells around ``acc_wdata[83]`` found no new or moved cell within
3 um of it. Its SE pin lies on ``scan_en_0_270_net``, one of the scan-enable
distribution nets. The pin is probably reached because a repair pass rips up
that net for a violation elsewhere on it, not because of a change beside
it; this was not confirmed. The kit's notes
advise destroying the wires of the failing pins' nets and routing again.
That attempt was not made in this run: each ECO route costs more than an
hour before its first repair pass ends.

2. Trials at the Clock Tree
===========================

Three changes were tried on run 12's placed database (``4_place.odb``) with
4 threads beside the route, each against the release build's own tree.

The first kept the registers that capture an ``smem_`` or ``arr_`` input
straight from its port (805 flops, reached through buffers and inverters
only) up to 20 ps ahead of the other registers in the balance. It added 2,333
hold buffers where the release build added 2,096. The port inputs still took
one buffer each (256 on ``arr_acc_wr_data``, 220 on ``smem_data``), and the
direct flop-to-flop transfers behind the early registers grew from 106 to
328 buffers. An analysis of run 11's tree with its hold buffers removed
explains the first part. The input delay counts from the reference
register's early arrival and the capture from the register's late arrival,
and no reconvergence credit is given across the reference pin, so an
``arr_acc_wr_data`` bit read -52.2 ps (reference 269.6 ps early, capture
325.4 ps late at FF). The same analysis put 793 of the 2,429 endpoints below
the 4 ps margin on macro data inputs, mostly between -10 and 0 ps, with at
least 94 ps of setup at the same pins. A larger macro lead would cover them,
but the 60 ps skew limit over every sink leaves about 5 ps for it. The change
was rejected.

The second resized the drivers of the earliest and the latest ``apb_pclk``
and ``tap_tck`` sinks one step at a time, keeping a step only where the
spread shrank. No step was kept, because the two earliest APB leaves lie
within 0.1 ps of each other (173.8 and 173.9 ps at SS).

The third balanced ``apb_pclk`` and ``tap_tck`` in a 10 ps window with the
BUFx2 chains of the ``core_clk`` balance. The APB spread grew from 13.0 to
16.4 ps over four passes with 79 delay buffers, and the latest sink moved
from 188.9 to 211.6 ps, since each 18 ps step overshoots the window. It was
stopped.

3. Sign-off Run
===============

The recording run (``--record``) passed lock, size, structure, design,
bench, coverage, crossings, placement, equiv, grid, rtl, lvs, parasitics,
corners, gatesim, power, macros, ir, routing, drc, exceptions, clocks,
constrained, sdc, mutants and goals. The die is 35,948.7 um2, so the goals
check passes on the fixed outline. Two items are left::

    slack       hold/func/SS  -13.4 ps  smem_data[8] to u_intake.u_buffer.entry_data[264]/D, 3 endpoints
                hold/func/TT   -7.6 ps  same path, 2 endpoints
                hold/func/FF   -6.8 ps  same path, 5 endpoints
    electrical  slew/func/SS  0.395 ns  place5118/A and place5120/A, at most 0.32 ns

The slack item was open under its pending row. The slew item had no row when
that run started and failed; its row was added for the release run. Both are
what the ECO stage repairs: on this database it found the same hold
endpoints and buffered the slow net before its route stopped.

Other figures of the recording run: setup +12.7 ps at SS (``smem_valid`` to
an intake clock-gate enable), clock-pin slew 37.3 ps at TT, static drop
1.39% (9.7 mV) on VDD and 1.07% on VSS, no DRC marker in the 76 windows
checked, workload power 67.5 mW, mutants 29 of 30 and 19 of 20 in control,
lines 100% and branches 99.3%.

The release run (``--release``, in ``build/signoff/release``) ended
SIGNOFF FAIL, 27 checks passed (``record`` compared 20 of 20 figures with the recording run) and ``slack`` and ``electrical`` failed, since the release bars fail every open item..

The project's own checks on the same database passed the four-state runs,
the scan shift through all 16 chains, BIST through APB (5,159 core cycles)
and the TAP (6,497) with the faulty-bank case failing on bank 5, and the
layout targets. The clock-tree check failed::

    tree      sinks      count       min       max      mean      skew
    core_clk  macro         18     426.5     476.6     450.9      50.1
    core_clk  all        11357     426.5     502.7     483.5      76.3
    apb_pclk  all           73     167.4     180.2     176.3      12.8
    tap_tck   all           68     143.4     148.8     146.7       5.4

In run 11 the same structure read 55.2 ps. The tree's last balance read the
registers between 488.0 and 517.7 ps with placement parasitics, and the
routed registers reach 502.7 ps against macros from 426.5 ps. Why the routed
spread is wider than the balance's was not traced. The view checks passed:
1,277 pins, 698 reserved tracks open, and no port's slack through a model
more than 2.3 ps from flat timing.

4. Not Run
==========

The ECO stage did not finish, so the block has no post-route hold or slew
repair, and ``make signoff`` from a clean checkout stops in that stage. A
third ECO attempt, which would destroy the wires of the net on the failing
pin as the kit's notes advise, was not made. The fast-corner clock-tree
check ran by hand after the slow one had failed, and its figures are those
of the integration notes.
