===========================
tosb Chip Integration Notes
===========================

1. Placement in the streaming multiprocessor
============================================

Each streaming multiprocessor holds one ``tosb`` instance between its shared
memory and its matrix array, 144 instances in all. The block is a hard macro
of 134.082 x 268.110 um with its long edge facing east to the array, its
intake facing west to shared memory, and its test and register ports on the
south edge. It is fed from the bumps directly over it and owns M8 and M9 over
its outline. Every instance uses the same views.

The notes describe release 2.0, which holds revision 2 (section 9), and
release 2.1, which holds revision 3 as a metal-only change on it (section
11). Release 2.1's views replace release 2.0's with the same outline, pins,
pin order and layers from V4 up, so a top that used release 2.0 takes them
without a floorplan change. Its figures come from run 23 (runs/022_release21.rst). Each
figure names the run that made it. Most come from run 21, the build of
release 2.0 (commit fdc9ec5) from a clean checkout, and its sign-off run. The
spare cells and revision ties of section 10 are those of run 20, the working
build of release 2.0.

2. Clocks
=========

2.1 Clock pins
--------------

The block has three clock pins, one per domain, as listed in the following
table. It assumes no phase relation between them, so each may come from any
source. A divided clock is delivered on its own pin as that clock, never as an
enable on ``core_clk``. In scan shift the tester drives all three at 100 MHz
from one source.

=============  =======  ==========================  ============================
Pin            Edge     Period (func, capture,      Domain
                        bist / shift)
=============  =======  ==========================  ============================
``core_clk``   west     941 ps / 10 ns              datapath, macros, BIST
``apb_pclk``   south    5 ns / 10 ns                APB registers
``tap_tck``    south    20 ns / 10 ns               TAP controller and registers
=============  =======  ==========================  ============================

2.2 Insertion delay
-------------------

Each clock pin drives its own tree inside the block. The insertion delays of
run 21, the release build from a clean checkout, are given in the following
table, as late arrivals from the pin at the register and macro clock pins in
the functional mode, with extracted parasitics and the sign-off derates. They
were measured by the project's clock-tree check (``make check-clocks``) on
the final database of run 21.

=============  ======  =======  =========  =========  =========
Clock          Corner  Sinks    Min (ps)   Mean (ps)  Max (ps)
=============  ======  =======  =========  =========  =========
``core_clk``   SS      11,492   472.9      502.3      521.1
``core_clk``   FF      11,492   272.0      293.4      308.3
``apb_pclk``   SS      74       172.1      174.0      175.7
``apb_pclk``   FF      74       97.7       99.7       100.8
``tap_tck``    SS      68       142.6      143.7      144.9
``tap_tck``    FF      68       80.4       82.1       83.7
=============  ======  =======  =========  =========  =========

The 18 macro clock pins of ``core_clk`` are clocked ahead of the flops that
launch into them (specification, section 5.5), between 472.9 and 500.1 ps at
SS and between 272.0 and 290.8 ps at FF. The spread of ``core_clk`` at SS,
48.3 ps, is within the block's own 60 ps target. The timing models of the
hand-off carry the same trees.

2.3 Port budgets
----------------

Every port is registered inside the block, and its budget is split between the
chip and the block as in the following table. The delay outside counts from
the mean clock arrival at the block's registers of the port's clock, not from
the clock pin. In run 21 that mean over the port registers, as the sign-off
run reports it, is also given in the table.

===========================  ============  =========  =========  =====================
Ports                        Clock         Outside    Inside     Mean arrival, SS / FF
===========================  ============  =========  =========  =====================
``arr_``                     ``core_clk``  380 ps     533 ps     469.4 / 275.0 ps
``smem_``                    ``core_clk``  470 ps     443 ps     469.4 / 275.0 ps
``scan_in``, ``scan_out``    ``core_clk``  470 ps     443 ps     469.4 / 275.0 ps
``scan_en``, ``scan_mode``   ``core_clk``  0 ps       913 ps     469.4 / 275.0 ps
``apb_``                     ``apb_pclk``  2,500 ps   2,472 ps   162.4 / 93.3 ps
``tap_tms``, ``tap_tdi``,    ``tap_tck``   10,000 ps  9,972 ps   133.9 / 76.9 ps
``tap_tdo``
===========================  ============  =========  =========  =====================

