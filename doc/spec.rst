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
Sizing parameter               ``HOLD_DEPTH``, 1 to 4, set to 4
Size                           about 35,000 placed cells (42,000 with taps)
Macros                         14
Spare cells                    2,485 in 71 groups on a 20 um lattice (run 20)
Outline                        134.082 x 268.110 um, long edge east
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
are lost. Every function flop except those of the TAP controller and IR is a
scan flop on one of 16 chains (section 8.6).

2.7 Revisions
-------------

Revision 3 is the current design. Release 2.1 implements it as a metal-only
change on the routed database of release 2.0, which holds revision 2 and was
built from its own RTL in every layer (section 8.9). Release 1.3 gave
revision 2 as an engineering change order on release 1.2, which holds
revision 1.

Revision 3 adds two functions to revision 2. The interface specification,
sections 6.1, 6.4 and 8.2, gives their outcomes at the ports.

- APB error responses. A write to a read-only register (``ID``,
  ``BIST_STATUS``, ``BIST_FAIL``, ``BIST_CYCLES``) and a read of the
  write-only ``BIST_CTRL`` complete with ``apb_pslverr`` = 1. The write is
  still ignored and the read still returns 0. A write to ``FRAME_ERRORS`` and
  every access to an unmapped word behave as in revision 2.
- ``FRAME_ERRORS.OVERFLOW`` (bit 16). A flag in the frame unit
  (``frame_overflow`` of ``u_intake.u_frame``) is set at the ``core_clk``
  edge at which a frame error finds the count at 0xFFFF. The core reset and
  the ``FRAME_ERRORS`` clear reset it at the same edge as the count. An error
  counted at the clear's own edge restarts the count at 1 and so never sets
  the flag.

The count saturates only after 65,535 errors, and the ports do not show the
edge at which an error is counted, so the flag's rules are proved on the
patched frame unit (``formal/frame_overflow.sby``, run by ``make
rev3-proofs``). The proof lets the count start at any value, which includes
its reset value, so that a fault near saturation shows within a few cycles.
The same target runs seven mutants of the flag's logic
(``formal/mutants_overflow.json``), and the proof fails on each of them.
The flag's path through the snapshot to ``apb_prdata[16]`` is outside the
proof.

The flag joins the APB status snapshot as its bit 49, above the 49 bits of
revision 2, so a read sees the flag and the count from one core cycle. The
TAP snapshot keeps its 17 bits, and the TAP has no view of the flag. The
error response is decoded from ``apb_paddr[4:2]`` and ``apb_pwrite`` in the
setup phase and registered with the existing ``apb_pslverr`` flop, so the
response keeps its timing. ``ID`` reads 0x0B5B0003 (revision field 0x0003)
and the ``IDCODE`` version field is 3, so ``IDCODE`` reads 0x30B5B001.

Revision 3 adds four registers: the flag, its snapshot bit on the gated core
clock of ``u_test.u_apb_status``, its copy on the gated ``apb_pclk`` of the
same crossing, and a second read-data flop. Revision 2 read ``apb_prdata[16]``
from the flop that also gave the ``ID`` block-number bits 17, 19, 20, 22, 24,
25 and 27, because synthesis merged these equal registers. In revision 3 bit
16 also carries the flag, so it keeps that flop and the block-number bits take
the new one.

Revision 2 added one function to revision 1. An APB write to ``FRAME_ERRORS``
(0x014) clears the frame error count, whatever the write data. It read
``ID`` 0x0B5B0002 and ``IDCODE`` 0x20B5B001.

The clear crosses into the core as the BIST start does. The write toggles a
flop of ``apb_pclk`` (``clear_toggle`` of ``u_test.u_apb``, named
``u_test.apb_clear_toggle`` in the netlist), which ``apb_presetn`` clears. A
second ``tosb_toggle_sync`` (``u_test.u_apb_clear``) takes it into
``core_clk`` through three flops and masks it with ``apb_presetn``, taken
through two, as in section 5.3. Its one-cycle request acts on the frame error
count at the next ``core_clk`` edge. The count becomes 1 if a frame error is
counted at that edge, and 0 otherwise, so the clear never drops an error
counted at its own edge. Errors counted before that edge are cleared, even
those that no read has shown. The ports do not show the edge at which an
error is counted, so the testbench checks the outcomes that the ports allow,
and this rule is proved on the frame unit (``formal/frame_clear.sby``, run by
``make mutant-proofs``).

The two receivers' ``apb_presetn`` synchronizers are equal, and synthesis
merges them, so the clear costs 8 flops. These are the toggle on
``apb_pclk``, and on ``core_clk`` the clear's three synchronizer flops, its
last-seen copy and its three-bit release hold. They are scan flops like any
other and are stitched by placement (section 8.6).

Revision 1 differs only in these points. ``FRAME_ERRORS`` is read-only: a
write to it completes without an error and changes nothing, and only a core
reset clears the count. ``ID`` reads 0x0B5B0001 and ``IDCODE`` 0x10B5B001.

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
       aborts. The BIST status, the frame error count and its overflow flag
       clear, and the held scale words are invalid.
     - Memory contents, the APB and TAP logic
   * - ``apb_presetn``
     - ``apb_pready``, ``apb_pslverr``, the start and clear toggles and the
       status handshake's acknowledge are reset, and ``apb_pready`` is low.
       The read data and the status copies (bit 49 included) have no reset.
       The core ignores APB start and clear requests.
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
crosses into the core as a toggle. Each toggle is cleared by its own domain's
reset, at every edge of its clock that samples that reset low (``apb_presetn``
or ``tap_trst_n``). The TAP toggle is not cleared in Test-Logic-Reset, because
the core masks only ``tap_trst_n``. Clearing a toggle can flip it, so the core
masks each side's requests with that side's reset, taken through two flops, and
takes the toggle through three. The mask therefore acts no later than the
toggle at the start of a reset, even when metastability delays the reset by a
cycle. The mask is held seven core cycles past the synchronized release,
because the TAP toggle can flip as late as the release itself. The core's copy
of the toggle's last value follows the toggle in every cycle, so a change that
reaches the core's flops while they are in reset, or while the source side's
mask holds, is consumed without a start, and a stopped ``tap_tck`` or
``apb_pclk`` can start nothing. The toggle passes one flop more than
``core_rst_n``, so a start written in the last two core cycles of a core reset
can still reach the flops after their release and start BIST. Its outcome at
the pins is given in the interface specification, section 9.

The ``FRAME_ERRORS`` clear of revision 2 (section 2.7) crosses by the same
scheme, through a toggle of its own and a second ``tosb_toggle_sync`` on
``apb_presetn``, so each of the statements above holds for it with "clear" in
place of "start".

Status crosses from the core to the APB and TCK domains as a snapshot through a
request and acknowledge handshake that the core repeats without end. The
request has no reset, so that no reset can withdraw a request that the target
has half seen. The acknowledge is cleared by the target's reset
(``apb_presetn`` or ``tap_trst_n``), which gives the handshake a known state.
The APB and TAP read the last snapshot at once, so no access waits on the
core, and the core never waits on either side. A copy is loaded only two
edges of the target clock after the request that announces it, so a status
change reaches a read no sooner than three cycles of the target clock after
the core edge that takes the snapshot. After a reset of either side
the handshake resumes by itself.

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
SI paths are repaired for hold together.

5.5 Clock trees
---------------

``core_clk`` enters at the centre of the west edge. The tree builder grows an
H-tree of BUFx12 from that pin over the sinks. Leaf clusters are at most
15 um across, so that no leaf net spans more than a few rows of a channel,
and clock wires longer than 50 um are split by a buffer. The tree has four
kinds of sink, which are clocked as follows.

