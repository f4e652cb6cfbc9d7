========================================
Run 4: Clock Trees and Global Route
========================================

The clock-tree and global-route stages ran on the stitched placement of run 3
(``make groute``). The stage scripts were still under development in the run,
so the figures below are a first pass, not a closed result.

1. Clock Trees
==============

The macros' clock pins were taken off the clock nets before the tree was
built and hung on the register tree afterwards, and early gated branches got
delay in front of their gates. The tree report
(``build/tosb/reports/5_cts_clocks.rpt``, placement parasitics) gives the
following latencies.

=========  ==============  ==========
Clock      Latency (ps)    Skew (ps)
=========  ==============  ==========
core_clk   296.1 to 496.2  200.0
apb_pclk   148.8 to 178.4  29.6
tap_tck    130.2 to 154.6  24.4
=========  ==============  ==========

The earliest ``core_clk`` sinks are the macros' clock pins and the latest are
hold-buffer flops in the banks. Hold repair after the tree added 5,818
buffers. The 200 ps of ``core_clk`` skew is the first thing to bring down,
because it drives that hold-buffer count.

2. Global Route
===============

After global route and repair, setup at SS was +15.4 ps and hold at FF
+4.6 ps, with global-route parasitics. The worst setup path ran from the
``smem_valid`` input to the ``smem_ready`` register. Global route left
single-track overflow in the vertical channel beside bank 0, where the hold
buffers' write data and their gated clocks meet::

    violation type: Vertical congestion
        comment: capacity:17 usage:18 overflow:1
        bbox = (28.5000, 70.1100) - (29.0700, 70.6800)

The counts after global route are as follows.

==================  ========
Class               Cells
==================  ========
Flops               11,462
Lockup latches      4
Clock gates         84
Logic               14,505
Inverters           5,486
Buffers             10,126
Clock buffers       1,784
Standard cells      43,469
Taps                6,860
==================  ========

Utilization rose from 55.6% to 58.7%.

3. Detailed Route
=================

The first detailed route ended its first pass with 11,322 violations
(``DRT-0199``) and was started again. That run had not ended when this record
was written, so no routed database, GDS or sign-off run exists yet.

4. Diagnosis for the Next Run
=============================

The picture of run 3's placement shows the channels between the mirrored bank
pairs filled edge to edge with cells, while the west half of the centre
channel is nearly empty. Each pair channel holds both banks' hold buffers
(four entries of 136 bits at ``HOLD_DEPTH`` 4) and their write multiplexers,
and its width was chosen when the depth was 2. The global-route overflow lies in
the channel beside bank 0. Where the detailed-route violations lie was not
read. The next floorplan
must size the pair channels from the hold-buffer area at the chosen depth,
taking the width from the empty part of the centre channel, and bring the
``core_clk`` skew down before hold repair.
