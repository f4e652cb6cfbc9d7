=========================================
tosb Interface and Register Specification
=========================================

1. Conventions
==============

The block has a shared-memory intake on the west edge, the matrix array's
operand, accumulator and drain ports on the east edge, and APB, TAP and scan
ports on the south edge. Edge ``n`` is the rising edge of the port's clock that
ends cycle ``n-1``. A request is issued in cycle ``t`` when its valid and the
ready that governs it are both high in cycle ``t``, and the block captures it
at edge ``t+1``. A source may withdraw a request or change its fields in any
cycle in which its ready is low. Only the values in the cycle in which valid
and ready are both high are taken. Every output is driven from a register, and
every input is registered at its first edge.

Data outputs (``smem_done_group``, ``smem_done_bytes``, ``arr_a_data``,
``arr_a_scale``, ``arr_b_data``, ``arr_b_scale``, ``arr_acc_rd_data`` and
``apb_prdata``) are defined only in a cycle in which their valid or access
phase marks them, and may hold any value, unknown included, otherwise. Every
other output is never unknown once the reset of its domain has acted. Fields
named ``rows`` hold the number of rows minus one.

2. Ports
========

2.1 Core clock and reset
------------------------

The core domain has the following two inputs.

==============  ===  =====  ===================================================
Port            Dir  Width  Description
==============  ===  =====  ===================================================
``core_clk``    in   1      core clock, 941 ps
``core_rst_n``  in   1      core reset, active low, synchronized inside
==============  ===  =====  ===================================================

2.2 Shared-memory intake
------------------------

The intake ports are listed in the following table. All are timed to
``core_clk``.

===================  ===  =====  ===============================================
Port                 Dir  Width  Description
===================  ===  =====  ===============================================
``smem_desc_valid``  in   1      descriptor offered
``smem_desc_ready``  out  1      descriptor taken when both are high
``smem_desc_base``   in   8      bit 7 region, bits 6:0 first row
``smem_desc_rows``   in   7      rows minus one, 1 to 128 rows
``smem_desc_fmt``    in   1      0 = E4M3, 1 = E2M1
``smem_desc_group``  in   4      issuing thread group
``smem_valid``       in   1      beat offered
``smem_ready``       out  1      beat taken when both are high
``smem_data``        in   256    beat data
``smem_last``        in   1      final beat of a copy
``smem_done_valid``  out  1      completion, a one-cycle pulse with no ready
``smem_done_group``  out  4      group of the completed copy
``smem_done_bytes``  out  15     source bytes of the copy, 0 after a frame error
===================  ===  =====  ===============================================

2.3 Matrix array operands
-------------------------

The operand ports are listed in the following table. Port B has the same
ports as port A with ``arr_b_`` in place of ``arr_a_``.

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
``arr_ready``     out  1      operand and accumulator requests are taken
``arr_a_valid``   in   1      read request
``arr_a_addr``    in   10     ``{row[6:0], word[2:0]}`` inside region A
``arr_a_rvalid``  out  1      read data valid, 5 cycles after the request
``arr_a_data``    out  128    element word
``arr_a_scale``   out  8      scale byte of the element word
================  ===  =====  ==================================================

2.4 Accumulators and drain
--------------------------

The accumulator and drain ports are listed in the following table.

========================  ===  =====  ==========================================
Port                      Dir  Width  Description
========================  ===  =====  ==========================================
``arr_acc_rd_en``         in   1      read request
``arr_acc_rd_addr``       in   7      row
``arr_acc_rd_valid``      out  1      array read data, 5 cycles after request
``arr_acc_rd_data``       out  256    row data of an array read or a drain
``arr_acc_wr_en``         in   1      write request
``arr_acc_wr_addr``       in   7      row
``arr_acc_wr_mask``       in   8      bit ``l`` enables lane ``l``
``arr_acc_wr_data``       in   256    row data, lane ``l`` in bits ``32l+31:32l``
``arr_drain_valid``       in   1      drain request
``arr_drain_ready``       out  1      drain taken when both are high
``arr_drain_row``         in   7      first row
``arr_drain_rows``        in   7      rows minus one, 1 to 128 rows
``arr_drain_data_valid``  out  1      drained row on ``arr_acc_rd_data``
``arr_drain_last``        out  1      final row of the drain
========================  ===  =====  ==========================================

2.5 APB
-------

The APB3 slave has the following ports, all timed to ``apb_pclk``.

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
``apb_pclk``      in   1      APB clock, 5 ns
``apb_presetn``   in   1      APB reset, active low, synchronous to ``apb_pclk``
``apb_psel``      in   1      select
``apb_penable``   in   1      access phase
``apb_pwrite``    in   1      1 = write
``apb_paddr``     in   12     byte address, bits 1:0 ignored
``apb_pwdata``    in   32     write data
``apb_prdata``    out  32     read data
``apb_pready``    out  1      1 in every access outside APB reset
``apb_pslverr``   out  1      refused access or address outside the map
================  ===  =====  ==================================================

2.6 TAP
-------

The embedded 1149.1 TAP has the following ports, all timed to ``tap_tck``.

===============  ===  =====  ===================================================
Port             Dir  Width  Description
===============  ===  =====  ===================================================
``tap_tck``      in   1      test clock, 20 ns
``tap_tms``      in   1      mode select
``tap_tdi``      in   1      data in
``tap_tdo``      out  1      data out, from a rising-edge register
``tap_trst_n``   in   1      TAP reset, active low, asynchronous
===============  ===  =====  ===================================================

2.7 Scan
--------

The scan ports are listed in the following table.

