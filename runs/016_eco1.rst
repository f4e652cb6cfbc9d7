==================================================
Run 16: ECO 1, the FRAME_ERRORS Clear (Revision 2)
==================================================

1. The Change
=============

Revision 2 clears ``FRAME_ERRORS`` on an APB write, through a toggle in
``apb_pclk`` taken into ``core_clk`` by a second ``tosb_toggle_sync``, and
raises ``ID`` to 0x0B5B0002 and the ``IDCODE`` version to 2 (block
specification, section 2.7; interface specification, section 6.4). The
RTL change is ``eco/rtl.patch`` and the bench change ``eco/tb.patch``;
``make eco1-sources`` applies both to copies of the frozen ``rtl/`` and
``tb/`` under ``build/tosb_eco1/src``. The patched RTL synthesizes to
11,470 flops against release 1.2's 11,462, because synthesis merges the
clear's ``apb_presetn`` synchronizer with the start's. One reviewer worked
the change before layout and found five faults of the specification, all
fixed (design review record, section 3).

2. The Patch
============

``eco/eco1.tcl`` edits release 1.2's final database, found by query:

- the 16 ``frame_errors`` registers, whose D pins each get an ``AND2`` with
  the inverse of the clear (bit 0 an ``AO21`` that loads the error counted
  at the clear's edge);
- the clear's receiver, four synchronizer flops and a three-flop release
  hold, copied from the start's structure beside the start's flops, which
  share the start's ``apb_presetn`` synchronizer;
- the APB decode of word 0x005 from the ``apb_paddr`` input buffers, and
  the clear toggle beside the start toggle;
- the ID select (the D net of ``apb_prdata[16]``, which only the ID sets):
  the ``AO221`` that ORs it into ``apb_prdata[0]`` becomes an ``AO22``, and
  ``apb_prdata[1]`` gets an ``OR2``;
- the IDCODE capture term of ``data_shift[28]`` (the OR input of its
  ``AO21``): that cell becomes an ``AND2``, and ``data_shift[29]`` gets an
  ``OR2``;
- the core reset, as the net after ``u_core_reset`` whose fan-in is
  exactly the synchronizer, ``core_rst_n`` and ``scan_mode``, and the
  buffered branch of it nearest the count;
- the chains: each group of new flops is stitched ahead of the nearest flop
  of its clock whose scan input comes from a flop of that clock, on the leaf
  of the flop it mirrors.

Release 1.2's nets are set ``dont_touch`` before repair, so that repair
works only on the new nets. Release 1.2's cells are locked while the new
ones are legalized into the free sites that the removed fill leaves.

3. Trials on Run 14's Database
==============================

Each trial ran ``make eco1-db`` in a checkout whose ``build/`` was run 14's
build folder, so that the ECO started from release 1.2's final database as a
clean checkout builds it. The patch itself was the same in every trial: 53
cells added (8 scan flops, 44 gates and 1 hold buffer from the repair), 2
removed, none resized, none of release 1.2's moved, the farthest new cell
legalized 1.33 um from its place, and 102 nets without wires for the
router. The eight flops joined chain 1: the ``apb_pclk`` flop ahead of
``u_test.u_apb_status.acknowledge`` and the seven ``core_clk`` flops ahead of
``u_test.u_apb_start.u_toggle_sync.meta``, 0.4 and 0.8 um away. The
unrouted patch was checked by the sign-off command before any route:
``equiv`` (6 of 6), ``structure`` (7 of 7) and ``crossings`` (15 of 15)
passed, and ``frozen`` listed exactly the two removed cells.

Before the patch, with release 1.2's SPEF and the flow SDC, setup read
+19.0 ps at SS and hold +4.5 ps at FF (+8.7 ps at SS). Hold repair at the
6 ps margin found 15 endpoints under it; only one is on a new net, where it
added the one hold buffer, and the others belong to release 1.2's nets,
which the ECO leaves alone.

=========  =======  ==================================  ==========================================
Trial      Threads  Router                              Outcome
=========  =======  ==================================  ==========================================
16a        4        the block ECO stage's first pass    first pass 721 violations in 80 minutes
                    (3 iterations, no marker cost),     (the machine shared with the clean
                    then its repair passes              build's route); repair pass 1 stopped on
                                                        DRT-1231 at an untouched net's pin
                                                        (``g_bank[2]...entry_tag[3]/D``), and the
                                                        restart began the first pass again;
                                                        stopped
16b        13       the same first pass, then the       721 violations, read back: 49 markers
                    route read back                     that release 1.2 does not show (40
                                                        shorts between two nets on M2 and M3);
                                                        stopped
16c        13       first pass with the repair passes'  711 violations, read back: 32 new markers
                    marker cost and 8 iterations, read  (31 shorts); the repair passes, after a
                    back, then the repair passes        new first pass (1,409), stopped on
                                                        DRT-1231 at the same untouched pin as
                                                        16a, 140 um from the change; stopped
16d        13       the same first pass, then up to     32 new markers after the first pass, 15
                    three rounds in which the nets of   after round 1 (22 nets taken up), 0
                    each new marker are taken up and    after round 2 (10 nets); 94 minutes in
                    laid again by the first pass        all, signed off in section 5
=========  =======  ==================================  ==========================================

The router counts, besides its own, the markers that release 1.2's stored
route shows when read back (section 1 of run 15), and each repair pass works
at every marker on the die. The route is therefore read back after the
first pass, and the repair passes run only when that shows a marker that
release 1.2 does not. In trials 16b and 16c the new markers were shorts
between two nets, most of them nets whose pins the patch changed (the APB
address and control buffers' outputs, the TAP's capture terms), which the
first pass routes inside their global-route guides without ripping up a
neighbour.

While trial 16b routed on 13 threads, the clean-checkout build of both
levels (started at the beginning of this work from a fresh clone at f9203f3,
its own build folder empty) reached the block's ECO route, also on 13
threads, and the kernel stopped that route for want of memory (27 GB of the
machine's 47). Its stages up to the detailed route are kept by their stamps;
its ECO route has to run again.

In trial 16d no marker of release 1.2 went away and none of its nets was
taken up but those named by a new marker. The new markers after each step
are given in the following table.

=============  =========  =========  =========  ===========  ==============
Step           Shorts M2  Shorts M3  Shorts M4  Shorts, all  Cut spacing V3
=============  =========  =========  =========  ===========  ==============
First pass     17         12         2          31           1
Round 1        2          9          3          14           1
Round 2        0          0          0          0            0
=============  =========  =========  =========  ===========  ==============

4. Sign-off of Trial 16d
========================

The final stage, GDS and views of the block's flow ran on trial 16d's
database (``make eco1-final eco1-views``), then::

    signoff run signoff/tosb_eco1.toml -j 9 --record

It ended SIGNOFF FAIL with 28 checks passed and one failed, ``electrical``:
4 pins over the slew limit at SS in every mode, the worst
``eco1_frame_counted/B`` at 388 ps against 320 ps and ``place5559/A`` at
337 ps. All four pins are on one net, read afterwards on trial 16d's final
database with its SS parasitics: the QN net of the frame error flag
``u_intake.u_frame.frame_error`` (an ``SDFHx1`` at x 29.9, y 148.5 um),
whose loads in release 1.2 are a hold buffer on a scan link and
``place5559``, a ``BUFx3`` that carries the flag to the frame count. The
patch hung the new count gate ``eco1_frame_counted``, placed beside
``frame_errors[0]`` at x 47.0, y 3.5 um, on that QN net, so the flop drove
a new branch of about 160 um, and its four pins read 388, 337, 334 and
334 ps. Release 1.2's nets were held from repair, and repair ran without a
wire on the new branch, so it could not have seen the slew either. The
item stood in ``signoff/pending``.
The figures that ``--record`` wrote to
``runs/signoff.csv`` were not committed, because the run failed. Every other check passed, among them ``frozen`` (6 of
6), ``goals`` (8 of 8), ``equiv``, ``rtl``, ``gatesim`` (24 of 24),
``mutants``, ``coverage``, ``crossings``, ``drc`` (0 violations), ``lvs``,
``routing``, ``slack`` (78 of 78) and ``clocks``. The figures are compared
with release 1.2's (run 14) in the following table.

=========================================  ==============  ==============
Figure                                     Release 1.2     Trial 16d
=========================================  ==============  ==============
Cells added, removed, resized, moved       ---             53, 2, 0, 0
Nets rerouted (goal at most 500)           ---             432
Standard cells                             40,993          41,044
Cell area (um2)                            7,124.7         7,131.4
Setup, worst mode and corner               +16.9 ps        +17.5 ps
Hold, worst mode and corner (FF)           +4.5 ps         +4.5 ps
``core_clk`` skew at SS, project check     54.5 ps         54.4 ps
``apb_pclk``, ``tap_tck`` skew at SS       4.1, 1.9 ps     4.4, 1.9 ps
``core_clk`` skew at FF                    38.5 ps         38.5 ps
Clock-pin slew at TT                       36.8 ps         36.8 ps
Chains, shortest and longest               715, 716        715, 724
Static drop, VDD                           1.22%           1.22%
Power at the workload                      67.59 mW        67.60 mW
Wire length                                413,733 um      414,146 um
DRC (sign-off deck)                        0               0
=========================================  ==============  ==============

The nets rerouted are the 102 that the patch changed or added, the 32 of
the rounds (some of them among the 102), and the nets that the router's
first passes laid again around them. The project's own checks on the
ECO's database passed: the four-state runs, the scan shift through all 16
chains (11,462 flops), BIST through APB and the TAP with the new ID and
IDCODE, with the faulty-bank case failing on bank 5, the layout targets
and the clock trees at SS and FF (11,350 ``core_clk`` sinks). The abstract's
1,279 pins equal release 1.2's (``eco/compare_pins.py``), and the view
checks passed: the abstract against the routed block, and the 8 timing
models against flat timing, the largest difference of a port's slack
2.7 ps against 5 ps.

5. The Slew Fix (Trial 16e, Up to the Route)
============================================

Two changes in ``eco/eco1.tcl``: the nets that the patch loads are no longer
held from repair (commit 1dd131e), and the new count gate reads the flag
from the buffered copy that already reaches the count (commit 670a9a1).
The second is the fix at the cause: the script takes, of the flag's QN net
and the nets that buffers drive from it, the one with a load nearest
``frame_errors[0]``, which is ``net5558``, the output of ``place5559``
(its load ``_45515_`` lies at x 51.6, y 7.6 um). The flag's QN net then
keeps release 1.2's loads.

Trial 16e ran the stage up to the route on run 14's database (a copy of
``eco/eco1.tcl`` cut before the detailed route, 2 threads, beside the
clean-checkout build's ECO route). The patch read the flag from
``net5558``, and repair, now free on the loaded nets, added two
``BUFx2`` fanout buffers on the scan-enable nets ``scan_en_0_2_net`` and
``scan_en_0_9_net``, whose 24 loads the new flops raised over the flow's
fanout limit of 24, and one hold buffer on the new scan link into
``u_test.u_apb_start.u_toggle_sync.meta``: 55 cells added, 2 removed, 0
resized, 0 moved, 104 nets to route. With placement estimates for every
net (``estimate_parasitics -placement``, flow SDC), no pin of the placed
patch was over the slew or capacitance limit at either corner. The
route and sign-off of this stage are those of the clean-checkout build
(run 17).

6. State
========

Trial 16d's route closed in two rounds and its sign-off failed only on the
four slew pins of section 4. Trial 16e's patch clears them on placement
estimates, but moves the new wires, and its route did not close in the
same way: in run 17 (``runs/017_clean_build_eco1.rst``) three different
route attempts left 7, 62 and 4 new router markers, and the stage then
took the last 4 as an open item. The clean-checkout build of this run had
not run past the block's detailed route: its ECO route was stopped for
memory (section 3), started again and stopped to free the machine for
trial 16d. Trial 16d's stage took 94 minutes on 13 threads, of which the
three first passes of the router took about 25 minutes each.
