=========================
Hauyne-DPC port interface
=========================

Hauyne-DPC takes the difference image of one sensor tap as a stream of 2,048-pixel lines, finds the 8-connected regions of
pixels above a threshold, and sends a 16 x 16 pixel patch around the centroid of each region of at most 8 lines to the DMA
engine. The top module is ``dpc``. Its one parameter, ``LABELS`` (default 96, range 96 to 192), sets how many regions can
be open at once.

This document specifies what you see at the ports and registers. A testbench that drives only the ports can be written from
it. Where it says that an order or a choice is free, the testbench must accept every outcome it lists.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 8.5 ns (117.6 MHz)
   * - ``clk_axil``
     - in
     - 1
     -
     - AXI4-Lite clock, 17.0 ns, rising edges aligned with every other rising edge of ``clk_core``
   * - ``clk_test``
     - in
     - 1
     -
     - TAP clock (TCK) and scan shift clock, 40 ns, asynchronous to the other two
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_axil_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``rst_test_n``
     - in
     - 1
     - async
     - TAP reset (TRST), active low
   * - ``pix_tdata``
     - in
     - 64
     - clk_core
     - Eight 8-bit pixels of one input beat
   * - ``pix_tvalid``
     - in
     - 1
     - clk_core
     - Input beat valid
   * - ``pix_tready``
     - out
     - 1
     - clk_core
     - Input beat accepted when high together with ``pix_tvalid``
   * - ``pix_tuser``
     - in
     - 1
     - clk_core
     - Marks beat 0 of a line
   * - ``patch_tdata``
     - out
     - 64
     - clk_core
     - Header or eight pixels of a patch
   * - ``patch_tvalid``
     - out
     - 1
     - clk_core
     - Output beat valid
   * - ``patch_tready``
     - in
     - 1
     - clk_core
     - Output beat taken when high together with ``patch_tvalid``
   * - ``patch_tlast``
     - out
     - 1
     - clk_core
     - Last beat of a patch
   * - ``patch_tuser``
     - out
     - 1
     - clk_core
     - Header beat
   * - ``axil_awaddr``
     - in
     - 12
     - clk_axil
     - Write byte address
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - clk_axil
     - Write address handshake
   * - ``axil_wdata``
     - in
     - 32
     - clk_axil
     - Write data
   * - ``axil_wstrb``
     - in
     - 4
     - clk_axil
     - Write byte enables
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - clk_axil
     - Write data handshake
   * - ``axil_bresp``
     - out
     - 2
     - clk_axil
     - Write response, always OKAY (0)
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - clk_axil
     - Write response handshake
   * - ``axil_araddr``
     - in
     - 12
     - clk_axil
     - Read byte address
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - clk_axil
     - Read address handshake
   * - ``axil_rdata``
     - out
     - 32
     - clk_axil
     - Read data
   * - ``axil_rresp``
     - out
     - 2
     - clk_axil
     - Read response, always OKAY (0)
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - clk_axil
     - Read data handshake
   * - ``tap_tms``
     - in
     - 1
     - clk_test
     - TAP mode select, sampled on the rising edge
   * - ``tap_tdi``
     - in
     - 1
     - clk_test
     - TAP data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - clk_test
     - TAP data out, changes on the falling edge
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``clk_test`` for every functional register and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - clk_test
     - Scan shift enable and test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - clk_test
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk_test
     - Scan chain outputs

In functional use you hold ``test_mode`` and ``scan_en`` at 0.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers. Input and output delays are given as the part of
the period used outside the block.

.. list-table::
   :header-rows: 1
   :widths: 32 14 12 12 16 14

   * - Ports
     - Clock edge
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``pix_*``
     - ``clk_core`` rise
     - 3.4 ns
     - 3.4 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``patch_*``
     - ``clk_core`` rise
     - 4.25 ns
     - 4.25 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``axil_*``
     - ``clk_axil`` rise
     - 7.6 ns
     - 7.6 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``tap_tms``, ``tap_tdi``, ``scan_en``, ``scan_in``, release of ``rst_test_n``
     - ``clk_test`` rise
     - 10 ns
     -
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``tap_tdo``
     - ``clk_test`` fall
     -
     - 10 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``scan_out``
     - ``clk_test`` rise
     -
     - 10 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``clk_*``
     -
     -
     -
     - ``sg13g2_buf_8``
     -