==============  ===  =====  ====================================================
Port            Dir  Width  Description
==============  ===  =====  ====================================================
``scan_in``     in   16     chain inputs
``scan_out``    out  16     chain outputs, from each chain's last flop
``scan_en``     in   1      shift enable, and test enable of the clock gates
``scan_mode``   in   1      bypasses the reset synchronizers
==============  ===  =====  ====================================================

``scan_mode`` and ``scan_en`` are 0 in the functional and BIST modes, 1 and 1
in shift and 1 and 0 in capture.

3. Copy intake
==============

3.1 Descriptors
---------------

A descriptor is taken when ``smem_desc_valid`` and ``smem_desc_ready`` are
both high. The copy covers rows ``(base[6:0] + i) mod 128`` for
``i = 0 .. rows`` of region ``base[7]``, so a copy wraps inside its region.
Copies run in the order their descriptors were taken, one at a time on the
beat port. A descriptor is outstanding from the edge that takes it until the
edge at which its ``smem_done_valid`` rises, and at most four are outstanding.
Let ``U(n)`` be the number outstanding in cycle ``n``. ``smem_desc_ready`` is
high in cycle ``n+1`` exactly when the core is out of reset, BIST was not
requested (``BUSY`` low in the core) in cycle ``n``, and
``U(n) + smem_desc_ready(n)`` is below four. The ready thus assumes that a
descriptor is taken whenever it is high. While three stay outstanding it is
low in every other cycle, and a slot freed by a completion shows in the cycle
after ``smem_done_valid``.

3.2 Beats
---------

A copy of ``R`` rows arrives in groups of one scale beat followed by its
element beats. The group sizes and counts are given in the following table.

===========================  ================  ================
Item                         E4M3              E2M1
===========================  ================  ================
Rows per group               8                 4
Element beats per group      32                16
Beats per copy               4R + ceil(R/8)    4R + ceil(R/4)
Beats of a 4 KB tile (R=32)  132               136
``smem_done_bytes``          132 R             136 R
===========================  ================  ================

The last group is shortened to the rows left. Its scale beat is still one full
beat, and only its leading bytes are used.

Element beat ``j``, counting element beats only from 0, goes to row
``(base[6:0] + j/4) mod 128`` of the copy's region, words ``2k`` and ``2k+1``
with ``k = j mod 4``. ``smem_data[127:0]`` is word ``2k`` and
``smem_data[255:128]`` is word ``2k+1``.

3.3 Scale bytes
---------------

