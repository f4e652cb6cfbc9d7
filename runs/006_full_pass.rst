=====================================
Run 6: Full Route and Whole Sign-off
=====================================

The block was rebuilt from synthesis to GDS with the stage scripts of commit
baab998 (``make final views``), and ``signoff run signoff/tosb.toml -j 12
--record`` judged it in every mode at every corner. It is the first run with
a converged detailed route and a complete sign-off run.

1. Changes From Run 5
=====================

Run 4's diagnosis asked for wider bank-pair channels and more room for the
detailed router on the pin layers. The pair channels took width from the
intake strip on the west side (14.1 to 16.2 um), and placement ran at a
target density of 0.55 instead of 0.62. Global route reserved 45% of M2 and
35% of M3 (20% above) and still ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              401922        108020           26.88%             0 /  0 /  0
    M3              653363        251988           38.57%             0 /  0 /  0

Detailed route then converged in seven passes (10,316, 701, 355, 3, 2, 2 and
0 violations) in 1 h 39 min on 8 threads, where run 5's first pass had ended
with 11,322 and the route had been cut short.

2. Figures
==========

Slack is in ps. The stage columns come from the flow's reports with the flow
SDC, and the last column from the sign-off run (worst of the four modes).

=======================  ==========  ============  ==========  ========
Item                     Placement   Global route  Final       Sign-off
=======================  ==========  ============  ==========  ========
Setup WNS at SS          +43.7       +2.5          +31.2       +28.6
Hold WNS at FF           -17.3       +4.9          -5.8        -6.1
Hold buffers added       none        5,915         none        none
Standard cells           34,645      43,407        43,407      43,407
Utilization              55.6%       58.7%         58.7%       58.7%
=======================  ==========  ============  ==========  ========

The worst setup path runs from the ``smem_valid`` input (470 ps budget)
through eight gates into the ``smem_ready`` register. The worst hold path
runs from ``scan_in[1]`` through one input buffer into the SI pin of a
bank-1 hold-buffer flop, whose clock arrives 43 ps after the reference
register of the port budget.

3. Sign-off Run
===============

The run passed lock, size, design, bench, coverage, mutants, gatesim,
crossings, equiv, rtl, placement, macros, grid, routing, lvs, power,
parasitics, electrical, corners, constrained, sdc, exceptions and goals.
Antenna, levels, frozen, rebuilt and faults had nothing to judge. Six checks
failed only because their pending rows (written for run 5) covered nothing,
and those rows were removed. The remaining items are these.

=========  =================================================================
Check      Item
=========  =================================================================
structure  ``smem_done_bytes[1:0]`` constant (the byte count is always a
           multiple of 4); listed under ``[[allow]]`` after the run
slack      hold -6.1 ps at FF on 5 endpoints in every mode
clocks     clock-pin slew at TT up to 145.9 ps against 60 ps on 56 pins
ir         VDD drop 3.45% (24.1 mV) against 2.4% at accumulator file 1
drc        9 V7.M7.EN.1 markers in the 76 of 378 windows checked
=========  =================================================================

Total power on the workload was 118.7 mW, with the macros at the locked
``macro_mw``. The figures were written to ``runs/signoff.csv``. The project's
own checks (``make own-checks``) passed on the final database and netlist:
four-state reset runs, scan shift through all 16 chains of the final netlist,
the layout targets and both clock-tree reports.

4. Causes
=========

The clock-slew pins are hold-buffer flops behind their entry clock gates. A
leaf net of eight flops carried 31 fF, 49 ps of wire delay and 151 ps of slew
at SS, because the tree builder's default cluster diameter let a leaf span a
bank channel. The drop is highest at the east accumulator files, which draw
their power through M5 straps from a grid whose M7 straps, the only joint
between M6 and M8, are single tracks every 8.064 um. The V7 markers sit at
the last via of M7 straps that pdngen ended at the core's top edge. The hold
misses are 6 ps or less and come from the difference between global-route
and extracted parasitics, which the 5 ps hold margin did not cover.

An ECO stage (``make eco``) repaired hold on extracted parasitics with 32
buffers, but its detailed route redid every net with the old wires still in
place and had 481,539 violations at 30% of its first pass. It was stopped and
left out of the chain.

5. Next
=======

Leaf clusters of at most 15 um in the clock tree, a 12 ps hold margin, M7
power straps every 2.688 um run to the die's edge, and a working ECO route.
