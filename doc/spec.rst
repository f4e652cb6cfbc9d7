=======================================================
tosb Tensor Operand Staging Buffer: Block Specification
=======================================================

1. Design
=========

The tensor operand staging buffer (``tosb``) sits in each streaming
multiprocessor between shared memory and the matrix array. Copies from shared
memory land in eight element banks and two scale tiles, and the array reads one
A and one B operand word, each with its scale byte, in every cycle. Four
register files hold the array's FP32 accumulators and give it one 256-bit read
and one 256-bit write per cycle, plus a drain to the epilogue. A March memory
BIST, a 1149.1 TAP, an APB slave and 16 scan chains make the block testable in
production. The GPU holds 144 instances, one per streaming multiprocessor.

The block is one flat level in ASAP7 with the top module ``tosb``. Its main
figures are listed in the following table.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Kit                            ASAP7, LVT base, SLVT on at most 28% of cells
Core clock                     941 ps (1.0625 GHz)
Element storage                8 banks of 256 x 128 bits, two regions of 16 KB
Scale storage                  2 tiles of 128 x 64 bits
Accumulators                   4 files of 128 x 64 bits (one 128 x 256-bit array)
Operand and accumulator reads  exactly 5 cycles from request to data
Copy bound                     4 KB tile in 160 cycles (192 allowed at depth 1)
Sizing parameter               ``HOLD_DEPTH``, 1 to 4, planned 2
Size                           about 50,000 placed cells and 14 macros (planned)
Outline                        about 138 x 277 um, long edge east (planned)
=============================  ==================================================

2. Function
===========

2.1 Copy intake and unpack
--------------------------

A copy is described by a descriptor (region and first row, rows, format and the
issuing thread group), and up to four descriptors are outstanding. Its data
arrives as 256-bit beats in groups of one scale beat followed by 32 element
beats (E4M3, 8 rows) or 16 element beats (E2M1, 4 rows). Unpack writes each
element beat as two 128-bit words and builds one 64-bit scale word per row.
When every element word and scale word of a copy is written into its macro, the
block returns a completion to the issuing group, in copy order, with the number
of source bytes that the copy delivered. A descriptor keeps its queue slot, whose
index is the copy's 2-bit tag, from acceptance until its completion. The bank
array reports in ``pending_tags`` which tags still have a word in the copy
stage register or in a hold buffer, and a completion is released once the
copy's last beat has been handed over and its tag reads clear.

This is the asynchronous copy model of the references, in which a copy engine
writes a tile into local storage without the consumer's involvement and the
consumer waits on a memory barrier until the tile has landed (Survey of AI
accelerator architectures, chapter NVIDIA GPU, sections Memory and Warp
specialization, and GPU SM asynchronous pipeline outlook, sections 2.1 and 2.6).
The byte count serves as the transaction count that such a barrier waits for.

The elements are block-scaled FP8 (E4M3) or FP4 (E2M1), with one 8-bit
power-of-two scale for each block of 32 elements. This is the microscaling
family described in the Survey of AI accelerator architectures (chapter NVIDIA
GPU, section Numeric formats, and chapter AMD GPU, section Numeric formats). An
E4M3 block spans two element words, so its scale is stored for both words. An
E2M1 word is one block. The block stores and forwards element and scale bytes
and never interprets them.

2.2 Bank arbiter and hold buffers
---------------------------------

Each element bank is granted in one cycle from registered inputs. An array
read of the bank wins. Otherwise the head of the bank's hold buffer is written,
and otherwise a new copy word is written directly. A copy word for a bank that
is being read, or whose hold buffer is not empty, joins the hold buffer, which
holds ``HOLD_DEPTH`` words in order. The intake accepts a beat only when both
of its target banks, and for a row's first beat its scale tile, can take it.
The acceptance (``copy_ready``) is computed from registered state alone and
does not look at ``copy_valid``. It is high when the fill of each target hold
buffer after the current cycle's read, head write and any joining word stays
below ``HOLD_DEPTH``. The array therefore never stalls, and copies advance in
the bank cycles that the array leaves free.

