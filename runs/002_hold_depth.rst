===================================
Run 2: Hold-Buffer Depth Set to 4
===================================

The specification sizes the block by ``HOLD_DEPTH`` (hold-buffer entries per
bank, 1 to 4). The depth is set to the value that places nearest 50,000 cells.

1. Cell Counts
==============

Run 1 placed 28,744 cells at depth 2. At depth 4 (commit dfb41ec) the counts
are as follows.

==================  ===============  ===============
Class               After synthesis  After placement
==================  ===============  ===============
Flops               11,454           11,454
Clock gates         84               84
Logic               14,631           14,631
Inverters           4,380            4,380
Buffers             1,879            4,011
Ties                34               511
Standard cells      32,462           35,071
Taps                not placed       6,860
==================  ===============  ===============

Each depth step adds about 1,270 flops and 3,200 placed cells. Depth 4 is the
largest allowed value and still 30% short of 50,000, so the planned size is
corrected to about 35,000 placed cells (about 42,000 with taps) instead of
padding or cutting logic.

2. Throughput and Timing
========================

The testbench's ``tile_cycles`` is 140 at depths 1, 2, 3 and 4 (bound 160).
Setup at SS with ideal clocks is +80.3 ps at depth 4, and the worst paths run
from ``arr_acc_rd_en`` into the drain sequencer::

    Startpoint: arr_acc_rd_en (input port clocked by core_clk)
    Endpoint: u_acc.u_drain.next_row[5]$_DFFE_PP_
    worst slack 80.3 ps, total negative slack 0.0 ps

Hold at FF misses by up to 21.7 ps (TNS -373 ps), again only at macro inputs.
The smaller slack of run 1 on ``smem_ready`` moved with placement and is no
longer among the worst paths.
