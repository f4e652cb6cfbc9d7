======================================
Run 5: First Routed and Streamed Block
======================================

The stitched placement of run 3 was taken through clock trees, global route,
detailed route, extraction and GDS with the stage scripts of commit 72016d6.
Detailed routing was cut to two passes (``FLOW_ROUTE_PASSES=1`` on the make
command line; the committed setting is 64) to get a GDS at all, because the
first pass alone took 35 minutes.

1. Figures
==========

Setup is at SS and hold at FF, with the flow SDC, from the stage reports.

===================  ===========  ============  ==================
Item                 Clock tree   Global route  Final (extracted)
===================  ===========  ============  ==================
Setup WNS / TNS      +23.3 / 0    +15.4 / 0     +35.7 / 0
Hold WNS / TNS       -0.9 / -0.9  +4.6 / 0      -19.4 / -242.6
Hold buffers added   5,818        272           none
===================  ===========  ============  ==================

Global route ended with no overflow. Detailed route left 1,202 markers,
mostly on M2 and M3 (end-of-line 328, spacing 239, unfinished rechecks 368,
shorts 64, cut spacing 63), over 405,491 um of wire. The block holds 43,469
standard cells (10,126 buffers, 1,784 clock buffers) and 6,860 taps at 58.7%
utilization.

2. Sign-off Run
===============

``signoff run signoff/tosb.toml`` was started on this GDS. When this record was
written, lock, size, design, coverage, bench and mutants had passed, and
antenna, placement, crossings, grid, equiv, parasitics, corners, rtl and macros
failed only because their pending rows covered nothing, so those rows were
removed. Slack failed on hold at FF (-19.4 ps, 98 endpoints, every mode),
routing and LVS on the unfinished route (32 shorts), electrical on two pins at
329 ps slew against 320 ps, and gatesim on the testbench's check that
``scan_out`` stays low, which predates the chains. DRC, power, IR, clocks and
structure had not reported. The run was not recorded in ``runs/signoff.csv``.

3. Next
=======

A hold ECO on the extracted parasitics, more global-route adjustment on M2 and
M3 before a full-length detailed route, the wider bank-pair channels of run 4's
diagnosis, and a testbench change for ``scan_out`` after stitching.
