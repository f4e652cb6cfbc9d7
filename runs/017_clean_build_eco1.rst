=====================================================================
Run 17: Release 1.2 and Revision 2's ECO from a Clean Checkout
=====================================================================

1. What Ran
===========

The machine of the earlier clean-checkout build was replaced, and with it
every build folder. Run 17 is a new build from an empty build folder: a
clone of the repository at commit 9cbc8fd, with ``build/`` a link to an
empty folder, on 15 cores and 48 GiB, with nothing else running on the
machine. The command was::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=7

It built release 1.2's block from synthesis to GDS and its hand-off
views, then ran the block's sign-off beside the ECO stage, then the
ECO's sign-off and views beside the block's own checks, then the ECO's own
checks (the phases of the ``signoff`` target in the Makefile). The ECO
stage failed (section 3), so each later phase that needed its database
ran the stage again, with the same result. The clone was then moved to
commit 67ed4ab, which changes only ``eco/eco1.tcl``, and the ECO stage
ran alone (``make eco1-final``, section 4); the stages of release 1.2 were
not redone, since none of their inputs changed.

2. Release 1.2's Block
======================

Stage times on this build (wall clock, from the build log; the flow's
threads are 8, 13 for the detailed route and the ECO route):

=====================  =========
Stage                  Time (s)
=====================  =========
Synthesis              20
Floorplan, grid        46
Scan, placement        131
Clock tree             262
Global route           326
Detailed route         1,898
ECO route              1,994
Final, GDS             87
Views (8 corners)      488
=====================  =========

Synthesis to the last view took 89 minutes. The block's ECO route wrote
the same ``eco:`` lines as run 14's.

The block's sign-off, ``signoff run signoff/tosb.toml -j 7 --record``,
ended **SIGNOFF PASS tosb: 28 passed** in 1,297 s, run beside the ECO
stage. ``--record`` left ``runs/signoff.csv`` unchanged: every figure
equals run 14's (setup +16.9 ps, hold +4.5 ps, 67.59 mW, cell area
7,124.66 um2, wire 413,733 um).

