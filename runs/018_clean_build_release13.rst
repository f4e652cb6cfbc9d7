=====================================================================
Run 18: Release 1.2 and Revision 2 from an Empty Build Folder
=====================================================================

1. What Ran
===========

The machine was replaced again, and every build folder with it. Run 18
built both levels from an empty build folder on 15 cores and 48 GiB, with
nothing else running on the machine except where this record says so:

- ``make final views macro-views`` at commit 70adfb0 (18:26 to 19:52),
  release 1.2's block from synthesis to GDS and its hand-off views;
- ``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=7`` at commit
  ac5cde9 (from 19:54), whose stages of release 1.2 were all up to date,
  since no input of them changed between the two commits. It ran the
  block's sign-off beside the ECO stage, then the ECO's sign-off, the
  ECO's views and the block's own checks side by side, then the ECO's own
  checks (the phases of the ``signoff`` target in the Makefile).

Commit 5a1f5c8 is the only change to the ECO since run 17: the stage
accepts the four end-of-line markers that run 17's three route attempts
left (section 3).

2. Release 1.2's Block
======================

Stage times (wall clock, from the build log; the flow's threads are 8, 13
for the detailed route and the ECO route):

=====================  =========
Stage                  Time (s)
=====================  =========
Synthesis              15
Floorplan, grid        39
Scan, placement        108
Clock tree             232
Global route           233
Detailed route         1,761
ECO route              1,895
Final, GDS             84
Views (8 corners)      about 480
=====================  =========

Synthesis to the last view took 86 minutes. The block's sign-off,
``signoff run signoff/tosb.toml -j 7 --record``, ended **SIGNOFF PASS
tosb: 28 passed** (19:54 to 20:13, beside the ECO stage). ``--record``
left ``runs/signoff.csv`` unchanged: every figure equals run 14's (setup
+16.9 ps, hold +4.5 ps, 67.59 mW, cell area 7,124.7 um2).

The project's own checks and view checks on the block (``make
block-checks``, beside the ECO's sign-off and views) passed: scan shift
through all 16 chains (11,454 flops, 715 to 716 a chain, 4 lockup
latches), BIST through APB and the TAP with the faulty-bank case failing
on bank 5 alone, the layout targets, the clock trees at SS and FF, the
abstract against the routed block and the 8 timing models against flat
timing.

3. The ECO with the Four Markers Accepted (Commit 5a1f5c8)
===========================================================