===================  =============  ==========================================
Sink                 Count          Clocked from
===================  =============  ==========================================
Ungated flops        about 530      the register tree, straight from the
                                    H-tree
Gated flops          about 10,900   one of the 80 clock gates of the RTL, or
                                    a copy of it placed beside them
Macro clock pins     18 on 14       a BUFx12 of their own, tapped off the
                                    register tree
Spare flops          142            the register tree, as the ungated flops
                                    (section 8.9.3)
===================  =============  ==========================================

A clock gate is placed by the placer with the logic that drives its enable,
which can be far from some of its flops (a hold-buffer entry's tag flops lie
60 to 110 um from its data flops). Before the tree is built, each gate is
copied once for every group of its flops that lies more than 40 um from the
first group, and the copy is placed at the centre of its group with the same
clock, enable and test enable. Every gated tree then spans at most about
80 um, and the gate's own group is the one nearest to it.

After the tree is built, every subtree whose sinks all arrive early at SS is
delayed as a whole by a chain of BUFx2 in front of its driver, from the root
down, until every register of the clock lies within 30 ps of the latest at SS.
A subtree that holds both early and late sinks is opened, down to single flops
where needed. The balance runs again after setup repair, because legalizing
the repair moves flops along their leaf nets.

Each macro is clocked 20 ps at SS ahead of the early tenth of the flops that
launch into its inputs, so that the tree itself covers part of the macro's
50 ps hold time, and never more than 50 ps ahead of the latest register. Its
tap buffer sits at the tapped tree net, and a second BUFx12 beside the
macro's clock pins drives them over a short wire, so that the pins' 25 fF
each hang on no long wire (trial 13b). After the last register balance, a
macro that lies more than its lead ahead of the registers is delayed back
once more.

After detailed route, the ECO stage trims the trees on the extracted wires
(section 8.8): on ``apb_pclk`` and ``tap_tck`` any buffer, and on
``core_clk`` the two buffers above each macro's clock pins, may be made
smaller, one at a time, while each change narrows the clock's spread at SS
by at least 0.3 ps, keeps the slew at the pins it drives within 60 ps at SS
and leaves setup no worse.

``apb_pclk`` and ``tap_tck`` enter on the south edge, and their small trees
are built and balanced in the same way. The skew budget of section 8.8
applies to every sink of a clock, macros included. Latencies and skews of
the routed block are given in the integration notes.

6. Floorplan
============

The outline is a 2:1 rectangle with the long edge east, sized by the floorplan
script at 52% utilization of cells and macros over the core (section 8.1). At
``HOLD_DEPTH`` 4 (commit 405ef2d) the die is 134.082 um (east to west) by
268.110 um (south to north), and the core, 1.08 um inside it on every side, is
131.922 x 265.950 um. The arrangement is sketched below, not to scale.

::

                 north: no pins
   y=268.1 +---------------------------------------------------+
           |  north strip                                      |
           |  [B4](ch)[B5]  [B6](ch)[B7]  [acc3]               |
    west   |  ===== centre channel ==[T1] [acc2]  pin channel  |  east
    smem_  |  =====                ==[T0] [acc1]               |  arr_
    core_  |  [B0](ch)[B1]  [B2](ch)[B3]  [acc0]               |
           |  south strip                                      |
       y=0 +---------------------------------------------------+
                 south: apb_, tap_, scan_

The eight element banks form two rows of four. Banks 0 to 3 (region A, port A)
form the south row and banks 4 to 7 (region B, port B) the north row. In each
row two mirrored pairs face a shared vertical channel (``ch`` in the sketch),
16.23 um wide, which holds their hold buffers and write multiplexers. Every
bank turns its read-data pins towards the centre channel, where each port's
crossbar gathers 512 bits into one 136-bit output, so the control pins lie at
the outer end. A strip 5.76 um wide is left west of the banks for the intake
beside the ``smem_`` pins. The scale tiles are stacked at the east end of the
centre channel with their pins west, each turned so that its read data faces
the middle of the channel. The accumulator files are stacked on the east side
of the banks with their pins east, into a pin channel of 14.14 um in front of
the ``arr_`` pins. The macros are placed as shown in the following table
(lower-left corners in block coordinates, orientations as in the DEF).

=====================  ============================  ===========  ====================
Macros                 Lower-left corner (um)        Orientation  Pins face
=====================  ============================  ===========  ====================
B0, B2                 (6.840, 25.224),              R180         pair channel (east)
                       (58.672, 25.224)
B1, B3                 (39.792, 25.224),             MX           pair channel (west)
                       (91.624, 25.224)
B4, B6                 (6.840, 158.928),             MY           pair channel (east)
                       (58.672, 158.928)
B5, B7                 (39.792, 158.928),            R0           pair channel (west)
                       (91.624, 158.928)
T0                     (91.624, 111.384)             MX           west, into the channel
T1                     (91.624, 135.168)             R0           west, into the channel
acc0 to acc3           x 110.504, y 63.648, 99.408,  MY           east pin channel
                       135.168, 170.928
=====================  ============================  ===========  ====================

Every macro has a 1.08 um halo. Soft placement blockages 4 um deep cover the
eight mouths of the bank channels, where their wires turn into the centre
channel and the strips, so that the placer does not pack logic there. The rest
of the logic is placed freely.

The pins are placed by interface, as listed in the following table. Each bus is
ordered by bit along its edge.

=====  =====  =====  ===========================================================
Edge   Layer  Pins   Order
=====  =====  =====  ===========================================================
east   M4     852    south to north: port A with ``arr_ready``, accumulator
                     read, drain, accumulator write, port B
west   M4     303    south to north: ``smem_data[127:0]``, ``smem_valid``,
                     ``smem_ready`` and ``smem_last``, ``core_clk`` and
                     ``core_rst_n`` at the centre of the edge,
                     ``smem_data[255:128]``, descriptor, completion
south  M5     122    west to east: APB, TAP, scan
=====  =====  =====  ===========================================================

One M7 track in three is reserved over the whole block for the cluster's
shared-memory multicast bus and carries no signal or supply shape. M7 runs
north to south at a 64 nm pitch with its first track 16 nm from the west edge,
and the reserved tracks are those at ``x = 0.144 + 0.192 k`` um from the block
origin, 698 of the 2,095 tracks across the die. The floorplan script leaves
them out of the M7 track grid, and after the power grid is built each one is
covered by a full-height M7 routing obstruction. Signals route on M2 to M7 on
the other tracks, the grid uses M1, M2 and M5 to M9, and the macros block M1
to M4 only.

7. Power grid
=============

7.1 Structure
-------------

M1 rails and M2 follow-pins feed the standard-cell rows, and M5 straps join
them to M6. M6 straps join M8 through single-track M7 straps, and M8 and M9
form the mesh under the bumps. The M9 straps are the block's supply pins. The
M7 straps stand on the two unreserved track phases only, VSS on the tracks at
``x = 1.744 + 2.688 k`` um and VDD on those at ``x = 1.808 + 2.688 k`` um (one
pair every 42 tracks), and run to the die's edge. M8 lies centred over M6, so
each M7 strap joins M6 to M8 in a stack of vias at every crossing. The straps
of the core grid are listed in the following table (flow script ``pdn.tcl``).

=====  ==========  =========  ==========  ===========================================
Layer  Direction   Width      Pitch       Use
=====  ==========  =========  ==========  ===========================================
M1     horizontal  0.018 um   0.54 um     cell rails (follow-pins)
M2     horizontal  0.018 um   0.54 um     follow-pins over the M1 rails
M5     vertical    0.12 um    5.4 um      rows to M6, outside the macros
M6     horizontal  0.288 um   5.4 um      under M8, VSS and VDD half a pitch apart
M7     vertical    0.032 um   2.688 um    one track per net, joins M6 to M8
M8     horizontal  1.7 um     5.4 um      centred over M6, carries current east
                                          and west of the bump columns