2.3 Scale tiles
---------------

Scale tile 0 serves region A and tile 1 region B. Each port keeps the last
scale word it read, with its row and a valid bit, and reads its tile only when
the requested row differs from the held one or the held word is invalid. This
leaves most tile cycles free for the copy's scale writes, one per row, which
wait in a hold buffer of ``HOLD_DEPTH`` entries under the same rule as the
banks. The held row is set when a fetch is issued, so a fetch still in flight
already counts as held. A scale write to the held row loads the port register
on the same edge as the tile, and it wins over fetched data that lands on that
edge, so the held word never goes stale. Core reset and BIST ownership of the
macros invalidate both held words.

2.4 Operand ports
-----------------

Port A reads region A from banks 0 to 3 and port B reads region B from banks 4
to 7. Each port selects one of its four banks and one byte of its scale word,
and returns a 128-bit element word with its scale byte exactly five cycles
after the request. The ports share no bank and no scale tile.

2.5 Accumulators and drain
--------------------------

The four register files form one array of 128 rows of eight FP32 lanes. Lane
``l`` is bits ``32l+31:32l``, and file ``f`` holds lanes ``2f`` and ``2f+1``.
A write is masked by lane. It is held one cycle longer than a read before it
reaches the macro, and the write issued in the previous cycle is forwarded lane
by lane into a read's data. A read therefore sees every write issued in an
earlier cycle, and a read and a write of one row issued in the same cycle
return the old row, whatever the macro does when both of its ports address one
row on one edge. A drain reads a range of rows for the epilogue in the cycles
that array reads leave free, through the same pipeline and forwarding.

2.6 Test
--------

A March C- BIST in RTL tests all 14 macros in parallel on ``core_clk``. It is
started and read over APB and through the embedded TAP. Before it takes the
macros it stops new copies, array requests and drains, and lets those already
accepted finish. The BIST request stays high until the macros are released.
It waits three cycles before it trusts the units' idle flags, so that every
request taken while the readies were still high shows in them. Memory contents
are lost. Every core and APB flop and every TAP flop outside the controller and
IR is a scan flop on one of 16 chains. ``scan_mode`` holds the TAP controller
and IR in reset, because they are off the chains.

3. Address map
==============

An element word address inside a region is ``{row[6:0], word[2:0]}``, ten bits
on ``arr_a_addr`` and ``arr_b_addr``. A region row is 128 bytes, eight words of
16 bytes. Region A is stored only in banks 0 to 3 and region B only in banks 4
to 7, as the following table shows.

==========================  ====================  ====================
Item                        Region A              Region B
==========================  ====================  ====================
Rows of the tile space      0 to 127              128 to 255
Descriptor ``base[7]``      0                     1
Operand port                A                     B
Element banks               0 to 3                4 to 7
Bank of word ``w``          ``w[1:0]``            ``4 + w[1:0]``
Bank row (macro address)    ``{row, w[2]}``       ``{row, w[2]}``
Scale tile                  0                     1
Scale address               ``row``               ``row``
Scale byte of word ``w``    bits ``8w+7:8w``      bits ``8w+7:8w``
==========================  ====================  ====================

Because each port reads only its own four banks, the A and B ports never meet
on a bank, whatever their addresses. The map has no A/B clash and no clash
count. A port that reads its region in address order, one word a cycle from any
start, reads each of its banks twice in eight cycles and its scale tile once in
eight.

A copy's element beat carries words ``2k`` and ``2k+1`` of one row. Even ``k``
puts them in banks ``4*region + 0`` and ``+ 1``, odd ``k`` in ``+ 2`` and
``+ 3``, both at bank row ``{row, k[1]}``. A beat therefore writes exactly two
banks of its region and never touches the other region's banks.

4. Pipeline
===========

Edge ``n`` is the rising edge of ``core_clk`` that ends cycle ``n-1``. The
operand read of a request issued in cycle ``t`` moves through the stages in
the following table, with exactly five cycles from request to data.