Run 17's three route attempts left at best 4 new router markers. Commit
5a1f5c8 let the ECO stage accept exactly those 4, by rule, layer, net and
window, and listed them as an open item. The stage (19:54 to 20:47,
3,209 s, 13 threads, beside the block's sign-off) repeated run 17's
third attempt: 55 cells added, 2 removed, 0 resized, 0 moved, 104 nets to
route; 706 router violations after the first pass and 34 new markers;
rounds 1 to 3 took up 23, 4 and 2 nets and left 5, 2 and 0 new markers
besides the 4 accepted ones, which were the end-of-line keep-out and
end-of-line spacing markers on M2 at x 39.947 to 39.973 um, y 11.682 to
11.700 um, all naming the clock leaf
``clknet_4_4__leaf_u_operand.g_bank[1].u_bank.u_hold.g_entry[1].entry_clk``
and the instance ``entry_data[379]``.

Its sign-off, ``signoff run signoff/tosb_eco1.toml -j 7 --record``
(20:49 to 21:13), ended **SIGNOFF FAIL tosb_eco1: 28 passed; failed:
routing**. The ``routing`` check reported the same 4 markers
(``rules/Lef58EolKeepOut/M2``: 3, ``rules/Lef58SpacingEndOfLine/M2``: 1,
between the leaf and ``inst:...entry_data[379]``), while it reports none
of release 1.2's 428 read-back markers. Every other check passed: setup
+18.1 ps, hold +4.5 ps, 67.60 mW, 55 cells added, 0 moved, 432 nets
rerouted, ``drc`` 0. The figures that ``--record`` wrote for this failed
run were not kept. The ECO's own checks and view checks on this database
passed (scan shift through 16 chains of 11,462 flops, BIST through APB
and the TAP with the faulty-bank case, layout targets, clock trees,
abstract with 1,279 pins equal to release 1.2's, 8 timing models).

The markers were read in the routed database (``openroad -python``, the
leaf's wire shapes and the cells within 0.5 um). The flop
``entry_data[379]`` is an ``SDFHx1`` placed flipped (MX) at x 39.798,
y 11.610 um. Its LEF blockage on M2 at 0.175 to 0.743 um, 0.180 to
0.198 um lies, flipped, at x 39.973 to 40.541 um, y 11.682 to
11.700 um. In the ECO the leaf reached the flop's CLK pin (M1, x 39.870 to
39.915 um) with a ``VIA12`` at y 11.691 um, ran on that M2 track to a
``VIA23`` and ``VIA34`` at x 39.933 um and left on M4 to the east; its M2
end at x 39.947 um stood 26 nm from the blockage's end. In release 1.2
the same leaf reaches the pin at y 11.835 um, with its M2 end 67 nm from
the flop's SE pin. The markers are a drawn line end against the cell's
own metal, and each relay of the leaf kept the same access.

4. The Steered Relay (Commit 63f5007)
======================================

A scratch trial on the stage's routed database (run 18's
``9_eco1.odb``, fill removed, 4 threads) put an M2 routing blockage at
x 39.915 to 39.973 um, y 11.682 to 11.700 um, from the CLK pin's right
edge to the cell's blockage on that track, took up the leaf alone and
ran one pass of the rounds' router settings (17 minutes), then removed
the blockage and read the route back: the leaf reached the pin at
y 11.799 um, ran west on M2 to x 39.708 um and down on M3, and the read
back showed 428 markers, all of them release 1.2's, and no new one.

Commit 63f5007 dropped the acceptance and made this a round of the stage:
when every new marker after a round names only a listed net, the next
round takes up that net alone under the listed blockage, which is removed
before the route is read back. Run from 21:27 (``make eco1-final``, the
machine otherwise idle), the stage repeated section 3's first pass and
rounds 1 to 3 exactly (706 violations, then 34, 5, 2 and 4 new markers,
23, 4 and 2 nets taken up). Rounds 4 and 5 were the steered relay, and
each left the same 4 markers; the stage was stopped during round 5. The
stage's log shows why: the router read the design (``DRT-0150``) once,
before the first pass, and each later call only updated it, so a
blockage made after the first pass never reached it. In the scratch
trial the blockage was made before the router's first read.

Commit 383d85d moves the relay into a session of its own. ``eco/eco1.tcl``
stops its rounds when every new marker names a listed net, writes the
routed patch (``9_eco1_rounds.odb``, after fill, as section 3's
database) and the relays left (``reports/9_eco1_steer.txt``), and
``eco/eco1_steer.tcl`` loads it, makes the blockages, takes up the nets,
runs one pass of the rounds' settings on 4 threads, the scratch trial's
count, removes the blockages and reads the route back; any new marker
still stops the stage. It was started at 22:34.

The stage of commit 383d85d (22:34 to 23:55, 4,842 s: 3,313 s for the
patch, repair, first pass and rounds on 13 threads, the rest for the
steered relay on 4) repeated the first pass and rounds 1 to 3 of
section 3, stopped its rounds with the 4 markers on the leaf alone, and
the relay in its own session gave 702 router violations in the pass and,
read back, 428 markers, all of them release 1.2's: **no new marker**.

===================  ==============  ===================  ===========
Pass                 Nets taken up   Router violations    New markers
                                     (cumulative count)
===================  ==============  ===================  ===========
First pass           (104 unrouted)  706                  34
Round 1              23              1,414                5
Round 2              4               2,090                2
Round 3              2               2,780                4
Steered relay        1               702 (new session)    0
===================  ==============  ===================  ===========

5. Revision 2's Sign-off
========================

``make eco1-final``, then ``make -j2 eco1-signoff-run eco1-views
SIGNOFF_ARGS=--record SIGNOFF_THREADS=7`` (the ECO's sign-off beside its
views, 23:56 to 00:20), then ``make eco1-checks`` beside the release run
``signoff run signoff/tosb_eco1.toml -j 7 --release --out
build/signoff/eco1_release``. The recording run ended **SIGNOFF PASS
tosb_eco1: 29 passed**, and ``--record`` wrote its 18 figures to
``runs/signoff.csv``.

The tables below were printed by ``scripts/eco_figures.py`` from the
report of release 1.2's sign-off in section 2 and of this run.

================  ===========  ===========  ======
Slack (ps)        Release 1.2  Release 1.3  Change
================  ===========  ===========  ======
setup func SS     +16.9        +18.1        +1.2
setup func TT     +147.7       +147.8       +0.1
setup func FF     +208.1       +209.7       +1.6
setup shift SS    +4106.8      +4107.9      +1.2
setup shift TT    +4317.1      +4316.9      -0.2
setup shift FF    +4424.6      +4423.0      -1.7
setup capture SS  +16.9        +18.1        +1.2
setup capture TT  +147.7       +147.8       +0.1
setup capture FF  +208.1       +209.7       +1.6
setup bist SS     +16.9        +18.1        +1.2
setup bist TT     +147.7       +147.8       +0.1
setup bist FF     +208.1       +209.7       +1.6
hold func SS      +6.8         +8.0         +1.2
hold func TT      +10.2        +10.3        +0.1
hold func FF      +4.5         +4.5         +0.0
hold shift SS     +6.8         +8.0         +1.2
hold shift TT     +10.2        +10.3        +0.1
hold shift FF     +4.5         +4.5         +0.0
hold capture SS   +6.8         +8.0         +1.2
hold capture TT   +10.2        +10.3        +0.1
hold capture FF   +4.5         +4.5         +0.0
hold bist SS      +6.8         +8.0         +1.2
hold bist TT      +10.2        +10.3        +0.1
hold bist FF      +4.5         +4.5         +0.0
================  ===========  ===========  ======

======================================  ===========  ===========
Figure                                  Release 1.2  Release 1.3
======================================  ===========  ===========
Cells added                             ---          55
Cells removed                           ---          2
Cells resized                           ---          0
Cells moved                             ---          0
Nets rerouted                           ---          432
Standard cells placed                   40,993       41,046
Cell area (um2)                         7,124.7      7,131.6
Flops in synthesis                      11,462       11,470
Wire length (um)                        413,733      414,017
Vias                                    415,090      415,637
Router violations                       0            0
DRC violations (sign-off deck)          0            0
Clock skew, sign-off clocks check (ps)  77.1         77.1
Port skew, worst clock (ps)             23.6         23.6
Clock-pin slew at TT (ps)               36.8         36.8
Static drop, worst rail (%)             1.22         1.22
Static drop, worst rail (mV)            8.53         8.53
Power at the workload (mW)              67.59        67.60
Leakage (mW)                            0.0657       0.0658
======================================  ===========  ===========

The nets rerouted (432, the sign-off's count of nets whose wiring
differs from release 1.2's) are more than the nets that the stage took
up on purpose: the 104 nets that the patch left without wires (its new
nets and the nets whose pins it changed), 29 nets that new markers named
in rounds 1 to 3, and the clock leaf of the steered relay. The rest are
release 1.2's nets whose wires the router's passes changed while laying
those; they were not traced net by net.

The project's clock-tree check (late arrival, func mode, extracted
parasitics; ``core_clk`` over every register and macro pin), from
``make block-checks`` and ``make eco1-checks`` of this run:

==================  ===========  ===========
Skew (ps)           Release 1.2  Release 1.3
==================  ===========  ===========
core_clk SS         54.5         54.5
apb_pclk SS         4.1          4.0
tap_tck SS          1.9          1.9
core_clk FF         38.5         38.5
apb_pclk FF         3.5          3.5
tap_tck FF          2.4          2.4
==================  ===========  ===========

``core_clk`` reaches 11,343 register and macro pins on release 1.2 and
11,350 on release 1.3 (the 7 new core flops). Scan chains: 16 of 715 to
716 flops (11,454) on release 1.2; 16 of 715 to 724 (11,462, the longest
1.26% over the shortest, against at most 3%) on release 1.3, whose
chain 1 took the 8 new flops. Static drop (sign-off ``ir``) is 1.22% on
both, and power at the workload 67.59 and 67.60 mW.

``make eco1-checks`` passed: four-state runs on the patched RTL and the
ECO's netlist, scan shift through all 16 chains with 4 lockup latches,
BIST through APB (5,159 core cycles) and the TAP (6,497) with the new
``ID`` and ``IDCODE``, the faulty-bank case failing on bank 5 alone, the
layout targets, the clock trees at SS and FF, the abstract against the
routed block, its 1,279 pins equal to release 1.2's abstract, and the 8
timing models against flat timing (largest difference of a port's slack
2.7 ps, against 5 ps).

The release run, ``signoff run signoff/tosb_eco1.toml -j 7 --release
--out build/signoff/eco1_release`` (00:21 to 00:48, beside ``make
eco1-checks``), ended **SIGNOFF PASS tosb_eco1: 30 passed**; its
``record`` check compared 20 of 20 figures with ``runs/signoff.csv``.

6. State
========

Release 1.3 is signed off, from the scripts of commit 383d85d on release
1.2's build of this run. Run 18 was not a single ``make signoff`` from a
clean clone: release 1.2's build and the first ECO stage ran at commits
70adfb0 and ac5cde9, and the closing ECO stage, its final stage, views,
sign-off and checks ran at commit 383d85d on the same build folder, whose
stages of release 1.2 were up to date (their inputs did not change). A
``make signoff`` of both levels from a clean clone of this commit has not
run; it would take about 86 minutes for release 1.2, 81 for the ECO stage
beside the block's sign-off, and about 45 for the ECO's sign-off, views
and checks. Run 19 (``019_single_make_signoff.rst``) later ran it, from
a fresh clone of commit 927ac65, and signed off both levels with the same
figures.

The layout picture of release 1.3, ``runs/route_release13.png``, was drawn
by ``flow/image.py`` (KLayout) from ``build/tosb_eco1/final/tosb.def``,
by hand, since the flow draws the picture of release 1.2's ECO stage
only. ``runs/018_excerpts.txt`` holds the ECO stage's lines, its marker
report and the sign-off verdicts of this run, copied from the logs.