An input must therefore be stable at its pin 380 ps (east) or 470 ps (west)
after the clock edge reaches the block's registers, which is the edge at the
pin plus the mean arrival, and an output is stable that long before the next
such edge. The chip's registers that face the block must be clocked at the
same mean arrival, to within its own share of the skew, to leave the outside
budget to the wire between them. The inside column is the period less the
outside delay and the 28 ps setup uncertainty. The block's port registers lie
within 16.2 ps of the mean at SS for ``core_clk``, against 47 ps allowed, and
within 1.2 ps for the other two clocks (run 21 sign-off). In scan shift every
port has 5 ns outside and 5 ns inside. ``apb_presetn`` is timed with the APB
bus, while ``core_rst_n`` and ``tap_trst_n`` are asynchronous and synchronized
inside, with no budget at the pin.

2.4 TDO retiming
----------------

``tap_tdo`` comes from a register on the rising edge of ``tap_tck``. After
each rising edge it shows the value that a standard TAP would drive after the
following falling edge, so it is half a cycle early and stays valid for a
whole TCK period. A chain of embedded TAPs can take it on the next rising edge
as it is. At the chip's TDO pin the chip-level TAP captures it on the falling
edge of the same cycle and drives the pin from that flop, which restores
1149.1 timing at the pin. That half-cycle path (10 ns at 50 MHz) is timed at
the chip level with the block's timing model. The block's own 10 ns output
budget assumes capture on the next rising edge and cannot be used for it.

``tap_tdo`` is 0 outside Shift-IR and Shift-DR, and the chip-level TAP
provides the pin's output enable. ``tap_trst_n`` is asynchronous. Its release
must meet the recovery and removal checks that the timing model carries
against the rising edge of ``tap_tck``, for example by releasing it while
``tap_tck`` is low.

3. Power
========

3.1 Power at the workload
-------------------------

The peak workload is full-rate copies while the array reads operands and
accumulators in every cycle. The sign-off run of run 21, the release build
from a clean checkout, gives 68.5 mW for it at the typical corner: 27.2 mW
of standard cells, of which 8.7 mW in the clock trees, and 41.3 mW of
macros. The macros count at the
specified 4.0 mW per 256 x 128 bank and 1.5 mW per 128 x 64 tile or file,
which is an estimate, because the kit's fake memories have no power model of
their own. Sign-off reads the macros' timing from views without power, so
their power is counted once. The chip should budget 68.5 mW per instance.

3.2 Bump grid and phase
-----------------------

Every instance must see the bump grid at the phase given in the specification,
section 7.2. In block coordinates (origin at the block's south-west corner,
before any orientation is applied) it puts the VSS bumps at ``(4.5, 21.5)`` um
and the VDD bumps at ``(29.5, 46.5)`` um, both modulo 50 um, which places 10
whole pads of each rail over the block.

With the chip's VSS bumps at ``(Px + 50 i, Py + 50 j)``, the placed origin
``(X, Y)`` of an instance (the south-west corner of its placed outline) must
meet the conditions in the following table, which hold for the
134.082 x 268.110 um outline. All values are modulo 50 um.

===============  =====================  =====================
Orientation      ``X``                  ``Y``
===============  =====================  =====================
R0 (N)           ``Px - 4.5``           ``Py - 21.5``
MX (FS)          ``Px - 4.5``           ``Py - 46.61``
MY (FN)          ``Px - 29.582``        ``Py - 21.5``
R180 (S)         ``Px - 29.582``        ``Py - 46.61``
===============  =====================  =====================

A half turn about the block centre exchanges the two rails' grids to within
0.11 um. An instance placed R180 at an origin that meets the R0 condition
would therefore see VDD bumps where its VSS bumps belong. The block's IR drop
is signed off at this phase only, with the source points that the flow writes
beside it, so a chip bump plan that differs needs a new IR sign-off. The phase
follows the die outline alone, which is fixed at RTL freeze.

3.3 Static drop
---------------