``test_mode`` is constant within each mode. ``rst_core_n`` and ``rst_axil_n`` are asynchronous in functional use and are
synchronized inside. In ``test_mode`` they drive the registers directly, and you hold them high while you shift.

Pixel input
===========

A beat is accepted in a ``clk_core`` cycle in which ``pix_tvalid`` and ``pix_tready`` are both high. A line is 2,048 pixels
in 256 beats. Pixel x = 8k + i of a line is ``pix_tdata[8i+7:8i]`` of beat k (k = 0 to 255), and ``pix_tuser`` is high on
beat 0 only. The source sends at most one beat every other cycle. The block need not accept beats faster than that, so
``pix_tready`` may fall for one cycle after each accepted beat. A beat presented after a cycle without a transfer is
accepted at once, except in the cases below.

``pix_tready`` is low while ``rst_core_n`` is asserted, for a few cycles after its release, and while BIST holds the
datapath. Beats before the first beat with ``pix_tuser`` high after a reset or a BIST are accepted and discarded, and so are
beats after the 256th of a line. A beat with ``pix_tuser`` high always starts a new line. A line that ends early, because
the next ``pix_tuser`` beat comes before its 256th beat, is outside normal operation: its missing pixels are never set, and
patch rows taken from it carry unspecified values in the missing columns.

Line time t starts in the cycle that accepts the ``pix_tuser`` beat of line t and ends when line time t+1 starts. Line
numbers are 16 bits. The first line after a reset or a BIST is number 0, and every line start adds 1 (modulo 65,536). A
write of LINE_NUMBER gives the next line start the written number instead, and numbering continues from there.

Line distances (line minus top, height, "line y-1") count line starts, not line numbers. The two differ only across a
LINE_NUMBER write.

Regions
=======

Threshold
---------

A pixel is set when its unsigned 8-bit value is strictly greater than the line's threshold. The line's threshold is the
THRESHOLD register's value in the cycle that accepts the line's ``pix_tuser`` beat.

Runs
----

A run is a maximal horizontal sequence of set pixels of one line. It has a start and an end column (0 to 2047) and a peak,
the largest pixel value in it. Runs are numbered in x order from 0. Runs with index 128 or more (the 129th and later) are
dropped, each counts in RUN_DROP, and they take no part in linking.

A run on line y touches a run on line y-1 when start(y) <= end(y-1) + 1 and end(y) + 1 >= start(y-1). This is
8-connectivity.

Regions and closure
-------------------

A region is a set of runs joined by touching. It closes when line y is linked and no run of line y touches its runs of line
y-1, so its bottom row is y-1. The closures found after linking line y form batch y.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Figure
     - Definition
   * - count
     - Number of pixels of the region
   * - xsum
     - Sum of x over its pixels
   * - top
     - Line number of its first line
   * - height
     - bottom - top + 1, in line starts
   * - peak
     - Largest pixel value in it
   * - ysum
     - Sum over its pixels of (line - top), in line starts
   * - cx
     - floor(xsum / count), 0 to 2047
   * - cy
     - (top + floor(ysum / count)) mod 65,536

A region is oversized when its height exceeds 8 lines, that is when a run is added to it, or it is merged with another
region, so that it spans 9 or more lines. An oversized region closes without a patch and counts once in OVERSIZED, at its
closure. A region of exactly 8 lines is not oversized.

Labels
------

The block has ``LABELS`` labels. A new region (a run that touches nothing above) takes a free label. If none is free, the
run is dropped, counts in LABEL_DROP and takes no part in linking, so it does not join other regions of its line either. A
run that touches only dropped runs touches nothing.

A region's label is in use from the line where the region starts until its batch is closed. A region that closes in batch y
frees its label for the linking of line y+1. When two regions merge while line y is linked, the merged region keeps one
label (the winner). The other label (the loser) stays in use until the linking of line y+1 has finished. Which label wins is
not visible at the ports. LABEL_PEAK holds the largest number of labels in use. Because labels are taken only while a line
is linked and freed only after it, this maximum is reached at the end of the linking of some line, and you can compute it
from these rules.

Patches
=======

Batches
-------

Every closure of batch y that is not oversized gives a patch request. A batch gives at most 15 requests. Each closure beyond
15 counts once in BATCH_DROP, and which ones are dropped is free.

