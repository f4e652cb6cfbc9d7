==========================================
Run 3: Scan Chains Stitched by Placement
==========================================

This run (commit e341bfd, ``make place``) adds the stitch stage between
global and detailed placement, and carries the RTL change that clears the
BIST start toggles and the status acknowledge with their own domain's reset.

1. Chains
=========

The stitch report (``build/tosb/reports/4_3_stitch.rpt``) gives the chains
as follows.

=======================  ============
Item                     Value
=======================  ============
Chains                   16
Scan flops               11,454
Shortest, longest chain  715, 716
Longest over shortest    0.14%
Lockup latches           4
Tie cells removed        494
Scan wire (estimate)     10,964 um
=======================  ============

Chain 1 carries the 72 ``apb_pclk`` flops and chain 4 the 59 ``tap_tck``
flops, each stretch entered and left through a ``DLLx1`` lockup latch. Every
synchronizer's first stage is stitched straight into its second stage.

2. Cause and Fix of the Four-State Failure
==========================================

The four-state check on the synthesized netlist of commit e341bfd's parent
had failed with 4,564 unknown samples: ``smem_desc_ready``, ``arr_ready`` and
``arr_drain_ready`` stayed unknown after every reset, because the start
toggles and the status handshake had no reset. With the toggles cleared by
their own domain's reset, a three-flop toggle synchronizer against the
two-flop reset mask, and the acknowledge cleared by the target's reset, the
check passes on the RTL and on the netlist::

    FOUR-STATE PASS: no unknown control output after reset

The scan shift simulation passes on a netlist written from this placement::

    scan_shift: 16 chains, 11454 flops, 4 lockup latches, 0 failed

3. Timing
=========

Setup at SS with ideal clocks is +45.8 ps and hold at FF -18.5 ps (TNS
-199 ps), against +80.3 ps and -21.7 ps in run 2. The setup loss follows
placement; the worst paths still start at ``arr_acc_rd_en``. SI hold is
met before the tree (worst +14.9 ps).