Byte ``i`` of a scale beat is ``smem_data[8i+7:8i]``, for ``i = 0 .. 31``, in
the block order of its group. The block writes one 64-bit scale word per row,
in which byte ``w`` is the scale of element word ``w``. For a row whose index
inside its group is ``r`` (the row minus the group's first row), the scale
word is built as shown in the following table.

======  ===================================  =======================================
Format  Byte ``i`` of the scale beat covers  Scale word of group row ``r``, byte 7 first
======  ===================================  =======================================
E4M3    words ``2(i mod 4)`` and             ``{s3, s3, s2, s2, s1, s1, s0, s0}``
        ``2(i mod 4)+1`` of row ``i/4``      with ``s_m`` = byte ``4r + m``
E2M1    word ``i mod 8`` of row ``i/8``      bytes ``8r+7`` down to ``8r``
======  ===================================  =======================================

3.4 Completion
--------------

A copy's completion is returned once every element word and scale word of the
copy has been written into its macro. ``smem_done_valid`` is high for one
cycle, with ``smem_done_group`` set to the descriptor's group and
``smem_done_bytes`` to ``132 R`` (E4M3) or ``136 R`` (E2M1). Completions come
in the order the descriptors were taken, at most one a cycle. A copy ends at
its final beat, or at an earlier beat that carries ``smem_last`` (section 3.5).
Its completion comes at the earliest in the fourth cycle after that beat is
taken if the beat is written, and in the third if it is a scale beat. The
completion does not wait for beats that arrive after the copy has ended. A
copy in flight at a core reset returns no completion.

3.5 Framing
-----------

``smem_last`` must be high on a copy's final beat and on no other beat. Two
faults are handled as follows. In both cases ``FRAME_ERRORS`` increments once
(saturating at 0xFFFF), and the copy's completion is still returned in order
with ``smem_done_bytes`` = 0. A frame error is counted at the latest at the
``core_clk`` edge at which its copy's ``smem_done_valid`` rises.

- ``smem_last`` early. The copy ends at that beat. The beats up to and
  including it are written as usual, and the rows and words it did not reach
  keep their contents. On a scale beat the group gets no writes. The next
  beat belongs to the next copy.
- ``smem_last`` missing on the expected final beat. That beat is written as
  usual and ends the copy, and the completion is returned once the copy's
  writes are in the macros. Every further beat is taken and dropped, up to and
  including the next beat with ``smem_last``. The dropped beats belong to no
  copy, so neither the completion nor a BIST start waits for them. The beat
  after the last dropped one belongs to the next copy.

Recovery is exact only when the source ends each transfer with its own
``smem_last``. A transfer with no ``smem_last`` at all merges with the next
one, whose beats are then dropped, and that next copy takes the beats that
follow.

3.6 Beat flow
-------------

Beats are matched to descriptors by ``smem_last``, so the ``k``-th beat with
``smem_last`` closes the ``k``-th descriptor's transfer. ``smem_ready`` is low
in core reset, and it is low in cycle ``n+1`` whenever every descriptor taken
before cycle ``n`` has had its transfer closed by a beat taken in cycle ``n``
or earlier. It therefore rises two cycles after a descriptor is taken at the
earliest, and it stays available to the dropped beats after a missing
``smem_last``. It can also be low when the banks cannot take the beat, and for
one cycle at each boundary between copies. It does not depend on a BIST
request, so copies already taken receive their beats during quiesce. The
throughput that follows is given as the tile bound in the specification,
section 8.4.

4. Operand reads
================

A read issued on port A in cycle ``t`` (``arr_a_valid`` and ``arr_ready``
high) returns ``arr_a_rvalid`` = 1 in cycle ``t+5``. ``arr_a_data`` is word
``word`` of row ``row`` of region A, and ``arr_a_scale`` is byte ``word`` of
that row's scale word. Port B is the same for region B. Each port takes one
request a cycle, the two ports are independent, and neither is ever stalled.
The bank and byte map is given in the specification, section 3.

A request made while ``arr_ready`` is low is ignored and returns no
``rvalid``. ``arr_ready`` is low in core reset and while BIST is requested or
owns the macros, and high otherwise. Element and scale contents are undefined
after power-up and after BIST, and a core reset keeps them.

5. Accumulators and drain
=========================

5.1 Reads and writes
--------------------

A write issued in cycle ``t`` (``arr_acc_wr_en`` and ``arr_ready`` high)
writes the lanes whose ``arr_acc_wr_mask`` bit is set, and leaves the others
unchanged. A read issued in cycle ``t`` (``arr_acc_rd_en`` and ``arr_ready``
high) returns ``arr_acc_rd_valid`` = 1 in cycle ``t+5``, with the row as left
by every write issued before cycle ``t``. A write issued in cycle ``t`` itself
is not seen by that read. Requests made while ``arr_ready`` is low are ignored.
Accumulator contents are undefined after power-up and after BIST, and a core
reset keeps them.

5.2 Drain
---------

A drain is taken in cycle ``a`` when ``arr_drain_valid`` and
``arr_drain_ready`` are both high. It reads rows ``(row + i) mod 128`` for
``i = 0 .. rows`` in that order. Starting with cycle ``a`` itself, it issues
its next row in every cycle ``s`` in which no array read is issued, until
every row is issued, so array reads win and the drain takes only the cycles
they leave free. A row
issued in cycle ``s`` is on ``arr_acc_rd_data`` in cycle ``s+5`` with
``arr_drain_data_valid`` = 1, and ``arr_drain_last`` = 1 marks the final row.
``arr_acc_rd_valid`` and ``arr_drain_data_valid`` are never high in one cycle.

A row issued in cycle ``s`` returns the row as left by every write issued
before cycle ``s``, exactly as an array read issued in cycle ``s`` would. A
write to a row of the drain issued in cycle ``a`` or later is therefore seen
whole or not at all, depending on that row's issue cycle.

``arr_drain_ready`` is low in core reset, while BIST is requested, in the
first cycle in which ``arr_ready`` is high again after either, and from the
cycle after a drain is taken through the cycle in which its final row is
issued. It is high otherwise, so a new drain can be taken while the rows of
the previous one are still in the pipeline.

6. Registers
============

Every address, code, length, field and reset value in this section is taken
from the RTL (modules ``tosb_apb_regs``, ``tosb_tap``, ``tosb_test`` and
``tosb_bist_ctrl``). The cycle counts of section 6.3 are derived from the same
RTL and were measured on the final netlist of run 6.

6.1 APB registers
-----------------

The APB slave follows APB3 with no wait states. ``apb_pready`` is 1 in every
access outside APB reset. ``apb_prdata`` and ``apb_pslverr`` are valid in the
access phase. Bits 1:0 of ``apb_paddr`` are ignored. The registers are listed
in the following table. Every other word address gives ``apb_pslverr`` = 1,
reads 0 and ignores a write. ``FRAME_ERRORS`` is read-only and write-clear
(RO/WC): any write to it clears the count and the overflow flag without an
error, whatever ``apb_pwdata`` holds (section 6.4).

=======  ================  ======  ==========  ===============================
Offset   Name              Access  Reset       Contents
=======  ================  ======  ==========  ===============================
0x000    ``ID``            RO      0x0B5B0003  block identification, constant
0x004    ``BIST_CTRL``     WO      0x00000000  BIST start
0x008    ``BIST_STATUS``   RO      0x00000000  state and result of the last run
0x00C    ``BIST_FAIL``     RO      0x00000000  fail bit of each macro
0x010    ``BIST_CYCLES``   RO      0x00000000  length of the last run
0x014    ``FRAME_ERRORS``  RO/WC   0x00000000  ``smem_last`` mismatches
=======  ================  ======  ==========  ===============================

The reset value of a status register is the value that a core reset gives it,
read once the snapshot described below has crossed. The fields are listed in
the following table. Unused bits read 0.

================  =====  ================  ======  =====  ==============================
Register          Bits   Field             Access  Reset  Meaning
================  =====  ================  ======  =====  ==============================
``ID``            31:16  ``BLOCK``         RO      ---    block number, 0x0B5B
                  15:0   ``REVISION``      RO             revision, 0x0003
``BIST_CTRL``     0      ``START``         WO      0      1 starts BIST, 0 does nothing
``BIST_STATUS``   0      ``BUSY``          RO      0      BIST requested or running
                  1      ``DONE``          RO      0      last run finished
                  2      ``PASS``          RO      0      last run finished and no
                                                          macro failed
``BIST_FAIL``     13:0   ``FAIL``          RO      0      fail bit of each macro
``BIST_CYCLES``   15:0   ``CYCLES``        RO      0      core cycles with ``BUSY`` at
                                                          1, saturating at 0xFFFF
``FRAME_ERRORS``  15:0   ``FRAME_ERRORS``  RO/WC   0      saturating at 0xFFFF,
                                                          cleared by a write
                  16     ``OVERFLOW``      RO/WC   0      an error found the count
                                                          at 0xFFFF, cleared by a
                                                          write
================  =====  ================  ======  =====  ==============================

A transfer that a register's access type does not allow is refused with an
error. The response to each access is given in the following table. A
refused write changes nothing and a refused read returns 0.

===================  ============================  ============================
Register             Read                          Write
===================  ============================  ============================
``ID``               data, ``apb_pslverr`` = 0     ignored, ``apb_pslverr`` = 1
``BIST_CTRL``        0, ``apb_pslverr`` = 1        performed, ``apb_pslverr`` = 0
``BIST_STATUS``      data, ``apb_pslverr`` = 0     ignored, ``apb_pslverr`` = 1
``BIST_FAIL``        data, ``apb_pslverr`` = 0     ignored, ``apb_pslverr`` = 1
``BIST_CYCLES``      data, ``apb_pslverr`` = 0     ignored, ``apb_pslverr`` = 1
``FRAME_ERRORS``     data, ``apb_pslverr`` = 0     clear, ``apb_pslverr`` = 0
unmapped             0, ``apb_pslverr`` = 1        ignored, ``apb_pslverr`` = 1
===================  ============================  ============================

``apb_pslverr`` is registered in the setup phase from ``apb_paddr`` and
``apb_pwrite`` like the read data, so it needs no wait state, and it is 0 in
every access whose setup phase samples ``apb_presetn`` low (section 8.2).

Each bit ``N`` of ``ID.REVISION`` comes from a tie cell of its own,
``u_test.u_apb.revision_id_bitN``, which stands beside a spare tie of the
other value, so that a metal-only change can step the revision (block
specification, section 8.9).

The fail bits are ordered as follows: bits 0 to 7 are element banks 0 to 7,
bits 8 and 9 scale tiles 0 and 1, and bits 10 to 13 accumulator files 0 to 3.

``BUSY`` is the core's BIST request. It rises at the edge after the core takes
a start request and falls at the edge at which ``DONE`` rises, so ``BUSY`` and
``DONE`` are never 1 together. ``DONE`` stays 1 until the next start, and it
falls at the edge at which ``BUSY`` rises. ``PASS`` is 1 with ``DONE`` when
no macro failed. ``BIST_FAIL`` and ``BIST_CYCLES`` hold the last run's result
while ``DONE`` is 1. While ``BUSY`` is 1, ``BIST_CYCLES`` counts the cycles of
the run so far, from 0 at the edge at which ``BUSY`` rises, and ``BIST_FAIL``
shows the fails found so far. The previous run's fail bits are cleared one
edge after ``BUSY`` rises, so a snapshot from that first core cycle can still
show them. A core reset clears all of these and ``FRAME_ERRORS`` with its
``OVERFLOW`` flag.

``OVERFLOW`` is set at a ``core_clk`` edge at which a frame error is counted
while the count holds 0xFFFF and no clear or core reset acts. The count
stays at 0xFFFF, so the flag tells software that errors were lost to
saturation. An error that takes the count from 0xFFFE to 0xFFFF does not
set it. The flag is cleared only with the count, by a
core reset or a ``FRAME_ERRORS`` write, at the same edge (section 6.4). It
crosses in the same snapshot as the count, so every read shows both from one
core cycle. The TAP has no view of it.

Status registers show the last snapshot taken from the core. The whole
snapshot comes from one core cycle. A change in the core is seen by an APB
read whose setup phase starts at least 10 ``apb_pclk`` cycles later, or by a
TAP Capture-DR at least 10 ``tap_tck`` cycles later. An APB or TAP reset
does not clear the snapshot. After power-up it is defined once the core has
left reset and 10 cycles of the reading clock have passed.

A status read soon after a start can therefore still show the previous run's
``DONE``. After writing ``START``, software polls ``BIST_STATUS`` until
``BUSY`` reads 1 and then until it reads 0, and only then reads ``DONE``,
``PASS``, ``BIST_FAIL`` and ``BIST_CYCLES``. ``BUSY`` rises in the core
within five ``core_clk`` cycles of the write's final edge, less than one
``apb_pclk`` cycle, so it reads 1 in a read whose setup phase starts 11 or more
``apb_pclk`` cycles after that edge, until the run ends.

6.2 TAP
-------

The TAP follows the 1149.1 controller and register protocol and has no
boundary scan. Its instruction register is described in the following table.

===============================================  ============================
Item                                             Value
===============================================  ============================
IR length                                        4 bits
Capture-IR value                                 0101
IR after ``tap_trst_n`` and in Test-Logic-Reset  0001 (``IDCODE``)
Shift order of the IR and every data register    least significant bit first
===============================================  ============================

The instructions are listed in the following table. Every code that is not
listed selects ``BYPASS``.

======  ================  ===============  ======
Code    Instruction       Data register    Length
======  ================  ===============  ======
0x1     ``IDCODE``        ``IDCODE``       32
0x8     ``BIST_CTRL``     ``BIST_CTRL``    1
0x9     ``BIST_STATUS``   ``BIST_STATUS``  32
0xF     ``BYPASS``        ``BYPASS``       1
======  ================  ===============  ======

The fields of the data registers are listed in the following table. No data
register has a parallel output except ``BIST_CTRL``.

=================  =====  ================  ==================  ==============
Register           Bits   Field             Capture-DR          Update-DR
=================  =====  ================  ==================  ==============
``IDCODE``         0      fixed 1           1                   none
                   11:1   manufacturer      0x000
                   27:12  part number       0x0B5B
                   31:28  version           0x3
``BIST_CTRL``      0      ``START``         0                   1 starts BIST
``BIST_STATUS``    0      ``BUSY``          snapshot            none
                   1      ``DONE``          snapshot
                   2      ``PASS``          snapshot
                   16:3   ``FAIL[13:0]``    snapshot, bits as
                                            ``BIST_FAIL``
                   31:17  unused            0
``BYPASS``         0      ---               0                   none
=================  =====  ================  ==================  ==============

``IDCODE`` therefore reads 0x30B5B001. Each version bit ``N`` (31 to 28)
comes from its own tie cell, ``u_test.u_tap.revision_idcode_bitN``, beside
a spare tie of the other value. ``tap_tdo`` comes from a rising-edge
register. After each rising edge of ``tap_tck`` it shows the value that a
standard TAP would drive after the following falling edge, with 0 in place of
high impedance outside Shift-IR and Shift-DR. The chip-level TAP retimes it to
the falling edge. The IR is loaded on the rising edge that leaves Update-IR,
and ``BIST_CTRL`` starts BIST on the rising edge that leaves Update-DR, which
no pin can tell from the standard's falling edge. While ``scan_mode`` is 1 the
controller and IR are held in reset as by ``tap_trst_n``.

6.3 BIST sequences
------------------

A BIST run from an idle block holds ``BUSY`` for 5,129 core cycles (section
7), which is 4,826 ns at 941 ps, 965.3 ``apb_pclk`` cycles at 200 MHz and
241.3 ``tap_tck`` cycles at 50 MHz. A start reaches ``BUSY`` within 5 core
cycles, and the status crosses within 10 cycles of the reading clock (section
6.1). The result is therefore final in an APB read whose setup phase starts at
least 977 ``apb_pclk`` cycles after the start's final edge, and in a TAP
Capture-DR at least 252 ``tap_tck`` cycles after it.

The APB sequence is given in the following table, with back-to-back transfers
of two cycles each.

====  =================================================  ===========================
Step  Transfers                                          ``apb_pclk`` cycles
====  =================================================  ===========================
1     write 1 to ``BIST_CTRL``, start at its final edge  2
2     read ``BIST_STATUS`` until ``BUSY`` reads 1        2 each, from 11 after step 1
3     read ``BIST_STATUS`` until ``BUSY`` reads 0        2 each, the last one
                                                         ending by 979 after step 1
4     read ``BIST_FAIL`` and ``BIST_CYCLES``             4
====  =================================================  ===========================

Polling can see ``BUSY`` at 0 earlier, because the start and the status
usually cross faster than their bounds. A sequence of fixed length, which
waits for the bound, takes 2 + 979 + 4 = 985 ``apb_pclk`` cycles (4.93 us).
The TAP sequence starts and ends in Run-Test/Idle, as given
in the following table. An IR scan takes 10 ``tap_tck`` cycles and a DR scan
of ``n`` bits takes ``n + 5``, with its Capture-DR on the third.

====  ==================================================  ===========================
Step  Scans                                               ``tap_tck`` cycles
====  ==================================================  ===========================
1     IR scan of 0x8 (``BIST_CTRL``)                      10
2     DR scan of 1 bit with TDI 1, start at the edge      6
      leaving Update-DR
3     IR scan of 0x9 (``BIST_STATUS``)                    10
4     DR scans of 32 bits until ``BUSY`` is 0 and         37 each
      ``DONE`` is 1
====  ==================================================  ===========================

With back-to-back DR scans the first Capture-DR at least 252 cycles after the
start is that of the eighth scan (at cycle 272), so the TAP sequence takes
16 + 10 + 8 x 37 = 322 ``tap_tck`` cycles (6.44 us). A test that waits in
Run-Test/Idle for 239 cycles after step 3 and scans ``BIST_STATUS`` once needs
16 + 10 + 239 + 37 = 302 cycles.

The project's gate-level check ran both sequences on the final netlist of run
6, polling with one idle ``apb_pclk`` cycle after every APB transfer and with
back-to-back DR scans. Its results are given in the following table, with the
cycles counted from the start's final edge to the end of the read that showed
``BUSY`` at 0.

=====  =====  ===============  ===========  ==================  ======================
Start  Polls  ``BIST_CYCLES``  Core cycles  Reading clock       Result
=====  =====  ===============  ===========  ==================  ======================
APB    324    5,129            5,159        972 ``apb_pclk``    DONE and PASS, no fail
TAP    8      5,129            6,497        306 ``tap_tck``     DONE and PASS, no fail
=====  =====  ===============  ===========  ==================  ======================

6.4 Clearing FRAME_ERRORS
-------------------------

A write to ``FRAME_ERRORS`` clears the count and its ``OVERFLOW`` flag. The
write's final ``apb_pclk`` edge (call it ``w``) toggles a request flop, and the
core takes the toggle through three flops of ``core_clk``. Counted at the flops, the clear
acts at the fourth ``core_clk`` edge after the toggle changes, or at the fifth
when the first synchronizer flop misses it by its sampling window. At the
ports it acts at the third, fourth or fifth ``core_clk`` edge after ``w``,
because ``core_clk`` reaches its flops about 300 ps later than ``apb_pclk``
reaches its own (mean 484 and 173 ps at SS in run 14), so a core edge up to about
200 ps before ``w`` can already take the toggle. That difference must stay
below one core period. Five ``core_clk`` cycles (4.7 ns at 941 ps) are less
than one ``apb_pclk`` cycle, so by the snapshot rule of section 6.1 the
cleared count is seen by every read whose setup phase starts 11 or more
``apb_pclk`` cycles after ``w``, as ``BUSY`` is after a start. A read whose setup
phase starts earlier shows the count from before or after the clear. The TAP
has no clear and no view of the count.

The clear's outcome at its limits is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A frame error counted at the ``core_clk`` edge at which the clear acts
     - The count becomes 1, so ``FRAME_ERRORS`` reads 1. Errors after that
       edge count from 1 as usual. Errors counted before that edge are
       cleared, including any counted after the snapshot that software last
       read, so a read followed by a clear cannot account for every error.
   * - No frame error at that edge
     - The count becomes 0. Errors at later edges count from 0.
   * - ``OVERFLOW`` at the edge at which the clear acts
     - It becomes 0 whatever it held. A frame error counted at that edge
       finds the count being cleared, not at 0xFFFF, so it never sets the
       flag. The flag is set again only by an error counted while the new
       count holds 0xFFFF, which is the 65,535th error after the clear when
       an error was counted at the clear's edge, and the 65,536th when none
       was.
   * - A saturated count (0xFFFF)
     - Cleared like any other value, with its ``OVERFLOW`` flag.
   * - A frame error at an edge at which the count is 0xFFFF and no clear acts
     - The count stays 0xFFFF and ``OVERFLOW`` is set at that edge. Further
       errors leave both as they are.
   * - Back-to-back writes
     - Each acts once. A transfer takes two ``apb_pclk`` cycles, so the
       toggle changes at most once in ten ``core_clk`` cycles, and the core
       takes each change before the next.
   * - ``apb_presetn`` falls after the write
     - A clear can be lost when ``apb_presetn`` is first sampled low at edge
       ``w+1``, because the reset reaches the core's mask one flop ahead of
       the toggle. A clear followed by at least one whole ``apb_pclk`` cycle
       with ``apb_presetn`` high acts once. The reset itself does not clear
       the count or the snapshot.
   * - A write during APB reset, or whose final edge samples ``apb_presetn``
       low
     - Not performed (section 8.2).
   * - A transfer whose setup phase is sampled at ``E0``, the first
       ``apb_pclk`` edge that samples ``apb_presetn`` high
     - Performed, and the clear acts as above. The core's mask lifts seven
       ``core_clk`` cycles after its two-flop synchronizer first shows the
       release, and the toggle changes at ``E0+1`` and passes three flops,
       so the request is seen at least one core edge after the mask lifts
       while ``apb_presetn`` reaches the block within half an ``apb_pclk``
       cycle of its edge (section 8.2).
   * - ``w`` while ``core_rst_n`` is low, or in the five ``core_clk``
       cycles up to edge ``e+1``, where ``e`` is the first edge that samples
       ``core_rst_n`` high (section 8.1)
     - No visible effect. The core reset clears the count and its flag, and
       the clear is either absorbed by the reset or acts by edge ``e+6``.
       An error counted at the clear's own edge is kept (the count becomes
       1), so the clear loses nothing that the reset left.
   * - ``apb_pclk`` stopped after the write's final edge
     - The clear acts as above. A stopped clock issues no clear.