The block's IR limit is 3% static drop per rail at 1.25 times the peak
workload's power, which is 2.4% at the workload itself. It is the whole on-die
limit, because no chip-level grid lies between the bumps and the block's M9,
so the block takes all of it. A chip that feeds the block through a grid of
its own must take that grid's drop out of the same 3%. Run 21 measured 1.26%
(8.8 mV) on VDD and 1.27% (8.9 mV) on VSS at the workload.

4. Pins by edge
===============

The pins are assigned to edges by interface prefix and ordered as the
following table shows, read from the final database of run 21. The east and
west pins are on M4 and the south pins on M5. The north edge has no pins.

=====  =====  ====================================================================
Edge   Pins   Order along the edge
=====  =====  ====================================================================
east   852    south to north: ``arr_ready``, port A (``arr_a_valid``,
              ``arr_a_addr``, ``arr_a_rvalid``, ``arr_a_scale``,
              ``arr_a_data``), accumulator read, drain, accumulator write
              (``arr_acc_wr_en``, ``arr_acc_wr_addr``, ``arr_acc_wr_mask``,
              ``arr_acc_wr_data``), port B in the order of port A
west   303    south to north: ``smem_data[127:0]``, ``smem_valid``,
              ``smem_ready``, ``smem_last``, ``core_clk`` and ``core_rst_n``
              at y = 134.1 um, ``smem_data[255:128]``, descriptor,
              completion
south  122    west to east: APB (``apb_pclk`` first, then the bus),
              TAP (``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
              ``tap_trst_n``), ``scan_en``, ``scan_mode``, ``scan_in``,
              ``scan_out``
=====  =====  ====================================================================

Each bus is ordered by bit, lowest bit first in the direction given. The exact
place of every pin is in the hand-off LEF.

5. Layers, reserved tracks and keep-outs
========================================

5.1 Layers over the block
-------------------------

The block routes its signals on M2 to M7 and its power grid on M1, M2 and M5
to M9, with the supply pins on the M9 straps. Over the block's outline the top
may use only the reserved M7 tracks of section 5.2. It must not place cells,
route or add shapes on M1 to M9 anywhere else over the block, and the bumps
over the block connect to the block's M9 straps alone.

5.2 Reserved M7 tracks
----------------------

