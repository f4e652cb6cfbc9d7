=====================================================================
Run 19: Both Levels by One ``make signoff`` from a Clean Clone
=====================================================================

1. What Ran
===========

A fresh clone of commit 927ac65, with ``build`` linked to an empty folder,
on 15 cores and 48 GiB with nothing else running on the machine except
the two release runs named below:

- ``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=7`` (01:03:45 to
  04:51:23 UTC, 3 hours 48 minutes; exit status 0), a single command for both levels: release 1.2's block from
  synthesis to GDS and its views, then the phases of the ``signoff``
  target in the Makefile:

  1. the block's sign-off (``signoff run signoff/tosb.toml -j 7
     --record``) beside the ECO stage (``make eco1-final``);
  2. the ECO's sign-off (``signoff run signoff/tosb_eco1.toml -j 7
     --record``) beside the ECO's views and the block's own checks and
     view checks (``make block-checks``);
  3. the ECO's own checks and view checks (``make eco1-checks``).

- ``signoff run signoff/tosb.toml -j 7 --release --out
  build/signoff/release`` (03:56 to 04:21), started by hand once the
  block's recording run had ended, beside the ECO's steered relay and
  phase 2;
- ``signoff run signoff/tosb_eco1.toml -j 7 --release --out
  build/signoff/eco1_release`` (04:36 to 04:58), started by hand once
  the ECO's recording run had ended, beside phase 3.

No file of the clone was edited, and no stage was run by hand. The two
recording runs left ``runs/signoff.csv`` unchanged: every recorded figure
of both levels equals the record (runs 14 and 18).

2. Stage Times
==============

Wall clock, from the build log and the log files' times; the flow's
threads are 8, and 13 for the detailed route, the block's ECO route and
the ECO's patch, first pass and rounds (4 for the steered relay).

==================================  ===========  ======================================
Stage                               Time (s)     Beside it
==================================  ===========  ======================================
Synthesis                           18           ---
Floorplan, grid                     45           ---
Scan, placement                     124          ---
Clock tree                          264          ---
Global route                        266          ---
Detailed route                      1,765        ---
Extraction, pin risk                32           ---
Block ECO route                     2,167        ---
Wire digests, markers, ECO finish   31           ---
Final, GDS                          100          ---
Views (abstract, 8 models, scan)    about 560    ---
Block sign-off (recording)          about 1,260  ECO stage
ECO stage (patch to steered relay)  5,425        block sign-off, then block release run
ECO final, GDS                      about 160    block release run
ECO sign-off (recording)            about 1,630  ECO views, block checks
ECO own checks                      about 900    ECO release run
==================================  ===========  ======================================

Release 1.2's block took 90 minutes from synthesis to the last view
(run 18: 86). Its ECO route took 2,167 s against run 18's 1,895 s, with
the same five router passes and the same violation count after each
(the two logs' ``DRT-0199`` lines compared); nothing else ran beside it,
and the difference was not traced. The ECO stage took 5,425 s against run 18's
4,842 s: its patch, first pass and rounds ran 3,603 s against 3,313 s,
since the block's sign-off shared the cores with the stage's first 21
minutes, and the relay's session ran beside the block's release run.

3. Results
==========

Release 1.2 (``signoff/tosb.toml``):

- Recording run: **SIGNOFF PASS tosb: 28 passed**. Its figures equal
  run 14's: setup +16.9 ps (0.016917 ns), hold +4.5 ps (0.004468 ns),
  67.59 mW, cell area 7,124.7 um2, 32,776 cells in synthesis, every slack
  of every mode and corner (``scripts/eco_figures.py`` on the two
  reports).
- Release run: **SIGNOFF PASS tosb: 29 passed**, its ``record`` check
  comparing 20 of 20 figures.
- ``make block-checks`` passed: four-state runs on the RTL and the
  netlist; BIST through APB and the TAP, and the faulty-bank case failing
  on bank 5 alone (fail bits 0x0020); scan shift through 16 chains of
  11,454 flops with 4 lockup latches; the layout targets (52.06% at the
  floorplan; 58.16% placed, fill left out, 93.12% with fill); the clock
  trees (``core_clk`` 54.5 ps, ``apb_pclk`` 4.1 ps, ``tap_tck`` 1.9 ps at
  SS; 38.5, 3.5 and 2.4 ps at FF); the abstract against the routed block
  (1,277 signal pins); and the 8 timing models against flat timing
  (largest port difference 2.6 ps, against 5 ps).

Release 1.3 (``signoff/tosb_eco1.toml``):

- The ECO stage repeated run 18's passes exactly: 2 fanout and 15 hold
  endpoints found by repair; 706 router violations after the first pass
  and 34 new markers; rounds 1 to 3 took up 23, 4 and 2 nets and left 5,
  2 and 4 new markers, all 4 naming the steered clock leaf; the steered
  relay in its own session left **no new marker** (428 read back, all of
  them release 1.2's).
- Recording run: **SIGNOFF PASS tosb_eco1: 29 passed**. Its figures equal
  run 18's: setup +18.1 ps (0.018091 ns), hold +4.5 ps (0.004472 ns),
  67.60 mW, cell area 7,131.6 um2, 32,242 cells in the patched RTL's
  synthesis; ``scripts/eco_figures.py`` on the reports of runs 18 and 19
  prints the same slack in every mode and corner and the same ECO figures
  (55 cells added, 2 removed, 0 resized, 0 moved, 432 nets rerouted,
  wire length 414,017 um, 415,637 vias, drop 1.22%, router and DRC
  violations 0).
- Release run: **SIGNOFF PASS tosb_eco1: 30 passed**, its ``record``
  check comparing 20 of 20 figures.
- ``make eco1-checks`` passed: four-state runs on the patched RTL and the
  ECO's netlist; BIST through APB (5,159 core cycles) and the TAP (6,497)
  and the faulty-bank case failing on bank 5 alone; scan shift through 16
  chains of 715 to 724 flops (11,462, chain 1 holding the 8 new flops)
  with 4 lockup latches; the layout targets (58.18% placed, fill left
  out); the clock trees (``core_clk`` 54.5 ps over 11,350 pins,
  ``apb_pclk`` 4.0 ps, ``tap_tck`` 1.9 ps at SS; 38.5, 3.5 and 2.4 ps at
  FF); the abstract, its 1,279 pins equal to release 1.2's; and the 8
  timing models against flat timing (largest port difference 2.7 ps).

Byte comparison with run 18's build folder (``cmp`` and ``md5sum``; the
GDS record by record with a short Python reader, not committed): the
final DEF and netlist, the abstract and the 16 timing-model files of each
level are equal; the four SPEF files (slow and fast, both levels) differ
only in their ``*DATE`` lines; each GDS
has the same length and differs only in its ``BGNLIB`` record and the
``BGNSTR`` records (93 and 94 of them), which hold the time stamps.

4. State
========

``make signoff`` of both levels from a
clean clone, with an empty build folder, gave SIGNOFF PASS for ``tosb``
and ``tosb_eco1`` in one command and within one session, every project
check passing on both, and both release runs passed after it. No file of
the repository changed in the run: the recording runs wrote the figures
already in ``runs/signoff.csv``.

Left open, as before: release 1.2's two rows in ``signoff/pending``
(2,507 hold buffers against 2,000, and the router markers read back on a
clean route), which the ECO leaves as they were. The layout pictures
were not drawn again; ``runs/route_release13.png`` (run 18) shows the same
DEF.