6.5 Earlier revisions
---------------------

Revision 2 (releases 1.3 and 2.0) differs from revision 3 only in the
following points. A write to a read-only register and a read of
``BIST_CTRL`` complete without an error. ``FRAME_ERRORS`` has no
``OVERFLOW`` flag, so bit 16 reads 0. ``ID`` reads 0x0B5B0002 and
``IDCODE`` 0x20B5B001.

Revision 1 (release 1.2) differs from revision 2 only in the following
points. ``FRAME_ERRORS`` is read-only: a write to it completes without an
error and changes nothing, and only a core reset clears the count. ``ID``
reads 0x0B5B0001, and the ``IDCODE`` version field is 1, so ``IDCODE`` reads
0x10B5B001.

7. Memory BIST
==============

A start request is an APB write of 1 to ``BIST_CTRL.START`` or a TAP
Update-DR of ``BIST_CTRL`` with bit 0 = 1. The core takes it if BIST is not
busy, the core is out of reset and the source side's reset is released. A
start that meets the end of a core reset has the outcome given in section 9.
A run follows the sequence in the following table.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     The start request is taken. ``BUSY`` rises at the next edge and the
      cycle count starts.
2     ``smem_desc_ready``, ``arr_ready`` and ``arr_drain_ready`` fall one
      cycle after ``BUSY`` rises. Requests in the cycle in which ``BUSY``
      rises are still taken.