One M7 track in three over the whole block is left free for the cluster's
shared-memory multicast bus. M7 runs north to south at a 64 nm pitch with its
first track 16 nm from the block's west edge, and the reserved tracks are
those at ``x = 0.144 + 0.192 k`` um in block coordinates, 698 of the 2,095
tracks across the block. Inside the block they are left out of the M7 track
grid and covered by full-height routing obstructions, so no signal or supply
shape lies on them. The hand-off LEF is to leave them open while it blocks
M1 to M6 and the other M7 tracks. Each instance must be placed on the chip's
M7 grid (``X`` a multiple of 64 nm from the chip's M7 track origin), and the
bus may use only the reserved tracks over the block.

5.3 Keep-outs
-------------

Inside the block every macro has a 1.08 um halo and the mouths of the bank
channels carry soft placement blockages. These are the block's own and need
nothing from the top. The top keeps its cells and wires out of the whole
outline except the reserved M7 tracks, and it reaches the pins from outside
the edges on their own layers (M4 east and west, M5 south).

The block's core lies 1.08 um inside the outline on every side, so its cells
and rails end 1.08 um short of each edge. The top needs no keep-out margin of
its own for spacing and may place its cells against the outline, as long as
it leaves the routing tracks in front of each pin free to reach it.

6. Resets
=========

``core_rst_n`` is the reset of the SM core domain, and the shared-memory copy
engine and the matrix array must be reset together with the block. A core
reset drops a copy in flight without a completion, which an engine that kept
running would wait for. Reads in flight return no data and a drain stops, and
the array must issue nothing while ``arr_ready`` is low. Memory
contents survive a core reset, but a copy that was in flight is only partly
written. ``core_rst_n`` must be low for at least 4 ``core_clk`` cycles with
the clock running, and it may be released at any time because the block
synchronizes it.

``apb_presetn`` must be synchronous to ``apb_pclk`` and low for at least 4
cycles with the clock running. ``tap_trst_n`` is asserted asynchronously at
power-up and whenever the chip resets its test logic, and each low pulse must
last at least two ``core_clk`` periods (1,882 ps), so that the core sees it
(interface specification, section 8.3). Each reset can act alone, and the
port-level effect of each is given in the interface specification, section 8.
BIST can be started over APB or through the TAP at any time, and the array must
then accept ``arr_ready`` low for the whole run and treat the operand and
accumulator contents as lost after it. A start written during a core reset is
ignored, except in the last core cycles before the release, where it can start
BIST after the reset (interface specification, section 9). Software must
therefore not write a start while ``core_rst_n`` is low. The shared-memory
engine must keep sending the beats of copies already accepted, at least up to
each copy's final beat, because BIST waits for those copies to complete before
it takes the macros. Beats that an overlong transfer sends past a copy's final
beat are dropped and do not hold BIST back (interface specification, section
3.5).

7. Test modes
=============

The chip drives the test controls as shown in the following table.

==========  ===============  =============  ================================
Mode        ``scan_mode``    ``scan_en``    Clocks
==========  ===============  =============  ================================
func        0                0              functional periods
bist        0                0              functional periods
shift       1                1              all three at 10 ns, one source
capture     1                0              functional periods, at speed
==========  ===============  =============  ================================

While ``scan_mode`` is 1 the TAP controller and IR are held in reset, so the
TAP can be used in the func and bist modes only. Outside scan, ``scan_in`` is
held at 0. In shift the resets and ``tap_tms`` are held at 1 and the other
functional inputs at 0. The 16 chains are ordered by placement after global
placement. Each starts and ends on a ``core_clk`` flop, and the two chains that
pass through the ``apb_pclk`` or ``tap_tck`` flops do so through lockup
latches. The order, length, clock, edge and inversion of every element are
given in the scan-chain description of the hand-off (interface specification,
section 10). BIST is started and read through APB or the TAP as in the
interface specification, section 6.3.

A four-state simulation of the netlist must hold ``tap_trst_n`` low over at
least three rising edges of ``tap_tck`` at power-up, with ``core_clk``
running. The core side of the TAP status handshake has no reset, and with a
shorter reset its unknown start value keeps circulating in the handshake, so
every ``BIST_STATUS`` capture reads unknown. Hardware starts from any value and
needs no such length. The APB side is covered by the four-cycle minimum of
``apb_presetn``.

8. Hand-off views
=================

The hand-off consists of the views in the following table, all written from
the final routed database. The Liberty views cover every mode at both
corners.

=====================  ==========================================================
View                   Contents
=====================  ==========================================================
GDS                    final layout
LEF                    outline, pins, obstructions on M1 to M9 with the reserved
                       M7 tracks open, supply pins on the M9 straps
Liberty                a late and an early timing model per mode (func, shift,
                       capture, bist) at SS and FF, written from an SDC
                       without a driving cell (section 8.1)
Netlist                final Verilog netlist with scan and lockup latches
SPEF                   extracted parasitics per corner
SDC                    constraints per mode
Scan chains            ``scan_chains.json``: for each of the 16 chains its
                       ``scan_in`` and ``scan_out`` pins, length and inversion,
                       and for each flop and lockup latch its name, place, clock
                       and inversion
Register map           APB and TAP registers (interface specification, section 6),
                       with the tie cells of the revision fields (section 8.2)
=====================  ==========================================================

8.1 Timing models and abstract
------------------------------

Each mode and corner has a late and an early timing model,
``tosb_MODE_CORNER.lib`` and ``tosb_MODE_CORNER_early.lib``, which a top reads
with ``read_liberty -max`` and ``read_liberty -min``. They differ only in the
clock-to-output tables, which hold the latest and the earliest arrival. Every
arc already includes the block's 5% OCV derates, so the top must time the
instance at a derate of 1.0. The clock tree paths of each clock pin give the
early and late arrival, counted from that pin, of the register nearest the
mean arrival (section 2.3), from which the port budgets are measured. The
budgets at the block's ports must therefore count from the arrival at the
block's clock pin plus these figures, for example with
``set_input_delay -reference_pin`` on that pin.

Timed in this way in a small top with the port budgets of the specification,
each model must give the worst setup and hold slack of every budgeted port
within 5 ps of flat timing of the routed block in the same mode and corner.
The tolerance covers the scalar setup and hold arcs, which are fitted at the
``BUFx4_ASAP7_75t_L`` driver and 5 fF load of the port budgets and do not
follow another input slew, and the block's clock port, which feeds two tree
roots in the block but is one lumped load in the model. ``core_rst_n`` and
``tap_trst_n`` are not compared, nor is ``apb_presetn``, which also enters a
``core_clk`` synchronizer. The maximum delays that bound these inputs inside
the block are not port budgets. In run 21 the models of every mode differ
from flat timing by at most 1.2 ps in setup and 2.7 ps in hold.

The abstract blocks M1 to M9 over the whole outline, except for one spacing
around each pin and a slot 0.096 um wide, one M7 wire with its spacing on both
sides, centred on each reserved M7 track over the full height. The abstract
of run 21 holds the routed block's 1,277 signal pins with their layers and
places, and its 33 M9 supply shapes.

8.2 Register map
----------------

The register map of the hand-off is that of the interface specification,
section 6. The revision field of ``ID`` (bits 15:0) and the version field of
``IDCODE`` (bits 31:28) come from one tie cell per bit, so that a metal-only
change can set them. The ties of ``ID`` bits 0 to 15 are
``u_test.u_apb.revision_id_bit0`` to ``u_test.u_apb.revision_id_bit15``, and
those of ``IDCODE`` bits 28 to 31 are ``u_test.u_tap.revision_idcode_bit28``
to ``u_test.u_tap.revision_idcode_bit31``. In revision 2
``u_test.u_apb.revision_id_bit1`` and ``u_test.u_tap.revision_idcode_bit29``
are ``TIEHIx1`` cells and the other 18 are ``TIELOx1`` cells. Section 10.4
lists each tie with its spare twin.

9. Revision 2
=============

Release 2.0 holds revision 2, which adds one function to revision 1. An APB
write to ``FRAME_ERRORS`` clears the frame error count, ``ID`` reads
0x0B5B0002 and ``IDCODE`` reads 0x20B5B001 (interface specification, sections
6.4 and 6.5). Software that reads the revision can tell the two apart, and
software written for revision 1 runs unchanged on revision 2, whose only new
behaviour is the clear on a write that revision 1 ignored. Release 1.3 gave
the same function as an ECO on release 1.2's routed database. Release 2.0
builds it from the block's own sources, and no ECO level exists any more.
Its views are the block's own, written by ``make views`` into
``build/tosb/views/``. The outline, pins by edge, layers, reserved tracks and
keep-outs are those of release 1.2. The chains are stitched by placement
(16 chains of 716 or 717 flops in run 20), so a tester program takes the
chain lengths from release 2.0's scan-chain description. Note that releases
1.3 and 2.0 both read ``ID`` 0x0B5B0002 and ``IDCODE`` 0x20B5B001 although
their chains differ, so the registers cannot tell a tester which
description applies. It must take the scan-chain description of the release
that it tests.

10. Spare cells
===============

Release 2.0 carries spare cells and revision ties, so that its next functional
fix can be made in the metal layers alone, except in the TAP controller and IR
(specification, section 8.9). The spares stand in groups of 35, each with six
``TIELOx1`` cells that tie the spares' inputs. Run 20 has 71 groups, whose
cells are listed in the following table. Every cell is of the kit's LVT
library (suffix ``_ASAP7_75t_L``).

=============================  =========  ============
Cell                           Per group  In the block
=============================  =========  ============
``SDFHx1``                     2          142
``NAND2x1``                    2          142
``NOR2x1``                     2          142
``AND2x2``                     3          213
``OR2x2``                      2          142
``NAND3x1``                    1          71
``NOR3x1``                     1          71
``AND3x1``                     1          71
``OR3x1``                      1          71
``AND4x1``                     1          71
``OR4x1``                      1          71
``AO21x1``                     2          142
``OA21x2``                     1          71
``AOI21x1``                    1          71
``OAI21x1``                    1          71
``AO22x1``                     1          71
``AOI22x1``                    1          71
``OAI22x1``                    1          71
``XOR2x2``                     1          71
``XNOR2x2``                    1          71
``INVx1``                      3          213
``INVx3``                      1          71
``BUFx2``                      1          71
``BUFx4``                      1          71
``TIEHIx1``                    1          71
``TIELOx1``                    1          71
Spares in all                  35         2,485
``TIELOx1`` ties of the group  6          426
=============================  =========  ============

The kit has no multiplexer and no AND5 cell. A 2:1 multiplexer takes an
``AO22x1`` with an inverter on its select, and an AND5 takes an ``AND4x1``
into an ``AND2x2``. A spare with more inputs can stand in for a smaller
function with its extra inputs held, for example an ``AO21x1`` with B low or
an ``AND3x1`` with C high as an AND2, or an ``OR3x1`` with C low as an OR2.
The group's spare ``TIEHIx1`` gives the high level that this needs.

10.1 Where the groups are
-------------------------

Group centres lie on a diagonal lattice of 20 um pitch, at (10 + 20 i, 10 + 20
j) um from the core's lower-left corner with i + j even, which is (11.08 + 20
i, 11.08 + 20 j) um in block coordinates. No centre lies in a macro halo, in
the 3 um band along the west, east and south core edges where the port buffers
stand, or in the 4 um soft blockages at the mouths of the bank channels. A
lattice point in one of these is moved by up to 6 um or dropped, as is a
lattice point just past the north or east core edge, and further groups close
the holes that this leaves. In run 20, 41 groups stand on the lattice and 30
close holes. A group's cells lie within 6 um of its centre along the row and
in the 12 rows nearest it, with the flops and the NAND2, NOR2, AND2 and OR2
gates nearest the centre. The layout check holds every function cell within 25
um (Manhattan) of both a spare flop and a spare two-input gate of one group.
The lattice does not guarantee that distance, and the check measures it. In
run 20 the farthest cell is 21.5 um away. The spares are fixed in place, and
the place of each is in the block's final database.

