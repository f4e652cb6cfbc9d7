=====================================================================
Runs 20 and 21: Release 2.0, Revision 2 Ready for Metal-Only Changes
=====================================================================

1. What Changed
===============

Revision 2's RTL and bench became the block's own sources, and the ECO
level of release 1.3 left the repository. The flow gained three steps for
metal-only changes (block specification, section 8.9).

- Synthesis takes each bit of ``ID[15:0]`` and ``IDCODE[31:28]`` from a
  tie cell of its own (``flow/revision_ties.v``, applied to the two
  multiplexers that select the constants), so that synthesis cannot fold
  them into the read logic. ``synth: 20`` revision ties are counted, and the
  stage fails on any other number.
- ``flow/spares.py`` fixes 71 spare groups of 35 cells before global
  placement, 41 on the 20 um lattice and 30 that close its holes, and each
  revision tie beside a spare tie of the other value.
- ``flow/decap.py`` fills the free rows with decap after global route,
  down to a fifth of the row area, and the ECO stage now removes only the
  plain filler.

Run 20 is the working build in which these steps were made and judged,
stage by stage. Run 21 is the release build: ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_THREADS=7`` in a fresh clone with an empty
build folder.

2. Run 20
=========

The placement trial gave the spare figures that the specification quotes.

::

    spares: 41 groups on the 20 um lattice, 30 more for holes
    spares: 71 groups, 2485 spare cells, 20 revision tie pairs
    decap: row area 19588 um2, free before decap 11928 um2
    decap: 31282 decap cells, 7049 um2, 114.9 pF against 450 pF needed
    decap: 4879 um2 free after decap (24.9% of the rows, 334615 sites)

On the placed database the sign-off command passed ``structure``,
``equiv`` and ``rtl`` with the spare flops on ``core_clk`` and their
inputs tied (``--only equiv,rtl,structure``). The global route had no
overflow. The detailed route ended with no violation (10,995, 941, 398,
2, 2 and 0 after its passes, against release 1.2's 10,530, 965, 378, 6
and 0), and the ECO stage's route also ended with none. The clock trim
brought ``core_clk`` to 48.3 ps over its 11,492 sinks, the 142 spare flops
included.

Two faults stopped the build or its sign-off, and each was fixed before
run 21.

- The scan-chain description stopped on the spare flops
  (``scan_chains: 142 scan flops are on no chain``). Its rule now leaves
  out the spares, as the layout check does (commit 8abe815).
- The ``crossings`` check found the APB reset synchronizer unlisted,
  because synthesis of revision 2's RTL names the pair that the start and
  the clear share after ``u_apb_clear``, where release 1.3's ECO had kept
  release 1.2's ``u_apb_start``. The configuration now names it (commit
  fdc9ec5).

Run 20's sign-off run then ended ``SIGNOFF FAIL tosb: 27 passed; failed:
crossings, record``. The ``record`` check failed as expected, on the
changed cell area (7,514.4 against 7,124.7 um2) and excepted endpoints
(1,680 against 1,673). Every project check and view check passed, and the
two new bad-input cases failed the checks as they should on the final
database.

3. Run 21
=========

A fresh clone of commit fdc9ec5 (``/var/cache`` build folder, empty) ran
``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=7`` from 07:48:34 to
09:26:52 UTC (1 hour 38 minutes, exit status 0), and then ``signoff run
signoff/tosb.toml -j 7 --release --out build/signoff/release`` by hand.
No file of the clone was edited and no stage was run by hand. Two earlier
starts of the clone, at commits d4e8fb1 and 8abe815, were stopped by hand
during their clock tree and global route, when run 20 showed the two
faults of section 2. Run 20's sign-off ran beside the first 25 minutes of
this run.

The stage times were synthesis 15 s, grid 42 s, spares 10 s, global
placement 113 s, clock tree 272 s, global route 223 s, decap 1 s, detailed
route 1,722 s, ECO stage 1,799 s, final and GDS 80 s, and the 8 timing
views about 450 s.