=========  =====================================================================
Time       Operand read issued in cycle t
=========  =====================================================================
cycle t    ``arr_a_valid`` and ``arr_a_addr`` at the east pins, ``arr_ready`` high
edge t+1   request registers
cycle t+1  bank grant, macro enable, write and address set up to edge t+2
edge t+2   macro read, and scale tile read when the port's row changes
edge t+3   read data registered beside its bank pair
edge t+4   registered after the crossbar
edge t+5   output registers at the east edge
cycle t+5  ``arr_a_rvalid``, ``arr_a_data`` and ``arr_a_scale`` at the pins
=========  =====================================================================

The accumulator read has the same latency. The write path is one stage longer
to the macro, which gives the ordering of section 2.5 as shown in the following
table.

=========  ===================================================================
Time       Accumulator read or write issued in cycle t
=========  ===================================================================
cycle t    request at the east pins, ``arr_ready`` high
edge t+1   request registers
edge t+2   macro read (``rclk``), and the write issued in cycle t-1 is written
edge t+3   read data registered, with the lanes of the write from t-1 merged,
           and the write issued in cycle t is written (``wclk``)
edge t+4   pipeline register
edge t+5   output register
cycle t+5  ``arr_acc_rd_valid`` and ``arr_acc_rd_data`` at the pins
=========  ===================================================================

The bank grant of cycle ``t+1`` is the block's critical loop. The array's bank
select, the copy words and the hold-buffer state are all registered at edge
``t+1`` and must reach each macro's enable, write and address by edge ``t+2``.
Its budget is derived in section 8.3.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The three clocks are mutually asynchronous in every mode except scan shift,
where the tester drives all of them at 100 MHz from one source. Their periods
are listed in the following table.

=============  ====================  ======  ==================================
Clock          func, capture, bist   shift   Domain
=============  ====================  ======  ==================================
``core_clk``   941 ps                10 ns   datapath, macros, BIST, status
``apb_pclk``   5 ns                  10 ns   APB registers
``tap_tck``    20 ns                 10 ns   TAP controller and data registers
=============  ====================  ======  ==================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. Both
clock pins of each accumulator file run on ``core_clk``.

5.2 Resets
----------

Each domain has its own reset, and a reset of one domain alone leaves the
others running. ``core_rst_n`` is the reset of the SM core domain, so the
shared-memory copy engine and the matrix array are reset together with the
block. It passes a two-flop synchronizer, which ``scan_mode`` bypasses, and
then acts as a synchronous reset on every core flop. ``apb_presetn`` is
synchronous to ``apb_pclk``. ``tap_trst_n`` resets the TAP controller and IR
asynchronously, with ``DFFASRHQNx1`` flops that are kept off the scan chains.
What each reset does on its own is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Reset
     - Effect while asserted
     - Unaffected
   * - ``core_rst_n``
     - Every ready and valid output is low. A copy in flight is dropped
       without a completion, the queue and a drain are dropped, and BIST
       aborts. The BIST status and the frame error count clear, and the held
       scale words are invalid.
     - Memory contents, the APB and TAP logic
   * - ``apb_presetn``
     - The APB registers are reset and ``apb_pready`` is low. The core
       ignores APB start requests.
     - Core function, a running BIST, the TAP
   * - ``tap_trst_n``
     - The TAP controller is in Test-Logic-Reset and the IR holds IDCODE.
       The core ignores TAP start requests.
     - Core function, a running BIST, the APB

The core ignores every start request from the APB or TAP side while that side's
reset, synchronized into ``core_clk``, is asserted. The port-level timing of
each reset, and the first access after it, are given in the interface
specification.

5.3 Clock-domain crossings
--------------------------

All crossings use ``tosb_sync`` and ``tosb_reset_sync``. A BIST start request
crosses into the core as a toggle, launched from a flop that has no reset. The
core keeps a copy of the toggle's last value, and that copy follows the toggle
while the core or the source side is in reset. A reset of either side
therefore never creates a start, and a stopped ``tap_tck`` or ``apb_pclk`` can
start nothing. Status crosses from the core to the APB and TCK domains as a
snapshot through a request and acknowledge handshake that the core repeats
without end. Its request toggle has no reset either, so that no reset can
create or withdraw an event that the other side has half seen. The APB and TAP read the last snapshot at once, so no access
waits on the core, and the core never waits on either side. After a reset of
either side the handshake resumes by itself.

