=====================================================
Run 14: The Release Build from a Clean Checkout
=====================================================

Run 14 builds the block with ``make signoff`` from a clean checkout at
commit db1420b, with an empty build folder, on the machine's own cores, and
signs it off. It is the first build from a clean checkout with the working
ECO stage, the second buffer beside each macro's clock pins
(``FLOW_MACRO_PIN_BUFFER = 1``, trial 13b) and the ECO's clock trim
(specification, sections 5.5 and 8.8). Section 4 also records two trials of
the clock tree (13c and 13d) that were judged and not taken.

1. The Run
==========

A first start of this build, at commit 517e940 and pulled to 0e1aa54 while
its detailed route ran (only the ECO stage's files and the clock-tree check
changed), was stopped during that route when its machine was replaced.
Nothing of it was kept, and nothing below comes from it. The run recorded
here started again on the new machine from a fresh clone at db1420b, whose
flow files are those of 0e1aa54 (db1420b changes only the specification)::

    git clone <repository> rel3 && cd rel3
    ln -s /var/cache/tosb-rel3 build            # empty at the start
    make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=7
    signoff run signoff/tosb.toml -j 7 --release --out build/signoff/release

The release run started once the final database and views existed, beside
the recording run. The stage times, from the flow's log (13 threads for
the detailed route and the ECO, 8 elsewhere):

====================  ==========
Stage                 Time
====================  ==========
Synthesis             29 s
Floorplan and grid    72 s
Scan, placement       237 s
Clock tree            460 s
Global route          598 s
Detailed route        68 min
Extraction, pin risk  60 s
ECO route             85 min
Final, GDS, picture   3 min
Hand-off views        20 min
Recording sign-off    41 min
====================  ==========

2. Clock Tree and Route
=======================

The clock tree and global route gave the same figures as trial 13b, which
ran the same settings on run 12's placed database: 1,747 hold buffers at the
tree, setup +0.5 ps and hold +2.0 ps at FF at global route, and 40,632
standard cells. The detailed route took five passes (10,530, 965, 378, 6
and 0 violations), as trial 13b's did. Before the ECO, with the flow SDC
and extracted parasitics, setup read +19.2 ps at SS and hold -1.1 ps at FF
and -1.4 ps at SS, trial 13b's figures.

3. The ECO and its Clock Trim
=============================

The clock trim (``trim_clocks`` in ``flow/eco_common.tcl``) ran first, on
the extracted wires at SS, and resized 12 clock buffers
(``7_eco_clock_trim.rpt``):

=============  =========  =================  =================
Clock          Buffers    Spread before      Spread after
=============  =========  =================  =================
``core_clk``   6          71.0 ps            55.4 ps
``apb_pclk``   3          12.5 ps            3.5 ps
``tap_tck``    3          5.1 ps             1.4 ps
=============  =========  =================  =================

On ``core_clk`` the six are the tap buffer or pin buffer of macros 1, 2, 9
and 11, made smaller so that these macros, the earliest sinks, arrive later;
the largest slew at a pin they drive is 56.4 ps against the trim's 60 ps.
The same trim had read the same 12 changes and figures on trial 13b's
routed database before this run, in a harness on two threads (488 s).

The repair that followed found 2 slew violations (3 buffers) and 332 hold
endpoints, and inserted 358 hold buffers; 361 cells were added and 12
resized, and 2,690 nets were routed again, 1,925 of them taken up for
DRT-1231.

=========================================  ===========================
Step                                       Result
=========================================  ===========================
Hold endpoints on extracted parasitics     332 (-1.4 ps at SS, -1.1 at FF)
Hold buffers inserted                      358
Slew repair                                3 buffers on 2 nets
Nets taken up for DRT-1231                 1,925
Nets to route                              2,690
First pass                                 2,445 violations, 27 min
Repair pass 1                              230 violations, 31 min
Repair pass 2                              6 violations, 5 min
Passes 3 and 4                             0 violations, 1 min
Nets whose wiring changed                  3,110 of 42,240
Router markers read back, before/after     409 / 428 (55 new, all on changed nets)
Standard cells after the ECO               40,993
=========================================  ===========================

The final stage then read setup +19.0 ps at SS, hold +4.5 ps at FF and
+8.7 ps at SS, with the flow SDC and extracted parasitics. The route of
the ECO peaked at 29.1 GB.