The project's own checks and the view checks on the block (``make
block-checks``) passed: four-state runs on RTL and netlist, scan shift
through all 16 chains (11,454 flops, 715 to 716 a chain, 4 lockup
latches), BIST through APB (5,159 core cycles) and the TAP (6,497), the
faulty-bank case failing on bank 5 alone, the layout targets, the clock
trees (``core_clk`` 54.5 ps at SS over 11,343 register and macro pins,
``apb_pclk`` 4.1 ps, ``tap_tck`` 1.9 ps; 38.5, 3.5 and 2.4 ps at FF), the
abstract against the routed block, and the 8 timing models against flat
timing (largest difference of a port's slack 2.6 ps, against 5 ps).

3. The ECO Stage with Guided Rounds (Commit 9cbc8fd)
=====================================================

The stage is trial 16e's patch (``runs/016_eco1.rst``, section 5) with the
route of trial 16d: a first pass for the 104 nets without wires, then up
to three rounds, each taking up the wires of the nets that new markers
name and laying them again with the first pass. Its lines before the
route were those of trial 16e: the flag read from ``net5558``, 55 cells
added, 2 removed, 0 resized, 0 of release 1.2's moved, 104 nets to route.

===========  ==============  ===================  ===========
Pass         Nets taken up   Router violations    New markers
                             (cumulative count)
===========  ==============  ===================  ===========
First pass   (104 unrouted)  706                  34
Round 1      23              1,412                11
Round 2      8               2,110                5
Round 3      4               2,792                7
===========  ==============  ===================  ===========

The stage ran twice in the build, once in each phase that needed it, and
gave the same figures both times. It stopped with 7 new markers
(``build/tosb_eco1/reports/9_eco1_markers.rpt``):

- four end-of-line markers on M2 at x 39.95 to 39.97 um, y 11.68 to 11.70
  um, on one net alone, the clock leaf
  ``clknet_4_4__leaf_..._g_entry[1].entry_clk``;
- two shorts on M3 and one cut spacing on V3 at x 31.43 to 31.45 um, y
  39.83 to 39.94 um, between ``u_operand.g_bank[1].u_bank.u_hold.push_data[60]``
  and the clock leaf ``clknet_4_9__leaf_..._g_entry[0].entry_clk``.

The short at x 31.43 um came back after rounds 1, 2 and 3, although both
of its nets lost their wires in rounds 2 and 3. Neither net has a pin
there: the cells under the marker are two scan flops of the hold buffer
(``entry_data[190]`` and ``entry_data[54]``) on other nets, so both nets
pass through that M3 column. The first pass had laid ``net5558``, the
buffered flag that the new count gate reads, along ``push_data[60]``'s M3
track from y 40 to 120 um (ten shorts); round 1 took both up, and from
then on the router put ``push_data[60]`` and the clock leaf into the same
place each time. The rounds laid the nets inside their global-route
guides, and the column's other tracks belong to nets that no round takes
up.

4. The ECO Stage with Free Rounds (Commit 67ed4ab)
===================================================

Two changes in ``eco/eco1.tcl``, each from section 3:

- the rounds lay the nets at new markers with the first pass's settings
  but free of their guides (the last argument of the router's step), as
  the router's own repair passes are, so that a net can leave a gcell
  whose tracks are held by nets that are not taken up;
- the rounds run up to five times, and from the third on they also take
  up the signal nets on the pins of cells within 0.5 um of each new
  marker (clock nets only where a marker names them).

The stage ran alone on the machine (13 threads), from 14:14; its lines
before the route and its first pass equalled section 3's.

===========  ==============  ===================  ===========
Pass         Nets taken up   Router violations    New markers
                             (cumulative count)
===========  ==============  ===================  ===========
First pass   (104 unrouted)  706                  34
Round 1      23              1,414                5
Round 2      4               2,090                2
Round 3      20 (18 near)    2,818                12
Round 4      73 (70 near)    3,679                27
Round 5      394 (388 near)  4,661                62
===========  ==============  ===================  ===========

Free of the guides, round 1 cleared the short at x 31.43 um that the
guided rounds kept, and left 5 markers against 11. The 2 markers after
round 2 were one short on M4 at x 39.77 to 39.98 um, y 7.87 to 7.90 um,
between ``net5008`` and the clock leaf
``clknet_4_4__leaf_..._g_entry[1].entry_clk``, the same place at which
rounds 1 and 2 had put a short of ``net5008`` with another net. Taking up
the neighbours' nets in round 3 made things worse: 12 new markers, among
them the four end-of-line markers on M2 at x 39.95 um, y 11.68 um between
the same clock leaf and the pin of the flop ``entry_data[379]`` that
section 3's stage also ended with, and shorts and end-of-line markers of
the neighbours' nets around them. The cells within 0.5 um of a marker in
the hold buffer's dense rows carry 10 to 20 nets each, so the take-up
grew from 20 to 73 to 394 nets a round, and the new markers from 12 to 27
to 62. The stage stopped with 62 new markers after round 5, at 15:35.

5. State
========

Release 1.2 builds and signs off from a clean checkout on this machine
exactly as run 14. The ECO stage of commit 9cbc8fd does not close its
route (7 new markers after three guided rounds). The stage of commit
67ed4ab came to 2 new markers after its second round and then rose to
12, 27 and 62 when the neighbours' nets were taken up: the neighbour
take-up does not converge and is to be dropped, while the free rounds
alone (rounds 1 and 2) did better than the guided ones (2 markers against
5 after two rounds). The next attempt, free rounds on the markers' own
nets alone, up to five, is commit 684e445. It was started on this build at
16:47. Its first pass and rounds 1 and 2 matched attempt B (34, 5, 2 new
markers). Round 3 took up 2 nets and left 4; round 4 took up 1 net (the
clock leaf ``clknet_4_4`` of ``g_entry[1]``) and left the same 4. Those 4
are the end-of-line markers on M2 at x 39.95 um, y 11.68 um, between that
clock leaf and a pin shape of the flop ``entry_data[379]``; section 3's
stage ended with the same 4. Relaying the clock leaf alone puts its line
end in the same place. Round 5 took up the leaf again and left the same 4;
the stage stopped there, at 18:05. The
markers that stay are all within 12 um of each other around the hold
buffer's clock leaf ``clknet_4_4`` of ``g_entry[1]`` in bank 1, near
x 40 um, y 8 to 16 um, where the new count gate's flag net and the clear
logic's nets cross the bank's entry clocks.

Run 18 (``runs/018_clean_build_release13.rst``) goes on from here.