Run 21 is not equal to run 20. Their databases are equal through
placement, but the clock tree's last detailed placement differs
(``DPL-0022 HPWL after 381963.8 u`` against ``381963.9 u``), and the
results diverge from there: 31,283 decap cells against 31,282, a detailed
route of 10,947 violations after its first pass against 10,995, and 518
cells added by the ECO stage against 545. The cause was not traced. The
figures of this record and of the documents are run 21's.

::

    markers before the ECO             444
    markers after the ECO              494
    new, away from any changed wiring  0
    SIGNOFF PASS tosb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tosb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s

The recording run renewed ``runs/signoff.csv`` (cell area 7,511.79 um2,
setup +2.866 ps, hold +1.876 ps, 68.47 mW). ``make block-checks`` passed:
four-state runs, BIST through APB (5,159 core cycles) and the TAP (6,497)
with the faulty-bank case failing on bank 5, scan shift through 16 chains
of 716 and 717 flops, the layout targets (71 groups, worst function cell
21.5 um, revision twins within 0.16 um), the spare map (52 of 52, largest
29.6 um), the clock trees (``core_clk`` 48.3 ps, ``apb_pclk`` 3.6 ps,
``tap_tck`` 2.2 ps at SS; 36.3, 3.2 and 3.3 ps at FF), the abstract (1,277
pins) and the 8 timing models (largest port difference 2.7 ps).

The read-back markers of run 21 were sorted by their position. All 31
that name two nets, and 438 of the 494, lie within 30 nm of a line of the
0.57 um global-route cell grid (release 1.2: all 41 two-net markers),
where the detailed router's work regions meet. None names a macro or a
supply net. The sorting was a short script outside the repository.

4. Release 1.3 against Release 2.0
==================================

The following table compares release 1.3 (run 19) with release 2.0
(run 21). Setup is at SS and hold at FF, both from the sign-off run, and the
skew is the project's clock check at SS.

=====================================  ==========================  ==========================
Item                                   Release 1.3                 Release 2.0
=====================================  ==========================  ==========================
Standard cells                         41,046                      44,880
Standard cells without spares          41,046 (no spares)          41,949
Spare cells and their ties             none                        2,931 in 71 groups
Decap                                  none                        31,283 cells, 7,049 um2
Cell area (sign-off)                   7,131.6 um2                 7,511.8 um2
Utilization, fill left out             58.18%                      59.27%
Power at the workload                  67.60 mW                    68.47 mW
Setup                                  +18.1 ps                    +2.9 ps
Hold                                   +4.5 ps                     +1.9 ps
``core_clk`` skew                      54.5 ps                     48.3 ps
``apb_pclk`` and ``tap_tck`` skew      4.0 and 1.9 ps              3.6 and 2.2 ps
Static drop (VDD)                      1.22%                       1.26%
Chains                                 715 to 724 flops            716 to 717 flops
Hold buffers                           2,508                       2,990
Router markers read back               428                         494
DRC (kit deck, 76 windows)             0                           0
=====================================  ==========================  ==========================

Setup fell from +18.1 to +2.9 ps. The worst path runs from a hold buffer's ``used`` flag in bank 5
(``u_operand.g_bank[5].u_bank.u_hold.used[0]``) to the enable of the
unpack unit's clock gate (``u_intake.u_unpack.u_gate.u_icg``). The hold
buffers rose by 482, and at the tree by 1,064, before logic and flop data
inputs. Neither change was traced further.

5. Not Done or Not Checked
==========================

- No metal-only change was laid out. The spare map puts release 1.3's 52
  new cells on distinct free spares, largest distance 29.6 um, which is a
  count and a distance only.
- The router markers were counted by kind but not read one by one, and
  no further DRC draw was made on their windows. The two drawn M4
  overlaps of release 1.2 are gone with its route, but release 2.0 has 3
  corner spacings on M4 between two nets' via pads, which lie on lines of
  the global-route cell grid, where the router's work regions meet. That
  likely cause was found and not fixed.
- The fake SRAM LEF's ``rd_out[88]`` pin lies 24 nm from the macro's own
  M4 VSS bar. That bar is a shape of the kit's macro LEF, so the grid
  script cannot move it. No marker names it on release 2.0's route.
- The decap's effect on the supply was not analysed, since no dynamic
  drop analysis is run.

The layout picture of release 2.0 is ``runs/route_release20.png``.
