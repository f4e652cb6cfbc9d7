=============================================
Run 7: Grid, Hold Margin and Clock-Slew Fixes
=============================================

Run 7 takes the causes found in run 6 into the flow (commit 2210d07) and
judges the fixes at the clock tree and global route, before a new detailed
route. It was built
in a folder of its own beside run 6. No detailed route, GDS or sign-off run
was made in this run.

1. Power Grid
=============

The M7 straps that join M6 to M8 were single tracks every 8.064 um, and
pdngen ended them at the core's top edge, where the last V7 lacked the
deck's end enclosure (V7.M7.EN.1). They now come every 2.688 um and run to
the die's edge::

    run 6 grid   34 M7 straps, y 1.071 to 266.993 um
    run 7 grid   98 M7 straps, y 0 to 268.110 um

The flow's own drop estimate (``analyze_power_grid`` on VDD at SS, sources on
every M9 strap, placement parasitics and default activity) fell from 1.34%
to 1.12%. Sign-off reads its drop from the bumps and the workload's
activity, where run 6 gave 3.45%, so this change alone may not reach the
2.4% limit. Both floorplan checks and ``signoff --early`` pass on the new
grid.

2. Hold Margin
==============

The flow's hold margin went from 5 to 12 ps, to cover the 6 ps by which
extracted hold at FF read worse than global-route hold in run 6. The tree
stage then added 7,546 hold buffers instead of 5,915. After global route
with the 15 um clusters of section 3 and before the clock-wire split,
setup was +2.9 ps and hold +11.9 ps, with no overflow and 59.2% utilization.

3. Clock-Pin Slew
=================

The kit's limit is 60 ps at TT. The table compares the worst clock-pin
slew at SS with placement parasitics, which read lower than sign-off's
extracted TT figures (run 6: 160 ps here, 146 ps at TT in sign-off with 56
pins over the limit).

=====================================  ========  =========  =============  =========
Clock tree                             Worst     Over 90    core_clk       Setup at
                                       (ps)      ps (pins)  latency (ps)   the tree
=====================================  ========  =========  =============  =========
Run 6, default clusters                160.3     21         252 to 457     +0.5
15 um clusters                         204.6     26         not read       -12.2
15 um, wires split at 30 um, last      49.7      0          294 to 679     -36.3
15 um, wires split at 50 um, first     49.9      0          306 to 561     -12.9
=====================================  ========  =========  =============  =========

The 15 um clusters mended the leaf nets of run 6 but left two upper nets of
the register tree that reach single flops across up to 110 um (worst at
``copy_region``). Splitting every clock wire with ``repair_clock_nets`` after
the macros were hung on the tree cured the slew but raised the latest
arrival by 220 ps, because the added buffers were never balanced. Splitting
at 50 um right after the tree, ahead of the branch balance, kept the slew
cure with 116 buffers on 52 nets and a latest arrival 105 ps later than run
6. That last setting is the committed one. Its global route is in section 4.

4. Global Route With the Committed Settings
===========================================

With all three changes, global route ended with no overflow (21.9% usage)
and 59.2% utilization. Setup at SS was -22.6 ps on one endpoint, the
``smem_ready`` register behind the ``smem_valid`` input (the next endpoint
had +13.9 ps), and hold at FF +11.6 ps. In run 6 the same path had +2.5 ps
here and +28.6 ps in the sign-off run, but the later clock tree leaves it
less of the port's budget. The block holds 45,112 standard cells, 1,982 of
them clock buffers.

5. Not Run
==========

Detailed route, extraction, GDS and the sign-off run of these settings were
not made, so none of the four open items of run 6 is closed yet.