3     Copies already taken receive their beats and complete, a drain already
      taken delivers all of its rows, and every operand and accumulator
      request already issued returns or is written. BIST takes the macros at
      the earliest four cycles after ``BUSY`` rises.
4     BIST owns all 14 macros and runs March C- (w0; up r0, w1; up r1, w0;
      down r0, w1; down r1, w0; r0) with a solid and a checkerboard
      background on all of them in parallel. Each macro has its own comparator
      and fail bit.
5     BIST releases the macros. ``DONE`` and ``PASS`` are set and ``BUSY``
      falls at one edge. ``arr_ready`` and ``smem_desc_ready`` rise one cycle
      later and ``arr_drain_ready`` two cycles later. Memory contents are
      undefined.
====  ==========================================================================

From an idle block ``BIST_CYCLES`` reads 5,129 (specification, section 8.5),
against the limit of 40,000. Step 3 waits for the beats of the copies already
taken up to the end of each copy, so a source that holds back those beats
lengthens the run. The beats dropped after a missing ``smem_last`` (section
3.5) are not waited for, and they can still be taken while BIST owns the
macros.

8. Resets
=========

8.1 Core reset
--------------

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles with the clock
running. If it is first sampled low at edge ``e``, every ready and valid
output is low from edge ``e+2``. If it is first sampled high again at edge
``e``, ``arr_ready`` and ``smem_desc_ready`` rise at edge ``e+2``, so a
request in cycle ``e+2`` is taken, and ``arr_drain_ready`` rises at edge
``e+3``. In reset a copy in flight and
the queue are dropped without completions, words waiting in hold buffers are
dropped, operand and accumulator reads in flight return no valid, a drain
stops without ``arr_drain_last``, and BIST aborts. An accumulator write issued
before the reset acts is written whole or not at all. Memory contents are
otherwise kept, and the APB and TAP keep running. The status snapshots keep
crossing during the reset, so an APB read whose setup phase starts 10 or
more ``apb_pclk`` cycles after the reset is first sampled shows the reset
values (``FRAME_ERRORS`` 0 with ``OVERFLOW`` 0), until the reset ends and
the core changes them.