5.4 Modes
---------

The four modes are timed with their own SDC over a common file, and case
analysis holds the test controls as shown in the following table.

===========  ==============  ============  ============  =================================
Mode         ``scan_mode``   ``scan_en``   BIST owns     Timed
===========  ==============  ============  ============  =================================
func         0               0             0             functional paths
shift        1               1             0             scan paths and lockup latches
capture      1               0             0             at-speed launch and capture
bist         0               0             1             BIST to and from all 14 macros
===========  ==============  ============  ============  =================================

An ASAP7 clock gate whose SE is held at 1 passes no clock edge in OpenSTA. The
shift SDC therefore holds the SE pins of the scan flops at 1 and leaves the SE
pins of the clock gates free, and the shift sign-off fails on any scan flop
that it finds unclocked. The flow repairs with ``scan_en`` free, so that D and
SI paths are repaired for hold together. In shift mode every port budget is
4.0 ns, which leaves about 6 ns of the 10 ns period inside the block.

6. Floorplan
============

The outline is a 2:1 rectangle with the long edge east, sized at 52%
utilization of cells and macros over the core. The plan's estimate is about
138 um (east to west) by 277 um (south to north), derived in section 8.1, and
the outline is fixed from synthesis at RTL freeze. The arrangement is sketched
below, not to scale. Coordinates are set by the floorplan script and are not
fixed yet.

::

              north: no pins
   y=277 +----------------------------------------------+
         | arbiters of B4 to B7 at their control pins   |
         | [B4](ch)[B5][B6](ch)[B7]           [acc0]    |
    west |   read-data pins face south        [acc1]    |  east
   smem_ | ==== centre channel: requests, ==== [T1]     |  arr_
  intake | ==== crossbar, write-data bus  ==== [T0]     |
  unpack |   read-data pins face north        [acc2]    |
         | [B0](ch)[B1][B2](ch)[B3]           [acc3]    |
         | arbiters of B0 to B3, MBIST, APB, TAP        |
     y=0 +----------------------------------------------+
              south: apb_, tap_, scan_

The eight element banks form two rows of four. Banks 0 to 3 (region A, port A)
form the south row and banks 4 to 7 (region B, port B) the north row. In each
row two mirrored pairs face a shared vertical pin channel, which holds their
hold buffers and write multiplexers (``ch`` in the sketch). Every bank is oriented so that its
read-data pins face the centre channel, where each port's crossbar gathers 512
bits into one 136-bit output. The control pins then lie at the outer end,
beside the bank's arbiter, and about 35 request wires per pair cross the
84 um bank height inside the grant loop. If trial placement shows the loop
failing, the mirror image (control pins at the centre) is the alternative. The
planned placement of the macros is given in the following table.

=====================  ==============================  ===========  =====================
Macros                 Place                           Orientation  Pins face
=====================  ==============================  ===========  =====================
B0, B2                 south row, west of each pair    R180         pair channel (east)
B1, B3                 south row, east of each pair    MX           pair channel (west)
B4, B6                 north row, west of each pair    MY           pair channel (east)
B5, B7                 north row, east of each pair    R0           pair channel (west)
T0, T1 (scale)         east end of the centre channel  R0           west, into the channel
acc0 to acc3           east edge, one pin channel in   MY           east pin channel
=====================  ==============================  ===========  =====================

Scale tile 0 sits on the south side of the centre channel next to port A's
path, and tile 1 on the north side. Intake and unpack sit west of the banks
beside the ``smem_`` pins. MBIST, the APB slave, the TAP and the crossings sit
in the south strip beside their pins. The north edge has no pins.