10.2 Ties and clocks
--------------------

Every signal input of a spare is tied low by one of its group's six
``TIELOx1`` cells, each of which drives at most 16 inputs, and every spare
output is open. The spares add no path to any port. The spare flops have D, SI
and SE tied low and are on no scan chain, so the scan-chain description does
not list them. The spare flops' CLK pins are on ``core_clk``, so a fix that
uses one on the core clock needs no new clock branch. A spare flop used on
``apb_pclk`` or ``tap_tck`` needs its clock pin moved to a leaf of that
clock's tree. ``SDFHx1`` has only a QN output, so a flop of a fix that needs
the true output takes a spare inverter as well.

10.3 Names
----------

The spares and their ties are named as in the following table. Groups are
numbered from 00 by their centres, from south to north, and from west to
east among centres at one height.

==================================  ========================================  ======================================
Name                                Cell                                      Example
==================================  ========================================  ======================================
``spare_NN_<kind>_<copy>``          spare of group NN, ``<kind>`` the cell    ``spare_07_sdfhx1_1``
                                    name in lower case without the suffix,
                                    ``<copy>`` counted from 0
``spare_NN_tie_K``                  tie K (0 to 5) of group NN, driving the   ``spare_07_tie_3``
                                    net ``spare_NN_tie_K_low``