8.2 APB reset
-------------

``apb_presetn`` must be low for at least 4 ``apb_pclk`` cycles with the clock
running. While it is low, ``apb_pready`` and ``apb_pslverr`` are low and no
transfer completes, and the core ignores start requests from the APB.
``apb_pready`` is high from the first edge at which ``apb_presetn`` is
sampled high, so a transfer whose setup phase follows that edge completes,
and a start written in it starts BIST. A write whose final edge samples
``apb_presetn`` low is not performed. A start whose final edge ``w`` is
followed by ``apb_presetn`` first sampled low at edge ``w+1`` can be
ignored too, because the reset reaches the core's mask one flop ahead of the
start. A start followed by at least one whole ``apb_pclk`` cycle with
``apb_presetn`` high acts. A running BIST continues. A ``FRAME_ERRORS`` clear
follows the same rules as a start (section 6.4), and an APB reset does not
clear the count or its ``OVERFLOW`` flag.

``apb_pready`` and ``apb_pslverr`` are registered, so two transfers that
meet a reset edge complete in a way that the APB protocol alone does not
give. The APB master must therefore be idle, or held in the same reset,
while ``apb_presetn`` is low and at the edges where it falls and rises. The
outcomes otherwise are as follows. A transfer whose access phase sees
``apb_presetn`` fall still completes with the response registered in its
setup phase, but a write in it is not performed. A transfer started while
``apb_presetn`` is low waits for the release, completes at ``E0+1`` (``E0``
being the first edge that samples ``apb_presetn`` high) with
``apb_pslverr`` = 0 and undefined read data, and a write in it to
``BIST_CTRL`` or ``FRAME_ERRORS`` is performed. A transfer whose setup phase
is sampled at ``E0`` or later gets the response of section 6.1.