The requests of batch y are sent during line time y+7. Patches inside a batch go out in any order, and batches go out in
line order. A patch that has started (its header beat presented) is always completed. A request whose header beat has not
been presented when line time y+7 ends is dropped and counts once in LATE. Because the block sees the start of a line time
up to two cycles late, a header first presented in the first two cycles of line time y+8 may either be completed or dropped
as LATE. Every later request of batch y is dropped.

At the end of a scan you flush the block with 8 blank lines (every pixel at or below the threshold). The patches of the last
line of the scan go out during the 8th of them.

Patch stream
------------

A patch is 33 beats: a header beat with ``patch_tuser`` high, then 32 data beats, with ``patch_tlast`` high on the 32nd data
beat. ``patch_tuser`` is low on data beats and ``patch_tlast`` is low on every other beat.

Data beat 2r + h (r = 0 to 15, h = 0 or 1) carries row R = (cy - 8 + r) mod 65,536, columns cx - 8 + 8h + j (j = 0 to 7) in
``patch_tdata[8j+7:8j]``. A pixel in a column outside 0 to 2047 is 0.

Each row is taken from the ring. Let Y be the line number of the batch's line y and d = R - Y taken modulo 65,536 as a
signed number (-32,768 to 32,767). The row is taken from the line started d line starts after line y (before it when d is
negative).

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Condition
     - Row sent as
     - STALE
   * - -16 <= d <= 6 and that line has number R
     - its pixels
     - no count
   * - -16 <= d <= 6 and that line would have started before the first line after the last reset or BIST
     - 0
     - no count
   * - otherwise
     - 0
     - counts once for the row

Without LINE_NUMBER writes, d always lies in -16 to 6 and one of the first two conditions applies, so STALE stays 0.

Header beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Value
   * - [10:0]
     - cx
     - Centroid column
   * - [15:11]
     -
     - 0
   * - [31:16]
     - cy
     - Centroid row (line number)
   * - [46:32]
     - count
     - Pixel count
   * - [47]
     -
     - 0
   * - [55:48]
     - peak
     - Largest pixel value
   * - [59:56]
     - height
     - 1 to 8
   * - [63:60]
     -
     - 0

Throughput and latency
----------------------

When line times y+1 to y+6 last at least 512 cycles, the crop engine takes the first request of batch y within 2 cycles
of the start of line time y+7 and presents its header within 8 cycles of taking it. After shorter line times it takes
the first request as soon as the close unit has written it. Leftover requests of batch y-1, after backpressure, are
dropped first (LATE), one every 4 cycles, then the first request of batch y is taken, and its header follows the patch
on the output within 16 cycles after the later of the last drop and that patch's ``patch_tlast`` beat. Without
backpressure, one patch takes 33 cycles and the next header follows in the cycle after the previous ``patch_tlast`` beat
is taken. A batch of 15 patches is then complete 505 cycles after its line time starts, inside the 512 cycles of a line
time at the full input rate.

For every input of full lines (256 beats each, one beat every other cycle) with ``patch_tready`` held high, LATE and
LINK_DROP stay 0 and every patch takes 33 cycles. LINK_DROP counts runs of line y that were not linked by the end of line
time y+6, so only line times shorter than 512 cycles can cause it.

Registers
=========

The AXI4-Lite slave runs on ``clk_axil`` with a 12-bit byte address and 32-bit data. Address bits [1:0] are ignored. It
holds one outstanding read and one outstanding write, and AW and W may arrive in either order or together. WSTRB is honoured
per byte. BRESP and RRESP are always OKAY. Unmapped addresses read 0. Writes to read-only or unmapped addresses, and to
unused bits, are ignored. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 10 42

   * - Offset
     - Name
     - Access
     - Reset value
     - Reset by
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4450_4301
     -
     - Block identifier
   * - 0x004
     - THRESHOLD
     - RW
     - 0x0000_0020
     - ``rst_axil_n``
     - [7:0] pixel threshold
   * - 0x008
     - LINE_NUMBER
     - RW
     - 0x0000_0000
     - ``rst_core_n``
     - Read: [15:0] number of the last line started; a write shows here from the next line start. Write: [15:0] number
       of the next line start
   * - 0x00C
     - STATUS
     - RO
     - (LABELS - 1) << 8
     - ``rst_core_n``
     - [0] BIST holds the datapath, [15:8] LABELS - 1
   * - 0x010
     - COUNTER_CLEAR
     - WO
     -
     -
     - Writing 1 to bit n clears counter n (n = 0 to 8), bit 9 clears LABEL_PEAK. Reads 0
   * - 0x014
     - LABEL_PEAK
     - RO
     - 0
     - ``rst_core_n``
     - [7:0] largest number of labels in use since reset or clear
   * - 0x020 + 4n
     - counter n
     - RO
     - 0
     - ``rst_core_n``
     - 32-bit event counter, n = 0 to 8 as listed below