``spare_<tie>``                     twin of a revision tie (section 10.4),    ``spare_u_test_u_apb_revision_id_bit1``
                                    ``<tie>`` the tie's name with dots as
                                    underscores
==================================  ========================================  ======================================

10.4 Revision ties
------------------

Each bit of the ``ID`` revision field and of the ``IDCODE`` version field
comes from a tie cell of its own, with a spare tie of the other value, its
twin, directly east of it. The pairs stand in one run per register in the
row 4 um in from the south core edge. In run 20 the ``ID`` run is centred at
x = 62.8 um on the ``apb_prdata`` pins and the ``IDCODE`` run at x = 91.3 um
on ``tap_tdo``. The ties of revision 2 and their twins are listed in the
following table.

=================  ======================================  =======  ============================================  =======
Bit                Tie cell                                Cell     Twin                                          Cell
=================  ======================================  =======  ============================================  =======
``ID`` bit 0       ``u_test.u_apb.revision_id_bit0``       TIELOx1  ``spare_u_test_u_apb_revision_id_bit0``       TIEHIx1
``ID`` bit 1       ``u_test.u_apb.revision_id_bit1``       TIEHIx1  ``spare_u_test_u_apb_revision_id_bit1``       TIELOx1
``ID`` bit 2       ``u_test.u_apb.revision_id_bit2``       TIELOx1  ``spare_u_test_u_apb_revision_id_bit2``       TIEHIx1
``ID`` bit 3       ``u_test.u_apb.revision_id_bit3``       TIELOx1  ``spare_u_test_u_apb_revision_id_bit3``       TIEHIx1
``ID`` bit 4       ``u_test.u_apb.revision_id_bit4``       TIELOx1  ``spare_u_test_u_apb_revision_id_bit4``       TIEHIx1
``ID`` bit 5       ``u_test.u_apb.revision_id_bit5``       TIELOx1  ``spare_u_test_u_apb_revision_id_bit5``       TIEHIx1
``ID`` bit 6       ``u_test.u_apb.revision_id_bit6``       TIELOx1  ``spare_u_test_u_apb_revision_id_bit6``       TIEHIx1
``ID`` bit 7       ``u_test.u_apb.revision_id_bit7``       TIELOx1  ``spare_u_test_u_apb_revision_id_bit7``       TIEHIx1
``ID`` bit 8       ``u_test.u_apb.revision_id_bit8``       TIELOx1  ``spare_u_test_u_apb_revision_id_bit8``       TIEHIx1
``ID`` bit 9       ``u_test.u_apb.revision_id_bit9``       TIELOx1  ``spare_u_test_u_apb_revision_id_bit9``       TIEHIx1
``ID`` bit 10      ``u_test.u_apb.revision_id_bit10``      TIELOx1  ``spare_u_test_u_apb_revision_id_bit10``      TIEHIx1
``ID`` bit 11      ``u_test.u_apb.revision_id_bit11``      TIELOx1  ``spare_u_test_u_apb_revision_id_bit11``      TIEHIx1
``ID`` bit 12      ``u_test.u_apb.revision_id_bit12``      TIELOx1  ``spare_u_test_u_apb_revision_id_bit12``      TIEHIx1
``ID`` bit 13      ``u_test.u_apb.revision_id_bit13``      TIELOx1  ``spare_u_test_u_apb_revision_id_bit13``      TIEHIx1
``ID`` bit 14      ``u_test.u_apb.revision_id_bit14``      TIELOx1  ``spare_u_test_u_apb_revision_id_bit14``      TIEHIx1
``ID`` bit 15      ``u_test.u_apb.revision_id_bit15``      TIELOx1  ``spare_u_test_u_apb_revision_id_bit15``      TIEHIx1
``IDCODE`` bit 28  ``u_test.u_tap.revision_idcode_bit28``  TIELOx1  ``spare_u_test_u_tap_revision_idcode_bit28``  TIEHIx1
``IDCODE`` bit 29  ``u_test.u_tap.revision_idcode_bit29``  TIEHIx1  ``spare_u_test_u_tap_revision_idcode_bit29``  TIELOx1
``IDCODE`` bit 30  ``u_test.u_tap.revision_idcode_bit30``  TIELOx1  ``spare_u_test_u_tap_revision_idcode_bit30``  TIEHIx1
``IDCODE`` bit 31  ``u_test.u_tap.revision_idcode_bit31``  TIELOx1  ``spare_u_test_u_tap_revision_idcode_bit31``  TIEHIx1
=================  ======================================  =======  ============================================  =======