M9     vertical    1.96 um    8.0 um      VDD and VSS every 4 um, supply pins
=====  ==========  =========  ==========  ===========================================

Each macro has a grid of its own on M5, which takes the place of the core's
M5 over it. Its straps drop onto every M4 supply bar of the macro and join the
core's M6 straps above. A register file draws about 10 mA (section 7.3) over
8.36 um of width, where the core's 5.4 um pitch left it a single VDD strap, so
the files get one pair every 1.35 um (six pairs) and the other macros one
every 2.7 um (seven pairs). The pairs are centred on the macro, so that every
strap lies wholly on the bars and takes a full-width via.

M8 and M9 are the only layers that the grid has to itself, so they are as wide
as the kit's rules allow. M8 straps wider than 1 um need 1 um of spacing, which
at the 5.4 um pitch of a pair leaves 1.7 um for each strap, below the 1.805 um
at which each V7 would need two cuts. M9 stays just under the deck's 2 um
maximum width. The M5, M6 and M7 straps are shared with the signals and keep
their widths. The vias between M6 and M7 and between M8 and M9 use cut pitches
that the kit's rule deck accepts (0.08 um and 0.114 um).

7.2 Bumps and their phase
-------------------------

Each rail is fed from its own bumps on a 50 um grid, and the VDD grid is offset
from the VSS grid by 25 um in both directions. With the phase left free, one
rail can get many more pads over the block than the other. The flow script
``bumps.py`` therefore tries every phase on a 0.5 um step and keeps, among
those that give both rails the same number of pads lying wholly over the die,
the one with the most pads and then the pattern nearest the centre. For the
die of commit e341bfd the phase is given in the following table in block
coordinates (origin at the south-west corner).

==========  =====================================  ==========================
Rail        Pad centres (um)                       Whole pads over the block
==========  =====================================  ==========================
VSS         ``(4.5 + 50 i, 21.5 + 50 j)``          10
VDD         ``(29.5 + 50 i, 46.5 + 50 j)``         10
==========  =====================================  ==========================

Over the block the VDD pads stand in two columns, at ``x = 29.5`` and
``79.5`` um, and the VSS pads at ``x = 54.5`` and ``104.5`` um. The
accumulator files and the ``arr_`` port logic therefore lie 30 to 55 um east of
the last VDD column, and their current reaches them along M8.

Each 16 um pad covers two M9 straps of its own net. The script writes four
source points on each of those straps, spread over the pad's height, for the
IR analysis, which gives 80 source points per rail. A half turn about the
block centre maps the VSS grid onto the VDD grid to within 0.11 um. The
phase follows the die outline alone, and the outline is fixed at RTL freeze, so the phase is recomputed only if the outline changes.

7.3 IR drop
-----------

The limit is 3% static drop per rail at 1.25 times the peak workload's power,
which is full-rate copies while the array reads operands and accumulators in
every cycle. Static drop is linear in current, so the limit at the workload's
own power is 3% / 1.25 = 2.4%, and that is the locked figure. The block is fed
straight from the bumps over it, so the whole on-die limit is its own.

The specification gives 4.0 mW for each 256 x 128 bank and 1.5 mW for each
128 x 64 tile or file, 41.0 mW in all, and these are locked as ``macro_mw``.
The kit's fake-memory Liberty views also charge about 3.0 mW of clock power
for a bank or a tile and 5.9 mW for a register file, whose two clock pins
both toggle, so sign-off reads the macros' timing from run-time copies of
those views without their power (``make macro-views``). Until commit f3bf8b5
sign-off took both, and in run 6 the macros drew 94.6 mW of the block's
118.7 mW. The grid below was sized against those doubled figures, which
leaves margin at the specified ones.

Over the block the drop is set by the east side. The current of the register
files, the ``arr_`` logic and the two east banks flows east along M8 from the
VDD bumps at ``x = 79.5`` um, and M8 carried about half of the drop at the
east edge in run 7. The drop into each register file was set by its single
VDD M5 strap. The flow estimates the drop from global route on with ``make
ir`` (flow script ``ir_drop.tcl``). It feeds each rail at the bump points of
section 7.2 with the kit's resistances as sign-off takes them, and gives each
instance its power from the last whole sign-off run, cells that the run did
not have taking the mean of their master. Every macro gets the locked
``macro_mw`` on top, as in sign-off. On run 6's database with run 6's power it
gives sign-off's own figures. The drop of each grid is given in the following
table.

=================================  ==========================  ==========  ===============  =====
Grid                               Database                    Method      VDD              VSS
=================================  ==========================  ==========  ===============  =====
Run 6 (M7 straps every 8.064 um)   run 6, routed               sign-off    3.45% (24.1 mV)  2.20%
Run 6                              run 6, routed               estimate    3.45% (24.1 mV)  2.20%
Run 7 (M7 straps every 2.688 um)   run 7, global route         estimate    3.10% (21.7 mV)  1.94%
As built                           run 8, global route         estimate    2.17% (15.2 mV)  1.36%
As built, release 2.0              run 21, routed              sign-off    1.26% (8.8 mV)   1.27%
=================================  ==========================  ==========  ===============  =====

The estimates of runs 7 and 8 use run 6's power, and the sign-off run of
release 2.0 uses its own workload power of 68.5 mW. With the grid as built, the
register files, whose single M5 straps had set the worst point, stand only
about 1 mV above the standard cells at the east edge (15.2 mV against
14.1 mV), and M8 carries most of the remaining drop. At the specified macro
power alone (41.0 mW), the estimate of run 8 reads 0.90% on VDD.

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

The floorplan script sizes the core from the synthesized netlist as (cell area
+ macro area) / 0.52, with the die twice as high as it is wide and 1.08 um
between die and core, and rounds the core to whole sites and rows. At commit
e341bfd the synthesized cells take 5,162.6 um2, so the core target is
(5,162.6 + 13,081.7) / 0.52 = 35,085 um2. That gives a core of 2,443 sites by
985 rows (131.922 x 265.950 um, 52.0%) and a die of 134.082 x 268.110 um.

Across the core width, four banks, one accumulator file and two back-to-back
halo gaps take 79.56 um. Of the 52.36 um left, each pair channel gets 31%
(16.23 um), the east pin channel 27% (14.14 um) and the west intake strip the
rest (5.76 um). Along the height, two bank rows take 168 um and the centre
channel 49.68 um (two scale tiles with their halos, plus 4.32 um), which leaves
24.1 um each for the south and north strips. The script reports the room
for five hold buffers on every macro input that faces a channel, which is
1,182 um2 for 101 um2 in each pair channel and 1,992 um2 for 213 um2 in the
pin channel beside the files.

8.2 Port timing budgets
-----------------------

Each port's budget inside the block is the period less the delay outside and
the 28 ps setup uncertainty, as derived in the following table for the
functional, capture and BIST modes.

===========================  ======  =========  =========  ========
Ports                        Edge    Period     Outside    Inside
===========================  ======  =========  =========  ========
``arr_``                     east    941 ps     380 ps     533 ps
``smem_``                    west    941 ps     470 ps     443 ps
``apb_``                     south   5,000 ps   2,500 ps   2,472 ps
``tap_``                     south   20,000 ps  10,000 ps  9,972 ps
``scan_in``, ``scan_out``    south   941 ps     470 ps     443 ps
===========================  ======  =========  =========  ========