A LINE_NUMBER write loads a number only when WSTRB[0] or WSTRB[1] is set. A byte of the number that the write does not
enable keeps its value from the previous LINE_NUMBER write (0 after ``rst_axil_n``). COUNTER_CLEAR acts only on the bits of
the enabled bytes.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 66

   * - n
     - Offset
     - Counter
     - Counts
   * - 0
     - 0x020
     - LINES
     - Line starts
   * - 1
     - 0x024
     - PATCHES
     - Patches whose last beat was taken
   * - 2
     - 0x028
     - RUN_DROP
     - Runs with index 128 or more in their line
   * - 3
     - 0x02C
     - LABEL_DROP
     - Runs dropped because no label was free
   * - 4
     - 0x030
     - BATCH_DROP
     - Closures beyond 15 in a batch
   * - 5
     - 0x034
     - OVERSIZED
     - Oversized regions, at closure
   * - 6
     - 0x038
     - LATE
     - Patch requests dropped because their line time ended
   * - 7
     - 0x03C
     - STALE
     - Patch rows sent as 0 because the ring no longer held the line
   * - 8
     - 0x040
     - LINK_DROP
     - Runs dropped because their line was not linked by the end of line time y+6

Counters count in ``clk_core`` and saturate at 0xFFFF_FFFF. LINES and LINE_NUMBER show a line start, and PATCHES a taken
``patch_tlast`` beat, within 4 ``clk_core`` cycles. Counters are kept through a BIST. LABEL_PEAK is kept through a BIST as
well. After a clear, LABEL_PEAK is the largest number of labels in use in any cycle after the clear, so within a few cycles
it reads at least the number in use at that time.

Access timing
-------------

A write acts in one cycle from the handshake of the later of AW and W up to 2 ``clk_axil`` cycles after the first cycle in
which ``axil_bvalid`` is high. This window holds for its effect in the core too (THRESHOLD for the next line start,
LINE_NUMBER, COUNTER_CLEAR). A read samples its register in the ``clk_axil`` cycle after its AR handshake. A read whose AR
handshake comes 2 or more ``clk_axil`` cycles after the write's BVALID rose therefore returns the new value. The ready
signals are low while ``rst_axil_n`` is asserted and rise within 4 ``clk_axil`` cycles after its release. A request that you
present in the first cycle after the release waits for them and then completes normally.

Requests that meet
==================

The following cases are the places where two requests can reach one register or resource in the same cycle. Cases inside the
block that are not visible at the ports are listed too, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - AXI4-Lite write of a register acting in the cycle in which a read of it samples
     - The read returns the old value. Reads after the write's window (see access timing) return the new value.
   * - Counter incremented in the cycle in which a read samples it
     - The read returns either value.
   * - Counter cleared in the cycle of an event
     - The counter reads 0 afterwards and the event is lost.
   * - THRESHOLD written during a line
     - The line keeps the threshold it started with. The new value applies from the next line start after the write acts.
       A line start in the write's window (see access timing) takes either value.
   * - LINE_NUMBER written during a line
     - The line keeps its number. The next line start after the write acts takes the written number. A line start in the
       write's window takes either the written number or the old numbering, and in the second case the next line start takes
       the written number.
       Regions that span the write keep distances in line starts, so their patch rows can fall outside the ring and count
       in STALE.
   * - LINE_NUMBER read in the cycle of a line start
     - Returns either the old or the new number.
   * - Ring bank written while the crop engine or extractor reads it
     - The write of the input line goes first, then the crop engine, then the extractor. Reads wait. The line being
       written is never read, so no read sees a half-written line. Not visible at the ports because the budgets of the plan
       keep every reader in time.
   * - Record read port wanted by the crop queue, the close unit and record updates
     - Crop queue reads go first, then the close unit, then record updates. Not visible at the ports because every user
       fits the line time. The close unit reads a region's record only after every update of that line is applied.
   * - Region record written and read at one address in one cycle
     - Never issued. The region store forwards the written data.
   * - Two labels free for one new region
     - Which one it takes is free and not visible.
   * - BIST started during traffic
     - See memory BIST below.
   * - MBIST_CTRL updated with 1 while a BIST runs
     - Ignored.
   * - MBIST_STATUS or MBIST_CTRL captured while the BIST state changes
     - Either the old or the new state.