One M7 track in three is reserved over the whole block for the cluster's
shared-memory multicast bus and carries no signal or supply shape. M7 runs
north to south at a 64 nm pitch, and the reserved tracks are those at
``x = 0.016 + 0.192 k`` um from the block origin, about 720 of the 2,157 tracks
across 138 um. Signals route on M2 to M7 on the other tracks, the grid uses M8
and M9, and the macros block M1 to M4 only.

7. Power grid
=============

7.1 Structure
-------------

M1 rails and M2 follow-pins feed the standard-cell rows. M5 straps cross the
macros to reach their M4 supply pins, and M6 straps join M8 through M7 via
stacks that stand on unreserved M7 tracks only. M8 and M9 form the mesh, and
the M9 straps are the block's supply pins. Strap widths and pitches are set in
the grid script.

7.2 Bumps and their phase
-------------------------

Each rail is fed from its own bumps on a 50 um grid, and the VDD grid is offset
from the VSS grid by 25 um in both directions. Each bump feeds the M9 straps
under its 16 um pad. With the phase left free, one rail can get 10 bumps
against 18 on the other. The phase is therefore fixed so that a half turn
about the block centre maps the VSS grid onto the VDD grid. Any rule for
counting a rail's bumps that is symmetric about the centre then gives both
rails the same count.

For a half turn about the centre ``(cx, cy)`` to carry VSS onto VDD, the VSS
phase ``p`` must satisfy ``2 (c - p) = 25 mod 50`` in each axis, which is
``p = c - 12.5 mod 25``. For the planned outline of 138 x 277 um, with
``c = (69.0, 138.5)``, the chosen phase is given in the following table in
block coordinates (origin at the south-west corner).

==========  =====================================  =============================
Rail        Bump centres (um)                      Bumps per rail
==========  =====================================  =============================
VSS         ``(6.5 + 50 i, 1.0 + 50 j)``           18 on the block, 10 whole
VDD         ``(31.5 + 50 i, 26.0 + 50 j)``         18 on the block, 10 whole
==========  =====================================  =============================

"On the block" counts the bumps whose centre lies over the outline, three
columns by six rows per rail. "Whole" counts those whose whole pad lies over
it, two columns by five rows. IR drop is signed off at this phase with a source
on each M9 strap under each pad, clipped to the outline. The outline and so the
phase are planned values until RTL freeze, when the phase is recomputed from
the final centre by the same rule.

7.3 IR drop
-----------

The limit is 3% static drop per rail at 1.25 times the peak workload's power,
which is full-rate copies while the array reads operands and accumulators in
every cycle. Static drop is linear in current, so the limit at the workload's
own power is 3% / 1.25 = 2.4%, and that is the locked figure. The macros draw
the specified 4.0 mW per 256 x 128 bank and 1.5 mW per 128 x 64 tile or file,
41.0 mW in all. The kit's fake-memory Liberty charges about 3 mW of clock power
to every macro, so the run-time copies of those views carry no power and the
locked ``macro_mw`` gives the whole macro figure. The block is fed straight
from the bumps over it, so the whole on-die limit is its own.

8. Sizes and margins
====================

8.1 Outline
-----------

The macro area is the sum over the 14 macros, as the following table shows.

========================  =====  ===============  ===========
Macro                     Count  Size (um)        Area (um2)
========================  =====  ===============  ===========
``fakeram_256x128``       8      16.72 x 84.0     11,236
``fakeram7_128x64``       2      16.72 x 21.6     722
``fakeregfile_128x64``    4      8.36 x 33.6      1,124
Total                     14                      13,082
========================  =====  ===============  ===========

With the first estimate of 6,800 um2 of standard cells, the core area at 52%
utilization is (13,082 + 6,800) / 0.52 = 38,234 um2. A 2:1 rectangle of that
area is 138.3 um by 276.5 um, rounded to 138 x 277 um. Across the 138 um width,
four banks take 66.9 um and an accumulator file 8.4 um, which leaves about
63 um for the intake strip, two pair channels and the east pin channel. Along
the 277 um height, two bank rows take 168 um, which leaves 109 um for the south
strip, the centre channel (with the two stacked scale tiles, 43.2 um) and the
north strip. The cell area estimate is replaced by the synthesized figure at
RTL freeze.