A metal-only change flips a bit by moving the bit's net from the tie's output
to its twin's, and the former tie then serves as the twin for the next
change. A step to revision 3 flips ``ID`` bit 0 and ``IDCODE`` bit 28.

10.5 Metal-only changes
-----------------------

A metal-only change rewires spares only. It adds, resizes, moves and removes
no cell, swaps no filler or decap and makes no clock trim, so the base layers
stay those of release 2.0, and its sign-off holds them to that. Hold on new
paths is repaired with spare buffers and inverter pairs, and the clock skew
is measured again without a trim.

A spare flop that a change uses joins a chain of its own clock domain, and a
flop on ``apb_pclk`` joins the ``apb_pclk`` stretch of chain 1. Each added
flop lengthens its chain by one and flips its inversion, so the scan-chain
description is issued again with the release. Each metal-only revision steps
the ``ID`` revision field and the ``IDCODE`` version field through the
revision ties (section 10.4). A fix in the TAP controller or IR cannot be made
in metal alone, because their asynchronously reset ``DFFASRHQNx1`` flops have
no spare. Release 2.1 is the first such change (section 11).

11. Release 2.1
===============

Release 2.1 holds revision 3. A write to ``ID``, ``BIST_STATUS``,
``BIST_FAIL`` or ``BIST_CYCLES`` and a read of ``BIST_CTRL`` complete with
``apb_pslverr`` = 1, ``FRAME_ERRORS`` gains its ``OVERFLOW`` flag at bit 16,
``ID`` reads 0x0B5B0003 and ``IDCODE`` reads 0x30B5B001 (interface
specification, sections 6.1, 6.4 and 6.5). Software written for revision 2
runs unchanged unless it writes read-only registers or reads ``BIST_CTRL``
and checks ``apb_pslverr``, or reads bit 16 of ``FRAME_ERRORS`` as 0.