Every input is registered at its first edge and every output comes from a
register, so each budget covers one port-to-register path. ``tap_tdo`` is
launched by a rising ``tap_tck`` edge and is required at the next rising edge,
which gives the 10 ns inside. In scan shift every clock runs at 10 ns, and
every port has 5.0 ns outside and the other 5.0 ns inside the block.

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
every 4 element beats.

A tile's time is counted from the first offer of its first beat to its
``smem_done_valid``, and the limit is 160 cycles (192 at ``HOLD_DEPTH`` 1).
While the port of its region reads in address order, a tile whose beats are
offered in every cycle until they are taken, the first of them no earlier than
the cycle in which its descriptor is taken, completes within 142 cycles (E2M1)
or 138 cycles (E4M3) at every ``HOLD_DEPTH`` from 1 to 4. The worst case is a
first beat offered in the cycle ``d`` that takes its descriptor. Because
``smem_ready`` rises two cycles after a descriptor is taken (interface
specification, section 3.6), the beats are taken from cycle ``d+2``, and the
final one in cycle ``d+137`` (E2M1) or ``d+133`` (E4M3). The completion comes
in the fourth or fifth cycle after the final beat. A bank of the region is
read once in 4 cycles and gets a copy word at most every other cycle, so a
word that meets a read waits in the hold buffer for one cycle only. A tile
that follows another copy at full rate has its first beat taken when it is
offered, but the boundary between the copies costs one cycle (see the table
below), so it completes within 141 cycles (E2M1) or 137 cycles (E4M3). A first
beat offered before its descriptor is taken waits for that descriptor, and the
count then has no bound.

Depth 1 therefore also meets 160 cycles, and the 192-cycle allowance is not
needed. The ``workload`` run of the testbench sends its tiles back to back and
offers each first beat after the previous copy's final beat. It measures the
count as ``tile_cycles``, 140 cycles at every ``HOLD_DEPTH`` from 1 to 4 (run
record 2).

With other read patterns data stays correct, but a copy advances only in free
bank and scale-tile cycles. A column walk (stride 8) reads one bank in every
cycle and a skewed walk (stride 9) reads the scale tile in every cycle, so a
copy into that region waits until the reads stop.

The intake holds up to two beats ahead of its sequencer. The sequencer takes
the head beat in every cycle in which it runs and the banks take the beat's
words, and after a beat with ``smem_last`` it stops for one cycle before it
starts the next copy. ``smem_ready`` for cycle ``n+1`` is decided in cycle
``n`` as if a beat came in cycle ``n`` whenever ``smem_ready`` is high in it.
It is high in cycle ``n+1`` exactly when a transfer is still open after cycle
``n`` (interface specification, section 3.6) and the intake would then hold
at most one beat after cycle ``n``. A beat with ``smem_last`` therefore does
not lower ``smem_ready`` by itself. With the banks free, a beat offered in
every cycle and the next copy's descriptor taken before the cycle ``n`` in
which a copy's final beat is taken, the port passes the copy boundary as
shown in the following table.

=========  ==============  ==========================================
Cycle      ``smem_ready``  Beat taken
=========  ==============  ==========================================
``n``      1               final beat of the copy, with ``smem_last``
``n+1``    1               scale beat of the next copy
``n+2``    1               first element beat
``n+3``    0               none, the sequencer stops in cycle ``n+2``
``n+4``    1               second element beat
=========  ==============  ==========================================

The next copy's first two beats wait in the intake while the sequencer
stops, so the boundary costs the port one cycle, as it costs the sequencer,
and copies of ``B`` beats sent back to back at full rate take ``B+1`` cycles
of the port each. The testbench checks ``smem_ready`` against this rule in
every cycle in which it keeps the banks free: the ``workload`` run, the read
bursts of the ``patterns`` run and back-to-back copies of 1 to 9 rows in the
``counts`` run, some of them ending early or late.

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
complete first. The testbench at commit a0c8a50 measured 5,129 cycles from an
idle block and 5,553 to 5,672 cycles with copies, drains or array requests in
flight. When their beats come at full rate from the cycle in which ``BUSY``
rises, four outstanding copies of 128 rows add 2,181 cycles (545 port cycles
per copy, section 8.4, and the last completion), which still leaves a margin
of more than four times.

8.6 Scan
--------