8.2 Port timing budgets
-----------------------

Each port's budget inside the block is the period less the delay outside and
the 28 ps setup uncertainty, as derived in the following table for the
functional, capture and BIST modes.

==========  ========  =============  =========  ===========
Ports       Edge      Period         Outside    Inside
==========  ========  =============  =========  ===========
``arr_``    east      941 ps         380 ps     533 ps
``smem_``   west      941 ps         470 ps     443 ps
``apb_``    south     5,000 ps       2,500 ps   2,472 ps
``tap_``    south     20,000 ps      10,000 ps  9,972 ps
==========  ========  =============  =========  ===========

Every input is registered at its first edge and every output comes from a
register, so each budget covers one port-to-register path. ``tap_tdo`` is
launched by a rising ``tap_tck`` edge and is required at the next rising edge,
which gives the 10 ns inside.

8.3 Grant loop
--------------

The grant loop runs from the request, copy and hold-buffer registers at edge
``t+1`` to the macro pins at edge ``t+2``. Its budget is derived in the
following table at SS.

===========================================  ===========
Item                                         ps
===========================================  ===========
Period                                       941
Setup uncertainty                            -28
Macro setup, 50 ps with a 10% derate         -55
Clock to output of the launching flop        about -60
Left for logic and wire                      about 798
With 5% OCV on the data path (/ 1.05)        about 760
===========================================  ===========

The fake memories have typical timing only, so every figure that rests on them
is an estimate. Their 50 ps hold at every corner costs hold buffers on about
1,800 macro inputs, and hanging the macro clock pins on the register tree
reduces them. Reordering the scan chains must not reopen hold on this loop in
shift or capture.

8.4 Throughput
--------------

A 4 KB tile is 32 rows, 132 beats in E4M3 (128 element beats and 4 scale
beats) or 136 in E2M1. Its 256 element words fall 64 on each of the region's
four banks, and its 32 scale words on one tile. While the port of that region
reads in address order, each bank is read in 2 of every 8 cycles and is free in
6. At one beat per cycle the intake offers each bank 4 writes in 8 cycles, so
every bank keeps up, and the hold buffers take up the phase between reads and
writes. The scale tile is read once in 8 cycles, against one scale write for
every 4 element beats. The copy then takes about its beat count plus the
pipeline to the completion, which follows the final beat after at least four
cycles. The intake's sequencer spends one cycle between two copies, so
``smem_ready`` falls for one cycle at each copy boundary even when the banks
are free. The ``workload`` run of the testbench measures the bound as
``tile_cycles``, which is 140 cycles at ``HOLD_DEPTH`` 2 (section 9.4). A
bench of the operand path alone measured 135 to 139 cycles at depths 1 and 2,
so depth 1 also meets 160 cycles and the 192-cycle allowance is not needed.

With other read patterns data stays correct, but a copy advances only in free
bank and scale-tile cycles. A column walk (stride 8) reads one bank in every
cycle and a skewed walk (stride 9) reads the scale tile in every cycle, so a
copy into that region waits until the reads stop.

8.5 BIST duration
-----------------

March C- makes 10 operations per address (w0; r0, w1; r1, w0; r0, w1; r1, w0;
r0), one per cycle. The element banks have 256 addresses, which gives 2,560
cycles per background and 5,120 for the solid and the checkerboard background.
The 128-row scale tiles and accumulator files take part in the first 128
addresses of each sweep, so all 14 macros run in parallel. From an idle block
the run is counted as shown in the following table.

===========================================================  ======
Step                                                         Cycles
===========================================================  ======
Quiesce guard and the registered quiet flag                  4
Hand-over to the March engine                                1
March C-, two backgrounds                                    5,120
Last reads compared, done raised                             4
Total, start request to done (``BIST_CYCLES``)               5,129
===========================================================  ======

The limit is 40,000. Copies, drains and array requests already accepted
complete first, which measured 5,303 to 5,666 cycles under copy and drain
traffic. At full beat rate, four outstanding copies of 128 rows add at most
4 x 544 = 2,176 cycles, which still leaves a margin of more than four times.