The change was made in the metal and via layers up to M4 and V3 on release
2.0's final database, so release 2.1 reuses release 2.0's base layers and
its masks from V4 to M9. Its views are written by ``make rev3-views`` into
``build/tosb_rev3/views/``, with the same names as release 2.0's. The
scan-chain description is issued again, because chain 1 holds the change's
four new flops (721 flops with 2 lockup latches, against 717), and each of
them flips the chain's inversion. A tester program takes the description of
the release that it tests, and release 2.1 is told from release 2.0 by its
``ID`` and ``IDCODE``.

The spares that the change used and those left are given in the following
table, by kind and core quarter, from ``make rev3-spares`` on run 23's final
database. A quarter is split at the core's middle (66.0 um east and 134.1 um
north of the core's lower-left corner). The table lists only the kinds that
the change used, and every other kind keeps its 71.

==============  ==========  ==========  ==========  ==========  ======  ====
Kind            South-west  South-east  North-west  North-east  Left    Used
==============  ==========  ==========  ==========  ==========  ======  ====
AND2x2          50 (3)      55          54          51          210     3
AND3x1          17 (1)      18          18          17          70      1
AND4x1          16 (2)      18          18          17          69      2
AO21x1          35 (2)      35          38          32          140     2
AO22x1          18 (1)      17          20          15          70      1
INVx1           48 (5)      54 (1)      54          51          207     6
NOR2x1          34 (1)      37          36          34          141     1
NOR3x1          14 (4)      18          18          17          67      4
OA21x2          17 (1)      18          18          17          70      1
OR2x2           34 (1)      37          36          34          141     1
SDFHx1          32 (4)      36          36          34          138     4
TIEHIx1 twin    14 (1)      2 (1)       0           0           16      2
==============  ==========  ==========  ==========  ==========  ======  ====

Figures in parentheses are the spares in use. The change used 26 spares of
groups 0, 1, 3 and 4 along the south edge and the two spare revision ties
of ``ID`` bit 0 and ``IDCODE`` bit 28, and 2,477 spares remain. No spare
buffer was needed for hold. The flops in use are ``spare_04_sdfhx1_1`` (the
overflow flag, on ``core_clk``), ``spare_04_sdfhx1_0`` (its snapshot bit, on
the status snapshot's gated core clock), ``spare_01_sdfhx1_0`` (its APB copy,
on the status copy's gated ``apb_pclk``) and ``spare_01_sdfhx1_1`` (the
read-data flop of the ``ID`` block-number bits, on the read data's gated
``apb_pclk``).