Every core and APB flop and every TAP flop outside the controller and IR is
swapped for an ``SDFHx1`` scan flop before placement. After global placement
the flow splits the flops into 16 regions of equal count. Inside a region the
flops behind one clock gate in one 15 um tile (the tree's leaf diameter) are
walked together, and the groups are ordered by a sweep in bands, so that most
scan neighbours share a leaf of the clock tree and shift hold does not pay
for the skew between two branches (section 8.8). Walking by clock gate took
the flops that needed a hold buffer on their scan input from 6,094 to 1,272
at the same 12 ps margin, for 10 mm more scan wire. The result of the stitch
in run 20 (11,462 scan flops) is given in the following table.

=========================================  ====================================
Item                                       Result
=========================================  ====================================
Chains                                     16, 6 of 717 flops and 10 of 716
Longest over shortest                      0.14% (limit 3%)
Chains that cross a domain                 chain 1 (73 ``apb_pclk`` flops) and
                                           chain 4 (59 ``tap_tck`` flops)
Lockup latches                             4 ``DLLx1``, one where each of those
                                           two stretches is entered and left
Flops off the chains                       8 (TAP controller and IR), and the
                                           142 spare flops (section 8.9.3)
Estimated scan wire                        22,717 um
=========================================  ====================================

Each flop of another domain is placed in one contiguous stretch of its chain,
and every chain starts and ends on a ``core_clk`` flop. A lockup latch is
clocked by the flop that launches into it and is open in the low phase of
that clock, so the next domain samples the bit half a period later. The TAP's
data stages and its side of the crossings are ``tap_tck`` scan flops like any
other, and only the eight asynchronously reset flops of the TAP controller and
IR are off the chains, held in reset by ``scan_mode``. A synchronizer's first
stage is stitched straight into its own second stage, so in every mode it
feeds that stage and nothing else, and no chain ends on one.

The scan flops have only a QN output, so every flop inverts the shifted bit.
A chain of an odd number of flops (717) gives the complement of ``scan_in``
at ``scan_out`` and a chain of an even number (716) does not, while the
lockup latches do not invert. The flow writes a chain description
(``scan_chains.json``) with each chain's pins, length and inversion, and each
element's name, place, clock and inversion from ``scan_in`` and to
``scan_out``, which is handed off with the block. The lengths follow the
placement, and a tester program takes them from the chain description of the
release that it tests. A spare flop that a metal-only change uses is
stitched into a chain of its own domain (section 8.9.8).

The RTL has no chains and ties every ``scan_out`` low. Stitching replaces the
tie with each chain's last flop, so outside shift a ``scan_out`` of the
netlist shows that flop's value or its complement, which the function leaves
free.

8.7 Cell count
--------------

The block was planned at about 50,000 placed standard cells, with
``HOLD_DEPTH`` set within 1 to 4 to come nearest that figure and any remaining
gap correcting the planned size rather than adding or cutting logic. The
counts after synthesis and after placement, with the buffers of placement on
their own line, are in run records 1 and 2. Each step of ``HOLD_DEPTH`` adds
about 1,270 flops and 3,200 placed cells. At depth 2 the block placed 28,744
cells (run 1, commit ac5f592) and at depth 4 it placed 35,071 (run 2, commit
dfb41ec), with 6,860 taps. Depth 4 is the largest allowed and the nearest to
50,000, so ``HOLD_DEPTH`` is set to 4, and the planned size is corrected to
about 35,000 placed cells, or about 42,000 with taps.

Spare cells and decap (section 8.9) are counted apart from the function
cells. The SLVT share of at most 28% is taken over the 34,917 function cells
alone, and taps, filler, decap and the spares, which are all LVT, are left
out. In run 20 the share is 0%, since every function cell is LVT. The placed
block of run 20 holds the cells in the following table.

====================================  =======  ==================================
Cells                                 Count    Added by
====================================  =======  ==================================
Function cells                        34,917   synthesis and placement
Spare cells                           2,485    spare groups, before placement
Ties of the spare groups              426      spare groups, before placement
Spare ties beside the revision ties   20       spare groups, before placement
Taps                                  6,860    floorplan
Decap                                 31,282   decap stage, after global route
====================================  =======  ==================================

8.8 Skew budget
---------------

The skew of ``core_clk`` is at most 60 ps at SS over every sink, macro clock
pins included. The budget is split as the following table shows.

=============================================  ======  =========================
Item                                           ps      Where it is set
=============================================  ======  =========================
Registers, after the balance at SS             30      flow, ``SKEW_WINDOW``
Macro lead ahead of its launching flops         20      flow, ``MACRO_LEAD``
Routing and extraction against placement        10      left over
Total                                          60
=============================================  ======  =========================

The 10 ps left for routing did not hold. On run 12 every sink arrived 7 to
45 ps earlier routed than the tree's placement estimate (mean 16 ps), and
the macros on long loaded wires the most; with the macro pin buffers of
trial 13b the spread over every sink still grew from 48.5 ps at the
estimate to 71.0 ps routed, the macros 24 ps ahead of the earliest
register. Two trials balanced the tree on clock wires calibrated against
routed blocks (19.3 ohm/um and 0.14 fF/um, against M5's 0.172 fF/um):
predicted from trial 13b's routed error at each sink, the routed spread
would have been 64.6 ps with the 20 ps lead (trial 13c, 1,867 hold buffers
at the tree step against 1,747) and 60.4 ps with a 10 ps lead (trial 13d,
3,013 hold buffers). Neither was taken. The ECO's clock trim takes back the
routing error where it is measured, on the macros' own buffers: on trial
13b's route it read 55.4 ps over every sink, and on the release build of
run 14 the clock-tree check read 54.5 ps after the ECO. On release 2.0
(run 21) it reads 48.3 ps.

Setup pays for skew only on paths that launch late and capture early. The
grant loop launches from registers and captures at the macros, so the macro
lead costs it 20 ps of the about 760 ps of section 8.3, and the register
window up to 30 ps more. Port budgets count from the mean register arrival,
so a port register anywhere in the window gains or loses at most 15 ps of its
budget, which the 28 ps of setup uncertainty already allows for.

Hold pays for skew at FF on paths that launch early and capture late. A
scan link between two flops on one leaf net sees only the leaf wire, and the
chains are walked by clock gate and leaf tile for that reason (section 8.6).
Every other hold miss is repaired with buffers before routing, against a
margin of 4 ps, and again on extracted parasitics after detailed route. The
macros' 55 ps hold (50 ps and its 10% derate) is covered partly by their
20 ps lead and partly by buffers on their inputs.

8.9 ECO readiness
-----------------

Release 2.0 is built so that its next functional fix can be made in the metal
layers alone, except in the TAP controller and IR (section 8.9.8). Groups of
spare cells over the whole core give such a fix its gates and flops, and each
bit of the revision fields comes from a tie cell of its own. Decap fills most
of the free row area, and a fifth of the rows is kept free for a later change
in all layers. The sizes in this section come from the placement of run 20.

8.9.1 Spare cells
~~~~~~~~~~~~~~~~~

Each group holds the 35 spare cells listed by function in the following
table, and six ``TIELOx1`` cells that tie their inputs.

===========================  ===================================================  =====
Function                     Cells per group                                      Count
===========================  ===================================================  =====
Scan flops                   2 ``SDFHx1``                                         2
Two-input gates              2 ``NAND2x1``, 2 ``NOR2x1``, 3 ``AND2x2``,           11
                             2 ``OR2x2``, ``XOR2x2``, ``XNOR2x2``
Three- and four-input gates  ``NAND3x1``, ``NOR3x1``, ``AND3x1``, ``OR3x1``,      6
                             ``AND4x1``, ``OR4x1``
AND-OR and OR-AND gates      2 ``AO21x1``, ``OA21x2``, ``AOI21x1``, ``OAI21x1``,  8
                             ``AO22x1``, ``AOI22x1``, ``OAI22x1``
Inverters and buffers        3 ``INVx1``, ``INVx3``, ``BUFx2``, ``BUFx4``         6
Ties                         ``TIEHIx1``, ``TIELOx1``                             2
Total                                                                             35
===========================  ===================================================  =====

The kinds cover every function of release 1.3's change, which took 52 new
cells. These were 8 ``SDFHx1`` flops and 44 gates (18 AND2, 7 INV, 3 OR2,
3 AO21, 2 OR4, 2 NOR2, and one each of AND5, AO22, NAND2, NAND3, NOR3, OA21,
OAI21, XOR2 and XNOR2). The kit has no AND5 cell, so an AND5 takes two spares
(an ``AND4x1`` into an ``AND2x2``). It has no multiplexer either, and a 2:1
multiplexer takes an ``AO22x1`` with an inverter on its select. The spare map
check (``make check-spare-map``) maps those 52 cells onto free spares of
their functions near the APB, TAP and intake frame logic, and reports the
largest Manhattan distance from the centroid of a cell's unit (the mean
centre of the unit's placed cells) to its spare. The map has no limit on
that distance. On the placement of run 20 it puts all 52 cells on 53
distinct free spares, the AND5 taking two, and the largest distance is
29.6 um (``eco1_frame_count9`` on ``spare_43_and2x2_1``).

8.9.2 Group placement
~~~~~~~~~~~~~~~~~~~~~

The groups are placed and fixed before global placement, so the placer puts
the function cells around them. Their centres lie on a diagonal lattice of
20 um pitch, at (10 + 20 i, 10 + 20 j) um from the core's lower-left corner
with i + j even. Every point of the core between the outermost lattice
points (x from 10 to 130 um and y from 10 to 250 um) lies within 20 um
(Manhattan) of a lattice point. Points in the bands outside them, along the
core edges, can lie farther. The point (30, 0), for example, is 30 um from
the lattice points (10, 10), (50, 10) and (30, 30). The cover of these bands
rests on the groups that close holes. No centre may lie in the places listed in the following
table.

==============================  =======  ==================================================
Place                           Depth    Reason
==============================  =======  ==================================================
Macro halos                     1.08 um  no cells in a halo
West, east and south edges      3 um     the port buffers stand there, in front of the
                                         pins
Mouths of the bank channels     4 um     soft blockages where the grant loop's request
                                         wires turn into the centre channel and the
                                         strips (section 6)
==============================  =======  ==================================================

A lattice point that falls in one of these places is moved to the nearest
allowed point within 6 um, or dropped when there is none. The lattice is
continued past the north and east core edges, and a point outside the core is
moved in by the same rule. In run 20, 8 of the 46 lattice points in the core
lie more than 6 um inside macros and are dropped, and 3 points past the north
edge are moved in, which gives the 41 groups on the lattice. The holes that
this leaves are then closed by further groups, one at a time. Each is placed
where it covers the most of the still uncovered core within 20 um, counted on
1 um samples outside the macros and their halos. A group's cells fill free row
stretches within 6 um of its centre along the row and in the 12 rows nearest
it, so a cell can lie up to about 7.6 um (Manhattan) from the centre, 6 um
along the row and 1.6 um across it (half of 12 rows of 0.27 um). The group's
ties are placed first and then its spares in the order of the flow script
``spares.py``, which begins with the flops and the NAND2, NOR2, AND2 and OR2
gates, so these stand nearest the centre. Run 20 gives the sizes in the
following table.

=====================================  ===============================
Item                                   Run 20
=====================================  ===============================
Groups on the lattice                  41
Groups that close holes                30
Groups                                 71
Spare cells                            2,485, of which 142 ``SDFHx1``
Ties of the groups                     426
Area of the spare cells and ties       298 um2 (4.20 um2 per group)
=====================================  ===============================

8.9.3 Ties and clocks of spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal input of a group's spares is tied low by one of the group's six
``TIELOx1`` cells, each of which drives at most 16 of the group's 81 inputs.
Every spare output is left open. The spare flops have D, SI and SE tied low
and are on no scan chain. Their CLK pins are on ``core_clk``, so a fix that
uses a spare flop on the core clock needs no new clock branch, and the timer
finds no register without a clock. A spare flop that a fix puts on
``apb_pclk`` or ``tap_tck`` has its clock pin moved to that clock's tree.

8.9.4 Reach of the spares
~~~~~~~~~~~~~~~~~~~~~~~~~

Every function cell must lie within 25 um of a group that holds a spare scan
flop and a spare two-input gate. The distance to a group is the longer of the
Manhattan distances from the cell's centre to the group's nearest spare flop
and to its nearest spare two-input gate. Once the holes are closed, every 1 um
sample of the core outside the macros and their halos lies within 20 um of a
group centre, and a group's spread adds up to about 7.6 um (section 8.9.2), so
the 25 um is not guaranteed by construction. The layout check (``make
check-layout``) measures it on the placed block. In run 20 the farthest of the
34,917 function cells is 21.5 um from such a group.

8.9.5 Decap
~~~~~~~~~~~

The decap is sized from the charge that the standard cells draw in one cycle,
as derived in the following table. The cell counts are those of run 20.

=============================================================  ================
Item                                                           Value
=============================================================  ================
Workload power of release 1.3 (run 19, sign-off)               67.6 mW
Macros at their locked power (8 x 4.0 + 2 x 1.5 + 4 x 1.5 mW)  41.0 mW
Standard cells                                                 26.6 mW
Charge per cycle, 26.6 mW / (0.7 V x 1.0625 GHz)               35.8 pC
Capacitance for that charge at 10% droop (70 mV)               511 pF
Idle flops, about 11,600 x 4.17 fF                             48 pF
Other idle cells, about 26,000 x 0.43 fF                       11 pF
Decap needed, 511 - 48 - 11 pF                                 about 450 pF
Area at the 16.9 fF/um2 of ``DECAPx10``                        about 26,600 um2
=============================================================  ================

Every figure of the table is an estimate, because the power is computed at
the typical corner and the capacitances rest on the kit's typical models
only. The capacitances come from an AC analysis in ngspice of the kit's
extracted cell netlists at TT, 0.7 V and 25 C, with every input held low
(script ``decap_capacitance.py``). ``DECAPx10`` gives 5.42 fF in 0.321 um2,
an idle ``SDFHx1`` 4.17 fF and an idle ``INVx1`` 0.43 fF, which stands for
each of the other cells.

The rows cannot hold 26,600 um2. In run 20, 11,928 um2 of the 19,588 um2 of
rows are free before decap, so the decap is bound by area. The decap stage
(flow script ``decap.py``) runs after global route and before detailed route,
so that the router sees the decap. It fills the free rows until 20% of the
row area is left free (section 8.9.6), and it would stop earlier at 450 pF.
Every gap in the rows gets the same share of its width, filled with the
widest cells first (``DECAPx10``, ``x6``, ``x4`` and ``x2``) and packed
against the gap's left neighbour, so that the room left in each gap stays in
one piece. After routing, plain filler closes the rest of the rows. The ECO
stage removes and replaces only the plain filler, and the decap stays as the
router saw it. The decap of run 20 is given in the following table.

==============================  ===============================================
Item                            Run 20
==============================  ===============================================
Decap cells                     31,282
Area                            7,049 um2
Capacitance                     114.9 pF, 22% of the 511 pF (estimate)
With the idle logic             about 175 pF, 34% of the 511 pF (estimate)
==============================  ===============================================

The droop itself is not analysed, because no dynamic IR analysis is run.
Decap and idle logic hold about a third of one cycle's charge, and the rest
must come through the grid and the bumps within the cycle.

8.9.6 Free row area
~~~~~~~~~~~~~~~~~~~

A fifth of the row area is kept free for later changes in all layers. For
scale, the ECO stage's hold buffers took about 30 um2 in run 19, and release
1.3 added 55 cells, the 52 new cells of its change (section 8.9.1) and 3
repair buffers. The row area of run 20 is shared out as in the following
table.

========================================  ==========  =======
Item                                      Area (um2)  Share
========================================  ==========  =======
Rows                                      19,588      100%
Cells and taps before decap               7,660       39.1%
Of these, spare cells and spare ties      299         1.5%
Decap                                     7,049       36.0%
Free after decap                          4,879       24.9%
========================================  ==========  =======

Each gap's share is rounded down to whole decap cells, so 24.9% of the rows
(334,615 sites) is left free rather than 20%. The free room of each gap lies
at its right end.

8.9.7 Revision ties
~~~~~~~~~~~~~~~~~~~

Each bit of the ``ID`` revision field (bits 15:0) and of the ``IDCODE``
version field (bits 31:28) is driven by a tie cell of its own. Bits 31:16 of
``ID`` hold the block number 0x0B5B and are not tied in this way. Synthesis
maps the constant input of each register's read multiplexer onto these ties
(flow script ``synth.tcl``, section Revision ties), where no optimization can
fold them, and stops unless it finds exactly 20. The ties of revision 2 are
listed in the following table.

==================  =====  ================================================  ======  =========
Field               Bits   Tie cells                                         Value   TIEHIx1
==================  =====  ================================================  ======  =========
``ID`` revision     15:0   ``u_test.u_apb.revision_id_bit0`` to ``bit15``    0x0002  bit 1
``IDCODE`` version  31:28  ``u_test.u_tap.revision_idcode_bit28`` to         0x2     bit 29
                           ``bit31``
==================  =====  ================================================  ======  =========

Every other bit has a ``TIELOx1``. Each tie has a spare twin of the other
value, named ``spare_`` followed by the tie's name with its dots as
underscores, for example ``spare_u_test_u_apb_revision_id_bit1``, a
``TIELOx1``. Each pair is placed and fixed side by side before global
placement, with the twin east of the tie, in one run per register. Both runs
lie in the row 4 um in from the south core edge (lower edge at y = 4.86 um),
each centred as near as free room allows on the mean x of its register's
output pins. The ``ID`` run is centred at x = 62.8 um on ``apb_prdata`` and
the ``IDCODE`` run at x = 91.3 um on ``tap_tdo``. The layout check requires
each twin within 2 um of its tie.

A metal-only change flips a bit by moving the bit's net from the tie's output
to its twin's. The tie that is left then serves as the twin for the next
change. A step to revision 3 flips ``ID`` bit 0 and ``IDCODE`` bit 28, so
that ``ID`` reads 0x0B5B0003 and ``IDCODE`` 0x30B5B001.

8.9.8 Metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change adds, resizes, moves and removes no cell, swaps no filler
or decap and makes no clock trim. It connects spares and reconnects existing
pins in the metal and via layers only. The flow's ECO stage is not used for
it, because its hold buffers take filler space and its clock trim resizes
clock buffers (section 5.5), both in the base layers. Hold on the change's
new paths is repaired by rewiring spare buffers (one ``BUFx2`` and one
``BUFx4`` per group, 142 in the block) or inverter pairs from the ``INVx1``
and ``INVx3`` spares of nearby groups. The skew is then measured again, and
no trim follows.

The change is made by two stages on release 2.0's final database as make
rebuilds it in the same run. The first (``eco/rev3.py``) finds every object
by query. Registers are found by their names, ports through their input
buffers, and decoded nets by their place beside named registers (the
``FRAME_ERRORS`` read select, for example, is the other input of the AND
term that a status copy bit feeds). The revision ties are found by their
instance names, and the clock and scan-enable nets of each new flop are
those of the flop ahead of which it is stitched. Each gate takes the nearest
free spare of its kind, by Manhattan distance from the centre of the cells
that it connects to. A spare whose tie net reaches above M4 is passed over,
because freeing its input would reroute that net on an upper layer.

The second stage (``eco/rev3_route.py``) routes the changed nets on M2 to
M4, with pin access on M1, so that the masks from V4 up are reused. Every
other net is made special for the route, with its shapes as special wires,
so that the router cannot move it, and gets its own wire back afterwards.
The router applies no corner spacing against special wires. Its checker
therefore reads the whole block after the route, and the nets at each
marker that release 2.0 did not have, or that joins two nets on M1 to M4,
are routed again with every other net held, in up to three passes. A net
whose wires reach above M4 is never routed again. The router's saved pin
access is cleared first, because otherwise it stops while writing access
points back for pins of held nets.

A spare flop that the change uses takes the clock, scan enable and scan
input of the flop ahead of which it is stitched, a neighbour of its own
clock in the function, and that flop's SI takes the spare's QN. Its clock
pin therefore joins the neighbour's leaf net behind the same gate copy. The
change is rejected if the clock check then reads more than 60 ps of skew on
``core_clk``, 11.6 ps on ``apb_pclk`` or 5.0 ps on ``tap_tck`` at SS. A flop
on ``apb_pclk`` stays inside chain 1's stretch of ``apb_pclk`` flops, so no
lockup latch is needed, which no group could supply. Each added flop
lengthens its chain by one and, with its QN output, flips the chain's
inversion (section 8.6). The scan-chain description is therefore written
again and issued with the release.

Each metal-only revision steps the ``ID`` revision field and the ``IDCODE``
version field through the revision ties (section 8.9.7), so that a tester
can tell the metal-only revisions of release 2.0 apart. Releases 1.3 and 2.0
read the same values with different chains, and a tester takes the
scan-chain description of the release that it tests.

The flops of the TAP controller and IR are ``DFFASRHQNx1`` cells, reset
asynchronously by ``tap_trst_n``, and no group holds one. A fix in the TAP
controller or IR therefore cannot be made in the metal layers alone.

A metal-only change is signed off by the sign-off command with its own
configuration and the same limits. Its ``[frozen]`` table starts from
release 2.0's final database and keeps ``base_layers`` (the same cells in
the same places, fill included), ``ports``, ``pins``, ``pin_order`` and
``outline``, and the layers from V4 to M9. Its goals hold the cells added,
removed, moved and resized at 0 and the nets rerouted at 300 at most. The
command counts a cell by its connections, so a spare revision tie that gets
its first connection reads as added and the tie that it replaces as removed.
A check of the project (``make rev3-cells``) compares the cells, masters,
places and orientations of both databases and stands in for those two
figures. The scan shift check (``make check-scan-shift``) runs through
every chain of the change's final netlist.

Release 2.1 is the first metal-only change (run 23, the run record of
release 2.1). It takes 26 spares of groups 0, 1, 3 and 4 along the south
edge and the two spare revision ties of ``ID`` bit 0 and ``IDCODE`` bit 28,
with no spare buffer for hold. Its four flops are listed in the following
table.

=====================  ======================  ==================================================
Function               Instance                Clock net
=====================  ======================  ==================================================
overflow flag          ``spare_04_sdfhx1_1``   ``core_clk`` leaf of ``frame_errors[15]``
its snapshot bit 49    ``spare_04_sdfhx1_0``   gated snapshot clock of ``u_test.u_apb_status``
its APB copy           ``spare_01_sdfhx1_0``   gated copy clock of ``u_test.u_apb_status``
``ID`` bits 17 to 27   ``spare_01_sdfhx1_1``   gated read clock of ``u_test.u_apb``
=====================  ======================  ==================================================

The rewiring found one structure that the specification had not foreseen.
The count bit to be ANDed can have its only true net wired on M5, as bit 3
was in run 23's release 2.0, so each bit is taken from its true or its
inverted net, whichever stays within M4. A wide net that gains a load is
also avoided where an inverted copy with fewer loads exists, because the
repair passes could not clear corner spacings at the new wires of the
16-load ``FRAME_ERRORS`` select.

9. Verification
===============

The copy ordering is model-checked in Murphi with ``make model``, which runs
each model at the block's ``HOLD_DEPTH`` of 4 and also at 1 and 2. The self-checking testbench ``tosb_tb``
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
       It may hold back the beats past N until every copy whose beats it
       has started has completed.
     - Per-bank arbiter, hold buffers, ``pending_tags``, the
       ``copy_ready`` rule and the port scale register. Copies of 1 or 2
       rows, a scale hold buffer as deep as the bank buffers, as in the RTL,
       and intake reduced to a beat offered or not.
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
   * - States, depth 4
     - 1,839,830 (84 s)
     - 819,830 (157 s)
   * - States, depth 1
     - 823,950 (37 s)
     - 125,286 (23 s)
   * - States, depth 2
     - 1,454,294 (66 s)
     - 414,134 (75 s)

The state counts and times come from ``make model`` with two threads on the
models of commit 3095e66, the first to run at depth 4. Every run stays under the five-minute limit, so no model is
cut down below the block's depth. Every cover of ``bank_pipeline.m`` is hit
at depth 4, including a full bank and a full scale hold buffer.

Each model was seen to fail on deliberately broken variants: a completion
that ignores pending writes, ``pending_tags`` that ignores the hold buffers,
fetched data that wins over a tile write on the same edge, ``copy_ready`` that
ignores the cycle's read, and ``copy_ready`` that waits for idle banks, which
violates liveness.

9.2 Modelling decisions
-----------------------

Writing the models fixed the following rules, and the RTL follows all of
them.

1. A descriptor holds its queue slot and tag from acceptance until its
   completion, so ``smem_desc_ready`` is low while four accepted copies have
   not completed.
2. A copy ends at its descriptor's final beat or at an earlier beat with
   ``smem_last``, whichever comes first, and a framing error is counted
   when the two disagree. An early ``smem_last`` ends the copy at that beat,
   and the next beat belongs to the next copy. A final beat without
   ``smem_last`` is written and ends the copy there, and its completion
   (zero bytes) is released once its writes have landed, without waiting
   for any later beat. The beats that follow, up to and including the next
   one with ``smem_last``, are dropped and belong to no copy, so BIST can
   take the macros while they arrive. Recovery is exact only when the source
   ends each transfer with its own ``smem_last``. A transfer with no
   ``smem_last`` at all merges with the next one, whose beats are dropped,
   and that next copy takes the beats that follow.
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

Rule 2 follows the asynchronous copy model of the references, in which the
copy engine works from the descriptor alone and notifies the consumer's
memory barrier once the tile has landed (Survey of AI accelerator
architectures, chapter NVIDIA GPU, section Memory). The descriptor therefore
gives a copy's extent, and ``smem_last`` only checks the framing. A
completion that waited for the next ``smem_last`` would hold the issuing
thread group, and a BIST start with it, for as long as the source holds back
the tail of an overlong transfer, and for ever if the tail never comes.
``copy_messages.m`` lets the source hold the tail back until every copy whose
beats it has started has completed, so an intake that waits for the tail
deadlocks there. The variant in
``tests/cases/copy_messages_wait_for_last.patch`` does so, and ``make
model-cases`` passes only when the verifier reports that deadlock.

The RTL follows rule 2 from commit 7f4a3bd, where the ``held_tail`` run of
the testbench, which holds the tail back, passes for both the completion and
a BIST start.

The model counterexamples give the following testbench cases:

- a completion while the copy's last words are still in a hold buffer,
- a scale fetch that meets a scale write to the same row,
- hold-buffer overflow under a stride-4 and a stride-8 walk,
- copies that never complete under address-order reads, from every start
  offset 0 to 7,
- a completion and a BIST start while the tail of an overlong transfer is
  held back.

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
                    and stride 9 on each port, random reads, stride 4 and 8
                    walks and address order from every start offset (model
                    cases), a bank read in every cycle and read bursts of
                    ``2*HOLD_DEPTH-1`` that fill the hold buffers
``counts``          no beat without a descriptor, a full queue, 1 to 128 rows
                    in both formats with and without gaps, completion bytes,
                    and copies of 1 to 9 rows back to back with the banks
                    free, under the ready rule of section 8.4
``old_new``         old or new per word and scale byte while copied rows are
                    read, including the row that a port holds, reads from the
                    cycle of the completion and a fetch that meets a scale
                    write (model cases)
``accumulators``    same-row reads and writes, drains with and without reads,
                    one-row and back-to-back drains
``framing``         early and missing ``smem_last``, alone and back to back,
                    and ``FRAME_ERRORS`` read back to back after 40 one-beat
                    frame errors, never showing a count sooner than the
                    status handshake can deliver it. Clears in
                    mid-traffic, against a frame error at each
                    core edge around the clear's, back to back, around APB
                    and core resets and of a saturated count, a read at the
                    first cycle that must show the clear, and the ``ID`` and
                    ``IDCODE`` values, with a monitor on every read
``held_tail``       the tail of an overlong transfer held back after the
                    copy's final beat, with the next copy queued and with a
                    BIST start, neither of which may wait for the tail
``resets``          each reset alone in mid-traffic, core reset during BIST and
                    under ``scan_mode``, starts written during an APB or TAP
                    reset and in the last APB cycle before its reset,
                    ``tap_trst_n`` pulses of the minimum length around a
                    ``tap_tck`` edge, and a shift of zeros and then of ones
                    through every chain
``stopped_clocks``  ``apb_pclk`` and ``tap_tck`` stopped in and out of reset,
                    BIST from the TAP with ``apb_pclk`` stopped
``bist_apb``        BIST during continuous copies and in mid-drain, a second
                    start and an APB reset while it runs, copy beats held
                    back, each cycle of delay adding one cycle to the run
``bist_tap``        BIST from the TAP, and one start from APB and TAP at once
``bist_fault``      a stuck-at bit in each kind of macro, with its fail bits
==================  ============================================================

Revision 3's bench (``eco/tb.patch``, run by ``make rev3-bench``) adds to
these runs. A monitor checks ``apb_pslverr`` on every completed transfer and
read data 0 on every refused read. ``framing``, ``bist_apb`` and
``bist_fault`` read and write every register, at aligned and unaligned
addresses and at four unmapped words, with nonzero status, and check that no
refused write changes anything. ``framing`` drives the count to 0xFFFF
(reading 0x0000FFFF), sets ``OVERFLOW`` with the next error (0x0001FFFF),
adds errors under traffic, and clears with an error at the clear's own edge.
``resets`` saturates the count again and applies 15 APB resets, each with an
access in its first cycle after the release, a TAP reset in mid-shift with
``IDCODE`` read from the first edge after it, and a core reset under traffic
that clears the flag. The bench's own model of ``FRAME_ERRORS`` carries the
flag, and each read must match the count and the flag from one core cycle.
``make rev3-bench-cases`` shows the bench failing on 14 wrong variants of
the RTL.

9.4 Measured figures
--------------------

The figures in the following table come from the sign-off run of release 2.0
(run 21), with ``HOLD_DEPTH`` 4. Every listed check passed.
``bench_tile_cycles`` is the testbench's ``tile_cycles`` (section 8.4).

================================  ================  =========  =============
Figure                            Measured          Bound      Run or check
================================  ================  =========  =============
``bench_tile_cycles``             140               160        workload
``bench_operand_latency_cycles``  5                 exactly 5  workload
``bench_bist_cycles``             5,645             40,000     bist_apb
Line coverage                     100% (546)        90%        coverage
Branch coverage                   99.3% (291/293)   90%        coverage
Mutants caught                    29 of 30          85%        mutants
Control-logic mutants caught      19 of 20          70%        mutants
================================  ================  =========  =============

The two branches not covered are the exits from Capture-DR and Capture-IR
with ``tap_tms`` high (``tosb_tap.sv`` lines 66 and 73), a scan of no bits.

At commit 3095e66, ``signoff run signoff/tosb.toml --only
lock,design,bench,mutants,coverage``, with the ``held_tail`` run left out of
``design.json`` because coverage and mutants are judged only when every run
passes, gave 100% of 539 lines, 286 of 288 branches (the same two), 29 of 30
mutants and 19 of 20 control mutants caught. The mutant at
``tosb_status_cdc.sv`` line 76, which copies the APB snapshot before its
request has passed the synchronizer, was caught there by the ``framing`` run.
The two survivors of run 21, ``spare`` stuck at 0 in scale tile 0's hold buffer
(``tosb_hold_buffer.sv`` line 102) and ``write_valid`` stuck at 0 in scale
tile 1's ready (``tosb_scale_tile.sv`` line 72), change only the tile's
ready in a cycle in which its write register is set. The intake never offers
a row's first beat in the cycle after it handed one over, so the ready is
not read in that cycle. ``make mutant-proofs`` proves both parts with sby,
each mutated tile against the RTL tile at every output and cycle (ready only
while the write register is clear), and the intake property on
``tosb_intake_frame``. The RTL lines that join them are
``tosb_operand_path.sv`` lines 125 and 150 to 151, where the write register
is set from a taken first beat and the tile's ready enters ``copy_ready``
only for a first beat. The sign-off command still counts the two as
survivors, because its own proof takes the tile alone.
``make mutant-proof-cases`` passes only when the proof fails on ``spare``
stuck at 1.

9.5 Project checks
------------------

Besides the sign-off run, the project has its own checks (``make
own-checks``), listed in the following table. Each was seen to fail on a bad
input in ``tests/cases``.

======================  ==========================================================
Check                   What it checks
======================  ==========================================================
``check-four-state``    Icarus reset run of the RTL and of the synthesized netlist
                        from unknown state, failing on any unknown control output
                        after reset
``check-scan-shift``    a pattern shifted through every chain of a netlist written
                        from the database, each ``scan_out`` compared with the
                        chain description
``check-bist``          BIST of the final netlist started and read through APB and
                        through the TAP, passing on all 14 macros within 40,000
                        core cycles, and a run with a stuck bit in one element
                        bank's model that must fail on that bank alone
``check-layout``        the floorplan check with chain balance, lockup latches,
                        SLVT share, routing layers and the reserved M7 tracks,
                        and the spare groups with their ties, clocks and reach
                        and the revision ties beside their twins (section 8.9)
``check-spare-map``     release 1.3's 52 new cells mapped onto free spares of
                        their functions near their units, with the largest
                        distance (section 8.9.1)
``check-clocks``        insertion delay and skew of each clock tree at both
                        corners, and one clock on every register and macro
======================  ==========================================================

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