8.6 Scan
--------

The 16 chains are ordered by placement after global placement, and the longest
is within 3% of the shortest. Chain lengths follow from the placed flop count
and are not fixed yet. Every flop is an ``SDFHx*`` scan flop, which has only a
QN output, so a chain inverts. A ``DLLx1`` lockup latch is placed wherever a
chain passes between clock domains, and no chain ends on a synchronizer's first
stage.

8.7 Cell count
--------------

The block is planned at about 50,000 placed standard cells. The count is taken
at the first synthesis and again at the first placement, with hold and scan
buffers on their own line. Each step of ``HOLD_DEPTH`` moves about 1,100 flops
and 2,300 cells. The depth is set within 1 to 4 to come nearest 50,000 placed
cells, and a remaining gap corrects the planned size rather than adding or
cutting logic. The requirements allow a 192-cycle tile bound at depth 1, but
depth 1 is measured to meet 160 cycles as well (section 8.4).

9. Verification
===============

The copy ordering is model-checked in Murphi with ``make model``, which runs
each model at ``HOLD_DEPTH`` 1 and 2. The self-checking testbench ``tosb_tb``
checks every port cycle by cycle, and ``model/tosb_model.py`` is a port-level
reference model of the rules in the interface specification. The block is
judged by ``signoff run signoff/tosb.toml`` against the locked limits in
``signoff/tosb.limits.toml``.

9.1 Ordering models
-------------------

Two models split the ordering problem. ``copy_messages.m`` follows copies as
messages from the descriptor to the completion, with no cycle timing.
``bank_pipeline.m`` follows the bank arbiter cycle by cycle. Both are shrunk to
2 descriptor slots, one region of 2 rows, 2 element banks with one word per
bank row and one scale tile, and an element beat fills a whole row. What each
covers and checks is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Item
     - ``copy_messages.m``
     - ``bank_pipeline.m``
   * - Covers
     - Descriptors, beats with ``smem_last``, hold-buffer writes,
       completions and array reads. Formats are shrunk to groups of 2 rows
       and 1 row, and the source sends 1 to N+2 beats for a copy of N beats.
     - Per-bank arbiter, hold buffers, ``pending_tags``, the
       ``copy_ready`` rule and the port scale register. Copies of 1 or 2
       rows, a scale hold buffer of depth 2, and intake reduced to a beat
       offered or not.
   * - Safety checks
     - A completion implies that every element and scale word of the copy
       reads new and stays new. Completions come in copy order, with zero
       bytes exactly when the transfer length disagrees with the
       descriptor. A beat never lands in another copy, and a drop never
       swallows the first beat of a transfer.
     - A read requested in or after the cycle of ``smem_done_valid`` returns
       new element data and a new scale. Writes to a bank keep their order,
       a copy word never joins a full hold buffer, and a valid scale
       register equals its tile row.
   * - Liveness
     - No stuck state, and the block can always return to idle.
     - Every accepted copy completes once reads stop, and under address-order
       reads from any start.
   * - Left out
     - Cycle timing, port B and region B, reset and BIST. Data is reduced to
       old or new for one watched copy.
     - Port B, the read stages after the macro access, and data checks while
       reads are restricted.
   * - States, depth 1
     - 577,052 (19 s)
     - 180,158 (38 s)
   * - States, depth 2
     - 1,069,988 (41 s)
     - 414,134 (79 s)

Each model was seen to fail on deliberately broken variants: a completion
that ignores pending writes, ``pending_tags`` that ignores the hold buffers,
fetched data that wins over a tile write on the same edge, ``copy_ready`` that
ignores the cycle's read, and ``copy_ready`` that waits for idle banks, which
violates liveness.

9.2 Modelling decisions
-----------------------

Writing the models fixed the following rules, which the RTL follows.

1. A descriptor holds its queue slot and tag from acceptance until its
   completion, so ``smem_desc_ready`` is low while four accepted copies have
   not completed.