8.3 TAP reset
-------------

``tap_trst_n`` puts the controller in Test-Logic-Reset and the IR at IDCODE at
once. ``tap_tdo`` has no reset and is 0 from the first rising edge of
``tap_tck`` in or after the reset. The controller acts on the first rising edge
of ``tap_tck`` after the release, so IDCODE can be loaded from that edge. A
running BIST and the core continue.

The core ignores start requests from the TAP while ``tap_trst_n`` is low and
for about ten ``core_clk`` cycles after its release. A rising ``tap_tck`` edge
that samples ``tap_trst_n`` low clears the TAP's start toggle, and the core
must not take that change as a start. The core takes ``tap_trst_n`` through
two flops and the toggle through three, so its mask is in time whenever one
core edge samples the pulse low, even if the first edge after the fall is
metastable and costs a cycle. A pulse that no core edge samples cleanly can
start BIST. The toggle can be cleared by a ``tap_tck`` edge just after the
fall, and the core edge after a metastable one must still sample low, so the
pulse must last one ``core_clk`` period plus the sampling window of the
synchronizer's first flop. That window is under 60 ps at SS (setup of the
scan flop's D pin, whose hold is negative), which gives about 1.0 ns.
``tap_trst_n`` must be low for at least two ``core_clk`` periods (1,882 ps)
in every pulse, which keeps a margin of a whole period. The testbench drives
pulses of exactly that length in its ``resets`` run and fails on any shorter
pulse.

9. Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is given in
the following table. Where the order is free, every listed outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Port A and port B on one bank or scale tile
     - Cannot happen. Port A reads only banks 0 to 3 and tile 0, and port B
       only banks 4 to 7 and tile 1, whatever the addresses. There is no
       clash and no clash count.
   * - Array read and copy write on one bank in one cycle
     - The read wins and returns the bank's current contents. The copy word
       waits in the hold buffer and is written in a later free cycle.
   * - Read of a row with a pending copy write, issued before the copy's
       completion
     - Order free for the element word and for its scale byte, each on its
       own. Each returns its old or its new value as a whole, so a new word
       can come with an old scale byte and the reverse. Once a read has
       returned the new value, every later read returns it too.
   * - Read issued in or after the cycle of the copy's ``smem_done_valid``
     - Returns the new element word and the new scale byte, unless a later
       copy has written them.
   * - Two copies writing one word or scale word
     - Written in copy order. A read never returns the first copy's value
       after it has returned the second's.
   * - Scale write to the row that a port holds or is fetching
     - The port's held scale word is loaded with the written word on the
       edge at which the tile is written, and this wins over a fetch of that
       row landing on the same edge. The held word is never older than the
       tile's. The two rows above then apply.
   * - Accumulator read and write of one row issued in one cycle
     - The read returns the old row, without that write.
   * - Accumulator write in cycle ``t-1``, read of the row in cycle ``t``
     - The read returns the row with that write's enabled lanes.
   * - Drain and array accumulator reads
     - Array reads win. The drain takes one row in each cycle with no array
       read, and waits while the array reads in every cycle.
   * - Drain and array writes to its rows from the cycle it was taken
     - Each drained row includes exactly the writes issued before the cycle
       in which the row is issued (section 5.2), with all of a write's
       enabled lanes or none.
   * - Requests while ``arr_ready`` is low
     - Ignored. No read returns and no write is made.
   * - ``smem_last`` early or missing
     - As in section 3.5. The frame error count increments once, and the
       completion returns in order with zero bytes. After a missing
       ``smem_last`` the copy ends at its final beat, and neither its
       completion nor a BIST start waits for the dropped beats that follow.
   * - ``FRAME_ERRORS`` clear and a frame error, a core reset or an APB
       reset
     - As in section 6.4, for the count and its ``OVERFLOW`` flag alike.
   * - BIST start during traffic
     - New descriptors, array requests and drains are refused from the next
       cycle. Everything already taken finishes before BIST owns the macros.
   * - BIST start during a drain
     - ``arr_drain_ready`` falls in the next cycle, unless it is already low.
       The drain delivers all of its rows before BIST owns the macros.
   * - BIST start from APB and TAP at once
     - One run. A start taken while BIST is busy is ignored and changes no
       status.
   * - BIST start while the source side is in reset
     - Ignored, also after that reset ends.
   * - BIST start whose final edge falls while ``core_rst_n`` is low
     - Ignored, also after the reset ends, except in the five ``core_clk``
       cycles up to edge ``e+1``, where ``e`` is the first edge that samples
       ``core_rst_n`` high (section 8.1). There the start is either ignored
       or starts BIST by edge ``e+6``, as the clear of section 6.4 acts.
   * - Core reset during BIST
     - BIST aborts, its status clears, and memory contents are undefined.
       ``arr_ready`` rises after the reset.
   * - APB or TAP reset during BIST
     - BIST continues. Status reads after the reset follow section 6.1.
   * - ``tap_tck`` or ``apb_pclk`` stopped
     - The core runs on. No BIST starts, and the stopped side's status
       snapshot waits for its clock.
   * - APB and TAP reading status at once
     - Each reads its own snapshot. Neither affects the other.

10. Scan-chain description
==========================

The scan-chain description is handed off with the block as two files written
by ``make views`` from the final database into ``build/tosb/views/``: a JSON
file (``scan_chains.json``) for tools and a plain-text table
(``scan_chains.rpt``) for reading. Both are traced from the routed netlist,
from each ``scan_in`` pin through every hold buffer and inverter to its
``scan_out`` pin, so they hold the lockup latches and the order as routed.

The JSON file has a ``setup`` object and a ``chains`` list. The shift setup
holds ``scan_mode`` and ``scan_en`` at 1 and drives ``core_clk``,
``apb_pclk`` and ``tap_tck`` from one source at 10 ns, rising at 0 ns and
falling at 5 ns. The resets ``core_rst_n``, ``apb_presetn`` and
``tap_trst_n`` and the input ``tap_tms`` are held at 1, and every other input
except ``scan_in`` at 0. ``scan_in`` changes after the falling edge and
``scan_out`` is sampled before the rising edge. Capture holds ``scan_mode`` at
1 and ``scan_en`` at 0. Each chain has the fields given in the following
table.

=============  ==============================================================
Field          Meaning
=============  ==============================================================
``index``      chain number, 0 to 15
``scan_in``    input pin, ``scan_in[index]``
``scan_out``   output pin, ``scan_out[index]``
``length``     scan flops on the chain, which is also its shift count
``lockups``    lockup latches on the chain
``inverting``  1 if ``scan_out`` gives the complement of the bit applied at
               ``scan_in``
``clocks``     clock ports of its elements
``elements``   every flop and lockup latch in shift order from ``scan_in``
=============  ==============================================================

Each element has the fields given in the following table.

=====================  ======================================================
Field                  Meaning
=====================  ======================================================
``position``           place in the chain, 0 next to ``scan_in``
``name``               instance name in the final netlist
``cell``               library cell (``SDFHx1`` flop or ``DLLx1`` latch)
``kind``               ``flop`` or ``lockup``
``clock``              clock port that clocks the element
``edge``               edge of that port at which a flop takes the shifted bit
                       (``rising``), or at which a lockup latch opens
                       (``falling``, transparent while the clock is low)
``input``, ``output``  pins that take and pass on the bit (``SI`` and ``QN``,
                       or ``D`` and ``Q``)
``input_inversion``    1 if the input receives the complement of the bit
                       applied at ``scan_in``
``output_inversion``   1 if ``scan_out`` gives the complement of the output
``x_um``, ``y_um``     centre of the element in block coordinates
=====================  ======================================================

The table file gives the setup, one line per chain, and then every element of
each chain with the same fields. Run 20 has 16 chains of 716 or 717 flops,
11,462 flops in all, and 4 lockup latches on chains 1 and 4, where the
``apb_pclk`` and ``tap_tck`` stretches are entered and left. The lengths
follow the placement of each build (block specification, section 8.6).