Resets
======

Each reset acts on its own domain. Assertion is asynchronous. No port accepts a transfer while the logic behind it is in
reset: ``pix_tready`` and ``patch_tvalid`` are low during the core reset, and the AXI4-Lite ready and valid outputs are low
during the AXI4-Lite reset. While ``rst_test_n`` is asserted the TAP stays in Test-Logic-Reset whatever ``tap_tms`` does.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n``
     - Ring tags (earlier lines then read as rows before the first line), labels, regions, the crop queue, the line
       number (next line 0, LINE_NUMBER reads 0), every counter, LABEL_PEAK, STATUS[0], and the memory BIST with its status
       (busy, done and fail bits read 0). A BIST in progress stops.
     - THRESHOLD, the AXI4-Lite slave, the TAP
   * - ``rst_axil_n``
     - The AXI4-Lite slave (outstanding accesses are abandoned without a response), THRESHOLD (back to 0x20, used from the
       next line start) and the held LINE_NUMBER write bytes
     - The whole core, its counters and LINE_NUMBER, the TAP
   * - ``rst_test_n``
     - The TAP (Test-Logic-Reset, instruction IDCODE). A running BIST is aborted and the datapath then restarts as after a
       BIST. ``rst_test_n`` asserted less than 16 ``clk_core`` cycles before STATUS[0] falls may find the BIST finished, and
       it then reads done 1.
     - Everything else, including counters and configuration

Effects across domains during a reset of one domain:

* While the core is in reset, the AXI4-Lite slave still answers. A read of a core register (LINE_NUMBER, STATUS, LABEL_PEAK,
  a counter) returns its value before the reset or 0. A LINE_NUMBER or COUNTER_CLEAR write that acts while the core is in
  reset, or within 6 ``clk_core`` cycles after the release, may be lost. THRESHOLD writes act normally.
* While the core is in reset, the TAP still works. An MBIST_CTRL start whose Update-DR falls while ``rst_core_n`` is
  asserted, or less than 9 ``clk_core`` cycles before it is asserted, either is lost or runs after the release. A BIST that
  has already held the datapath stops and does not run again.
* A patch in progress when ``rst_core_n`` is asserted is cut short without ``patch_tlast`` and is not counted. The receiver
  must discard it.
* When ``rst_axil_n`` is asserted during a write, whether the write acted is free. THRESHOLD is reset in either case.
* When ``rst_test_n`` meets an MBIST_CTRL start on its way to the core, either no BIST runs, or it starts and is aborted.
* An aborted BIST reads busy 0 and done 0. Its fail bits keep what it found until the next start.

``pix_tready`` rises within 6 ``clk_core`` cycles after ``rst_core_n`` is released. After ``rst_test_n`` is released the TAP
responds from the first rising edge of ``clk_test``.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Why it is long enough
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (68 ns)
     - Most core registers clear at once. Registers read by the ``clk_axil`` domain (counters, LINE_NUMBER, LABEL_PEAK,
       STATUS) and the BIST enables of the SRAM macros clear synchronously from a copy of the reset that passes two flops.
       That copy needs one clean sample of the pin, and the asynchronous assertion and release can each spoil one sample,
       so 3 cycles are the least that works. The clear then acts two edges later, while the rest of the core is still
       held, because the core reset releases only one edge after the copy. The SRAM read pipeline (2 cycles) and the quiet
       enable cycle that the macros need before and after a BIST enable change fall inside that time. 8 cycles leave 5
       cycles of margin.
   * - ``rst_axil_n``
     - 4 ``clk_axil`` cycles (68 ns)
     - The AXI4-Lite handshake registers clear at once. THRESHOLD and the other configuration registers read by the core
       clear synchronously from a two-flop copy, which needs one clean sample, two edges to pass and one edge to act. The
       longest pulse toward the core lasts one ``clk_axil`` cycle and ends inside the reset.
   * - ``rst_test_n``
     - 4 ``clk_test`` cycles (160 ns)
     - The TAP and the ``clk_test`` side of the BIST handshake clear at once, and ``clk_test`` need not run. The abort
       reaches the BIST controller through a two-flop synchronizer and needs 3 ``clk_core`` cycles (25.5 ns) to be seen,
       far inside the 160 ns.

