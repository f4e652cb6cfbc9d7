===============================================================
Run 15: Router Markers, DRC Seeds and Clock Pins of Release 1.2
===============================================================

1. Router Markers
=================

Release 1.2's detailed route ended with no violation in the router's own
session, yet ``drt::check_drc`` on the stored database reports 409 markers
on run 14's detailed route and 428 after its ECO (373 in both, 55 new, all
on nets that the ECO changed). Every marker of both reports was read. For
each, the net's shapes near the box were listed from the database, the
drawn metal of the layer was merged from the release GDS (from the DEF for
the 409, which have no GDS of their own), and the technology LEF's width,
spacing, corner, end-of-line and keep-out values were measured on the
merged metal. These measurements are a reading of the LEF, not a sign-off
check. The classes are given in the following table.

=========================================  =======  ======  ==================================
Class                                      Before   After   Verdict
=========================================  =======  ======  ==================================
One net, pieces of one route               370      383     not drawn: the merged metal is
                                                            continuous at the box
Two nets at minimum spacing, common run    20       24      not drawn: no LEF value broken
Two nets, line ends overlapping 1 nm       11       13      drawn, within the LEF (at the
(M2, M3)                                                    corner rule's limit)
Two nets, line ends overlapping 1 nm (M4)  2        2       drawn error, 0.25 nm inside the
                                                            24.25 nm keep-out
Macro pin beside its own VSS strap         6        6       drawn in the macro's LEF
                                                            (``rd_out[88]``, 24 nm from a
                                                            96 nm strap)
Total                                      409      428
=========================================  =======  ======  ==================================

The one-net markers (EOL keep-out 280, metal spacing 72, EOL spacing 23,
minimum width 7 and corner spacing 1 after the ECO) sit on the boundaries
between the pieces that the database stores apart: via pads, path segments
and the router's patches. At 377 of the 383 the net has two via pads within
80 nm on the layer, mostly a two-cut stack, which is the same-net keep-out
between a wire end and its own via that the merged polygon does not have.
For example, at (7.992, 115.421) on M3 (``net6237``) a VIA34 pad ends 8 nm
below a VIA23 pad, and the net's own M3 segment runs across the gap. The
two-net common-run markers measure a corner from a via pad whose corner
lies inside a straight wire, so the drawing has no convex corner facing the
other net. The ECO's 55 new markers fall into the same classes (42 one
net, 8 common run, 4 overlaps on M2 and M3, 1 on M4).

Of the 428, 407 are therefore not drawn errors, 13 are drawn at the limit of
the corner rule but meet it, 2 on M4 break the LEF's keep-out by 0.25 nm,
and 6 come from the kit's macro LEF and appear wherever a route reaches
that pin. The two M4 overlaps, at (33.797, 23.928) between
``g_elem[0].u_mem.macro_addr[0]`` and its neighbour and at (85.166, 19.944),
were not fixed: the sign-off deck reads them as M4.S.5, a rule that stock
blocks break, and a fix at the cause would be a new release 1.2.1 from a
clean checkout. They stand in ``signoff/pending`` with the macro-LEF
markers.

2. Sign-off DRC on the Markers' Windows
=======================================

The sign-off ``drc`` check runs the kit's deck on 76 of the die's 378
windows of 9.58 x 9.93 um. The 428 markers lie in 90 windows, of which run
14's own draw held 37 (202 markers). Further draws were made with
``--seed``, each run as

::

    signoff run signoff/tosb.toml --only drc --seed N -j 3 --out build/signoff/drc_seed_N

Seeds 3 to 18 were started and stopped once their windows were cut (4 to 5
minutes), to see which markers each would cover. Seeds 1 and 2, and then
17, 8, 16 and 13, the set that covered the most of the rest, ran to the
end. Their results are given in the following table.

=============  ========  ==============  =============  ========  ===============
Run            Time      ``drc``         Stock markers  Markers   Not in an
                         violations                     checked   earlier run
=============  ========  ==============  =============  ========  ===============
Run 14's draw  2,239 s   0               47,006         202       202
Seed 1         1,674 s   0               48,113         174       78
Seed 2         1,656 s   0               48,612         167       58
Seed 17        1,548 s   0               49,019         176       34
Seed 8         1,555 s   0               47,374         139       27
Seed 16        1,528 s   0               47,100         163       15
Seed 13        1,509 s   0               48,168         179       2
=============  ========  ==============  =============  ========  ===============

Every seed passed ``drc``. Together the seven draws checked 87 of the 90
windows and 416 of the 428 markers: 374 of the 383 one-net markers, all 24
common-run markers, all 13 overlaps on M2 and M3, both on M4 and 3 of the 6
macro markers. The deck marked drawn metal at exactly two of the 416, the two
M4 overlaps, both as M4.S.5. It found nothing at the others. At the three
macro markers that it checked it also found nothing, which carries little
weight, because the check drops deck markers inside a black box's pins.

Twelve markers lie in three windows that none of 18 draws held: three
macro markers at ``g_elem[1]`` (window column 4, row 8) and nine one-net
markers on two M3 via stacks at (123.660, 29.363) and (123.660, 224.765).
The deck has not read them.

3. Clock Pins of the Sign-off ``clocks`` Check
==============================================

The sign-off ``clocks`` check of run 14 counts 11,480 clock pins and reads a
``clock_skew_ns`` of 77.1 ps, which it does not judge. The project's check
read 54.5 ps over 11,357 pins. The difference in count is not a set of pins
that only the command sees. The command counts all three clocks, where the
project's figure is ``core_clk`` alone: it adds the 73 ``apb_pclk`` registers
(170.7 to 174.8 ps at SS) and the 68 ``tap_tck`` registers (144.2 to
146.0 ps). The project's check counted the 14 macro clock pins twice, once
among the timing tool's registers and once as macros, and the 4 write clocks
of the accumulator files appear only in the project's list.

Every pin's arrival at SS was recomputed with the sign-off's parasitics and
libraries and with the flow's, and the two agree to 0.1 ps and with the
command's values to 0.005 ps. The 77.1 ps comes from how the command reads
an arrival: it takes the midpoint of the early and late arrival on each
pin's active edge, so the two ``core_clk`` lockup latches are read on their
falling edge. ``scan_lockup_1_0`` reads 506.9 ps that way, against 475.3 ps
for the latest flop, because falling edges run 29 to 57 ps behind rising
edges through this tree. Without the latches the command's reading spans
45.5 ps, against 45.8 ps for the same pins read the project's way.

No pin joins the project's check. The lockup latches are in it already,
read on the rising edge. Their falling-edge arrival is not a skew between
sinks, because a lockup latch opens half a cycle after its launching flop by
design, and that path is timed by the sign-off run (setup +412 ps, hold
+53 ps). The double count of the macro pins was removed from
``scripts/check_clocks.tcl``, which now counts 11,343 ``core_clk`` sinks on
release 1.2's database, with the same 54.5 ps at SS and 38.5 ps at FF.