4. Trials 13c and 13d
=====================

Before this run, two more changes to the tree step were judged on run 12's
placed database against trial 13b, at the tree step, with the routed
arrival at each sink predicted from trial 13b's routed error at that sink:

- Trial 13c balanced the tree on clock wires calibrated against routed
  blocks (19.3 ohm/um and 0.14 fF/um in place of the M5 estimate). On trial
  13b's routed block the M5 estimate minus the routed arrival had a mean of
  +15.3 ps (standard deviation 6.2); with the calibrated values, -1.8 ps
  (6.0), the macros -15 to +6 ps. The tree took 1,867 hold buffers (1,747 in
  trial 13b), and the predicted routed spread was 64.6 ps.
- Trial 13d added a 10 ps macro lead in place of 20 ps: 3,013 hold buffers
  at the tree and a predicted 60.4 ps.

Neither reached 60 ps, and both cost hold buffers, so neither was taken.
The ECO's trim corrects the routing error where it is measured instead.
The trials' databases were on the replaced machine and are lost; their
figures are those written down when they ran.

5. Sign-off
===========

The recording run, started by ``make signoff`` once the views existed, ended
SIGNOFF PASS with 28 checks passed (41 minutes on 7 threads); ``antenna``,
``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing
to judge, and ``record`` wrote 18 figures to ``runs/signoff.csv``. The
release run ran after it, so that its ``record`` check compared with this
run's figures, and ended SIGNOFF PASS with 29 checks passed, its
``record`` check comparing 20 of 20 figures (about 46 minutes on 7
threads, with the own checks and view checks beside it).

=========================  ==========  ==========
Item                       Run 13      Run 14
=========================  ==========  ==========
Setup WNS, sign-off        +10.3 ps    +16.9 ps
Hold WNS, sign-off         +1.1 ps     +4.5 ps
Slew over the limit        none        none
Clock-pin slew at TT       under 60    36.8 ps
``core_clk`` skew, SS      76.6 ps     54.5 ps
``apb_pclk`` skew, SS      13.1 ps     4.1 ps
``tap_tck`` skew, SS       5.7 ps      1.9 ps
Hold buffers               2,768       2,507
Standard cells             41,230      40,993
Wire length                413,789 um  413,733 um
Static drop VDD / VSS      1.39/1.07%  1.22/1.08%
Workload power             67.5 mW     67.6 mW
=========================  ==========  ==========

The project's own checks, run by ``make signoff`` after the recording run,
all passed: the four-state runs on the RTL and the netlist, the scan shift
through all 16 chains, BIST through APB (5,159 core cycles) and the TAP
(6,497) with the faulty-bank case failing on bank 5 alone, the layout
targets, the clock trees at both corners and the view checks (largest
difference of a port's slack through a model 2.6 ps, against 5 ps)::

    tree      sinks      count       min       max      mean      skew
    core_clk  register   11339     451.3     505.8     483.7      54.5
    core_clk  macro         18     451.3     493.5     460.0      42.2
    core_clk  all        11357     451.3     505.8     483.7      54.5
    apb_pclk  all           73     170.7     174.8     172.8       4.1
    tap_tck   all           68     144.2     146.0     144.9       1.9

At FF the same trees read 38.5, 3.5 and 2.4 ps. The earliest ``core_clk``
sink is now ``g_acc[0]``'s clock pin (451.3 ps at SS) and the latest a bank
0 hold-buffer flop (505.8 ps). The sign-off command's ``clocks`` check
reports a ``clock_skew_ns`` figure of 77.1 ps over 11,480 clock pins, which
it does not judge against a limit; what it spans beyond the project's
11,357 register and macro pins was not examined.

The drop moved from 1.39% to 1.22% on VDD with the same grid; the worst
VDD instance is now a clock-load cell at the east edge (132.5, 114.2 um).
Why it fell was not examined beyond that.

6. Not Run
==========

The hold-buffer count stays above 2,000 (``signoff/pending``). The trim's
effect at FF was measured (38.5 ps) but not targeted. The read-back
router markers (409 before the ECO, 428 after) were not settled, as in run
13. The DRC deck ran on 76 of 378 windows, as the sign-off command draws
them.
