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
                    three rounds in which the nets of   after round 1 (22 nets taken up);
                    each new marker are taken up and    round 2 (10 nets) was running when
                    laid again by the first pass        this record was written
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
=============  =========  =========  =========  ===========  ==============

4. State
========

The ECO's logic is complete and checked on the unrouted patch (section 3),
but its route does not yet close: the first pass lays the 102 nets inside
their global-route guides without moving any other wire, and leaves shorts
between two nets, mostly nets whose pins the patch changed. The block's
repair passes cannot be used as they are, because they work at every
marker that the router counts on the die, release 1.2's read-back markers
included, and take up untouched nets there. The rounds of trial 16d shrink
the new markers but had not cleared them when this record was written.
Neither the ECO's final database, its sign-off run, its own checks nor its
views exist yet, and the clean-checkout ``make signoff`` of both levels has
not run past the block's detailed route (its ECO route was stopped for
memory, section 3, and started again and stopped to free the machine for
trial 16d).

Two routes are left to try, each judged by the read-back markers after it:
the rounds without the global-route guides (``followGuide`` 0 in the first
pass), which lets a taken-up net leave the crowded gcells that its guide
runs through, and the method of routing the changed nets in a scratch
database in which every other net is a special net, so that the router sees
no other net's markers, and copying their wires back.