2. A framing error is a transfer, ended by the source's own ``smem_last``,
   that is shorter or longer than the descriptor. Recovery is exact only
   then. A transfer with no ``smem_last`` merges with the next one, whose
   beats are dropped, and that next copy waits for further beats.
3. While beats are dropped after a missing ``smem_last``, ``smem_ready`` is
   high whether or not another descriptor is queued.
4. An early ``smem_last`` on a scale beat ends the copy with no writes for
   that group.
5. ``copy_ready`` follows the rule of section 2.2 and does not depend on
   ``copy_valid``.
6. ``pending_tags`` covers the copy stage register and every element and
   scale hold-buffer entry, and the completion is released as section 2.1
   describes.
7. An operand read requested in the cycle of ``smem_done_valid`` or later
   returns the new word and the new scale byte.
8. The port scale register holds a row, a valid bit and the fetch in flight,
   and it behaves as section 2.3 describes.

``copy_messages.m`` ends a copy whose final beat lacks ``smem_last`` at that
beat, so its completion can come before the dropped beats. The RTL releases
that completion only after the dropped beat with ``smem_last`` has been taken
(interface specification, section 3.5). The RTL's order is one of those the
model allows, but the model's liveness result does not cover a source that
never sends that beat.

The model counterexamples give the following testbench cases:

- a completion while the copy's last words are still in a hold buffer,
- a scale fetch that meets a scale write to the same row,
- hold-buffer overflow under a stride-4 and a stride-8 walk,
- copies that never complete under address-order reads, from every start
  offset 0 to 7.

9.3 Testbench runs
------------------

The runs of ``tosb_tb`` (``+test=NAME``) are listed in the following table.
Their coverage of the review findings is listed in the design review record,
section 2.

==================  ============================================================
Run                 Contents
==================  ============================================================
``workload``        24 back-to-back 4 KB copies while both ports read in
                    address order and the accumulators are read and written
                    in every cycle
``patterns``        lockstep reads, port B 4 words ahead of port A, column walks
                    and stride 9 on each port, random reads
``counts``          no beat without a descriptor, a full queue, 1 to 128 rows
                    in both formats with and without gaps, completion bytes
``old_new``         old or new per word and scale byte while copied rows are
                    read, including the row that a port holds
``accumulators``    same-row reads and writes, drains with and without reads,
                    one-row and back-to-back drains
``framing``         early and missing ``smem_last``, alone and back to back
``resets``          each reset alone in mid-traffic, core reset during BIST,
                    starts written during an APB or TAP reset
``stopped_clocks``  ``apb_pclk`` and ``tap_tck`` stopped in and out of reset,
                    BIST from the TAP with ``apb_pclk`` stopped
``bist_apb``        BIST during continuous copies and in mid-drain, a second
                    start and an APB reset while it runs
``bist_tap``        BIST from the TAP, and one start from APB and TAP at once
``bist_fault``      a stuck-at bit in each kind of macro, with its fail bits
==================  ============================================================

9.4 Measured figures
--------------------

The figures in the following table come from ``signoff run signoff/tosb.toml
--only lock,design,bench`` at commit 57975bd, with ``HOLD_DEPTH`` 2.

================================  =========  =========  =========
Figure                            Measured   Bound      Run
================================  =========  =========  =========
``bench_tile_cycles``             140        160        workload
``bench_operand_latency_cycles``  5          exactly 5  workload
``bench_bist_cycles``             5,662      40,000     bist_apb
================================  =========  =========  =========

10. References
==============

The following documents are cited by title and section. Both are in Chinese.

- GPU SM asynchronous pipeline outlook. Section 2.1 (the register-use view) and
  section 2.6 (programming interface) describe single-thread issue of tensor
  and copy operations and their synchronization through memory barriers.
- Survey of AI accelerator architectures. Chapter NVIDIA GPU, sections Memory
  and Warp specialization, describe the asynchronous tile copy that notifies
  its consumer through a memory barrier, and section Numeric formats with
  chapter AMD GPU, section Numeric formats, describe the block-scaled
  microscaling FP8 and FP4 formats.
