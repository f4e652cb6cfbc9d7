====================================
Run 1: First Synthesis and Placement
====================================

The full RTL was synthesized flat with LVT cells only and placed on the
planned floorplan at a 941 ps clock, with ``HOLD_DEPTH`` at 2 (commit
ac5f592, ``make place``, 6 threads, about 7 minutes from a clean build).

1. Cell Counts
==============

The counts below come from ``build/tosb/reports/1_synth_cells.rpt`` and
``4_place_cells.rpt``. Buffers added by placement (port buffers, the scan-enable
tree and repair) stand on their own line.

==================  ===============  ===============
Class               After synthesis  After placement
==================  ===============  ===============
Flops               8,914            8,914
Clock gates         64               64
Logic               11,943           11,943
Inverters           3,302            3,302
Buffers             1,536            4,115
Ties                34               406
Standard cells      25,793           28,744
Taps                not placed       6,725
Macros              14               14
==================  ===============  ===============

The block is about 57% of the planned 50,000 placed cells. The 8,906 core and
APB flops were swapped to ``SDFHx1`` before placement. The eight TAP flops keep
their asynchronous reset and stay off the chains.

2. Timing
=========

Setup at SS met with +3.9 ps. The worst path ran from the ``smem_last`` input
(470 ps outside budget) through the intake's beat buffer control to the
``smem_ready`` register::

    Startpoint: smem_last (input port clocked by core_clk)
    Endpoint: smem_ready$_SDFF_PN0_
    worst slack 3.9 ps, total negative slack 0.0 ps

The next paths started at ``arr_acc_rd_en`` and ended in the drain sequencer
(+101.6 ps) and at the element macros' write data (+137.7 ps). Hold at FF
missed by up to 13.1 ps on 328 endpoints, every one a macro input with the
macros' 50 ps hold and its 10% typical-view derate. These wait for hold repair
after the clock tree.

3. What Changed the Result
==========================

An earlier trial strung the ``scan_enable`` loads on a chain of 35 buffers
(-1,019 ps) because repair had no fanout limit. With a limit of 24 the chain
was still 10 deep (-52 ps). The flow now removes the placer's ``scan_en``
buffers after global placement and builds a two-level tree of ``BUFx4f``
cells from the loads' positions. Grouping the SI ties by name had given
500 ps slews on SI pins. The ties are now placed after global placement in
groups of nearby flops.

4. Not Checked
==============

IR drop, DRC of the grid's via arrays and the scan chains (not yet stitched)
were not checked in this run.