Memory BIST
===========

You start and read the memory BIST through the TAP. A start holds the datapath: ``pix_tready`` goes low within 8
``clk_core`` cycles after the falling edge of ``clk_test`` in Update-DR. The patch on the output is completed, and so is
at most one more patch of the same batch whose request the crop engine had already taken. Its header comes within 8 cycles
after ``pix_tready`` falls, or directly after the patch on the output. Under backpressure the BIST waits for both, and no
further header is presented. Patch requests not yet started, open regions and the line in progress are discarded without
counting in any drop counter, and a line start taken before the hold counts in LINES. Then every SRAM functional port falls
quiet and March C- runs on all 16 macros at ``clk_core`` speed, at most 4 ring macros at once. From the hold to the restart
a BIST takes at most 40,000 ``clk_core`` cycles, plus the wait for these patches.

At the end the datapath restarts as after ``rst_core_n``, with ring tags, labels and queue cleared and line number 0, except
that counters, LABEL_PEAK and configuration are kept. A LINE_NUMBER write that has not reached a line start when the hold
begins, or that acts during the BIST, is lost, and the first line after the BIST is 0. STATUS[0] is high from the hold until
the restart, and ``pix_tready`` is high again within 6 ``clk_core`` cycles after STATUS[0] falls. Busy in the TAP follows
STATUS[0], and done rises when busy falls at the end of a BIST that was not aborted. Status reaches the TAP as one word
through a request and acknowledge handshake, so a capture shows a state that the BIST had, from up to 16 ``clk_test`` cycles
earlier. After ``clk_test`` has stopped, the first captures may show the state from before the stop. The first
MBIST_STATUS capture that can follow a start, after an instruction scan, comes within that bound, so it may still show
the previous BIST's done: take done as the new BIST's only after a capture has shown busy.

Test access port
================

The TAP follows IEEE 1149.1 with TCK = ``clk_test`` and TRST = ``rst_test_n``. ``tap_tms`` and ``tap_tdi`` are sampled on
the rising edge, and ``tap_tdo`` changes on the falling edge. Every register shifts bit 0 out first. Outside Shift-IR and
Shift-DR, ``tap_tdo`` is 0. The instruction register is 4 bits, captures 4'b0001, and resets to IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Code
     - Instruction
     - DR bits
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - Captures 0x1000_0DC3
   * - 4'b1000
     - MBIST_CTRL
     - 1
     - Capture reads 1 while a BIST runs. Update-DR with 1 starts a BIST if none runs
   * - 4'b1001
     - MBIST_STATUS
     - 19
     - Capture only, layout below. Update-DR has no effect
   * - 4'b1111
     - BYPASS
     - 1
     - Captures 0
   * - any other
     - BYPASS
     - 1
     - Captures 0

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - MBIST_STATUS bits
     - Field
     - Meaning
   * - [0]
     - busy
     - A BIST runs
   * - [1]
     - done
     - A BIST has finished since the last start
   * - [2]
     - fail
     - OR of bits [18:3]
   * - [18:3]
     - fail per macro
     - Bit 3 + m for macro m: 0 to 11 ring banks 0 to 11, 12 and 13 run buffers 0 and 1, 14 and 15 record macros 0 and 1

Fail bits are cleared at every start and are sticky until the next start.

Scan
====

With ``test_mode`` at 1, every functional register takes ``clk_test`` through a clock mux, and the raw reset pins drive the
registers without their synchronizers. ``scan_en`` is the shift enable and the test enable of every clock gate. The flow
stitches 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. The TAP registers are not on the chains. In the RTL,
``scan_out`` is tied to 0 and ``scan_in`` is not read, so scan is tested only on the netlist.
