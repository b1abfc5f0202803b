================
Hauyne-DPC plan
================

Hauyne-DPC is the defect patch capture buffer of one sensor tap. It stores the incoming difference image in a 24-line ring,
extracts runs of pixels above a threshold, links them into 8-connected regions, and sends a 16 x 16 pixel patch around the
centroid of every region of at most 8 lines. It is one flat block in IHP SG13G2 with 16 SRAM macros and about 52,600
logic cells (see Sizing), clocked at 117.6 MHz (8.5 ns). The chip carries four copies.

What you see at the ports and registers is specified in the Hauyne-DPC port interface. This plan adds the internal
structure, the floorplan, the clocking and the derivations of the main sizes and margins. Figures marked as planning
estimates come from hand calculation on the kit's data sheets and Liberty files. They are replaced by the values at RTL
freeze, each with the run that made it.

Design
======

Data flow
---------

The pixel input writes each line into one slot of the ring as it arrives. Four line times later the run extractor reads the
line back, thresholds it and forms runs, which go through a run FIFO to the run linker. The linker compares each run with
the runs of the previous line, assigns, merges or allocates labels, and sends record operations to the region store. When a
line is linked, the close unit finds the regions that got no run on it, computes their centroids and queues at most 15 patch
requests. In line time y+7 the crop engine reads the window of each request from the ring and sends the patch.

Line schedule
-------------

A line takes at least 512 cycles, because the source sends at most one of its 256 beats every other cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Works on
     - During line time
   * - Ring write
     - Line t
     - t
   * - Run extractor and run linker
     - Line y, read back from the ring
     - From y+4 at the earliest, finished by the end of y+6
   * - Close unit
     - Regions whose bottom row is y-1
     - Right after line y is linked, by the end of y+6
   * - Crop engine
     - Batch y
     - y+7 only

The extractor and linker take one line after another as fast as they can inside the lag window from y+4 to the end of y+6,
so a heavy line borrows time from light ones. If linking of line y is still unfinished at the end of line time y+6, the
front drops the remaining runs (LINK_DROP) and presents the end-of-line token at once, so the batch goes out as it stands.
Every line whose deadline has passed is cut in this way, the next one as soon as the linker has taken the end-of-line
token of the one before, however short the line times are. A line that the extractor has not finished reading counts as
extracted when it is cut, and its remaining words are read only to count the dropped runs, so the linker never gets ahead
of the extractor. A line whose deadline passes while an earlier cut line is still being read is cut at once as well: it
files its line number at the cut and is read after the earlier one, again only to count its runs. The pixel input refiles
a line's entry 8 line starts after filing it. A line that the extractor has not begun by then, queued or not, is never
read: of the run count filed with the entry, the runs up to the 128th go into LINK_DROP at the refiling and the rest into
RUN_DROP, and the line is cut in its turn with no runs. A line that is read must be read before line y+24 rewrites its
slot. This needs line times far below 512 cycles.

Each line end holds the linker for about 12 cycles while the close unit scans its batch, so a stream of line times
shorter than that leaves the linker further and further behind the line starts, and lines behind it are cut one after
another. The pixel input counts line starts in 16 bits, and the extractor's counts of lines read, extracted, loaded,
accepted and peeled, with the differences between them, are 16 bits too. They hold a backlog of 32,767 line starts,
half the span of the line number; at a line start every 2 cycles and a line end every 12 it takes about 79,000 cycles
(0.67 ms) of 2-cycle line times in a row to build up. The run sequence that goes with each run to the linker, and the
line sequence that the crop engine compares with a request's batch, keep the low 8 bits. Runs are linked only for lines
whose deadline has not passed, so the linker's line ends that close regions come within a few line starts of the
newest line, and no line deep in a backlog has a region to close.

A region is at most 8 lines tall, so its bottom row is y-1, its top at least y-8, and its centroid row cy lies in y-8 to y-1.
The window rows cy-8 to cy+7 therefore lie in y-16 to y+6. In line time y+7 the newest of these rows is complete, and the
oldest (slot of y-16) is overwritten only in line time y+8. Every crop therefore has the whole line time y+7 as its deadline.
After a LINE_NUMBER write the row of line y-16 can be any row of the window, so the crop engine reads the rows that the ring
can hold from the oldest one on and presents a header only after the reads of that row. A patch that runs into line time y+8
has then read the row whose slot that line time rewrites.

Ring
----

The ring has 24 slots in 12 banks. Slot s is in bank s mod 12 and half s div 12, at address half x 256 + word. Lines t and
t-12 share a bank, in different halves. The slot, bank and half of the line being written come from their own counters
(modulo 24, 12 and 2), never from the 16-bit line number, because 65,536 is not a multiple of 24 (65,536 mod 24 = 16). Each
slot keeps a tag with the line number of the line it holds and a valid bit, both cleared by reset and after a BIST. Line
differences are taken modulo 65,536.

For row R of batch y, the crop engine takes d = R - Y (Y the line number of line y) as a signed 16-bit number. If d lies in
-16 to 6, it reads slot (slot of y + d) mod 24 and checks the tag. An invalid slot gives zeros without a count (a row before
the first line), a tag other than R gives zeros and one STALE count, and a d outside -16 to 6 is stale as well. Without
LINE_NUMBER writes, d always lies in the range and the tag always matches.

Each bank has one port. The write of the input line has priority, then the crop engine, then the extractor. The line being
written in line time t is never read in that line time. The crop reads rows up to y+6 while y+7 is written, and the extractor
reads line y in line times y+4 to y+6, while the written lines are y+4 to y+6 in other slots. A read therefore never meets a
write at one address, and no bypass is needed.

The pixel input also keeps one occupancy bit for each 32-pixel group (64 bits a line, for the 8 lines between writing
and extraction), computed with the line's threshold, which is latched at line start and kept with the slot. It also
keeps the last word that the line wrote, because a line that ends early leaves the rest of its slot as it was, and the
number of its runs (at most 1,024), for a line that the extractor never reads. The extractor reads only the occupied
groups, and no word after the line's last, and forms runs with start, end and peak. The pixel count and x sum of a run
follow from start and end.

Run linker and labels
---------------------

The linker walks the current and the previous line's runs in x order, one touching pair or one run a cycle. In one cycle it
looks up the root of the previous run's label, decides assign, merge or new label, and writes the label table. A merge
replaces every table entry equal to the losing root with the winning root in the same cycle, so a lookup is always one step.
This one-cycle loop is the longest path of the block (planning estimate 5.5 ns at 128 labels and 6.5 ns at 192, against
8.5 ns).

A label whose region closes in batch y returns to the free pool once the close unit has read its record, before the linking
of line y+1 allocates. A merge loser of line y can still stand in both run buffers, so it returns to the pool only when the
linking of line y+1 has finished, and until then the table maps it to the winner. Held losers count against ``LABELS``.

The top row of each region is kept as an age in flops beside the label table. A run added at an age of 8 or more (a 9th
line) sets the region's oversized flag. A merge ORs the two flags, takes the larger age, and sets the flag if the merged
height exceeds 8 lines. The close unit tests the flag, so an 8-line region still gets its patch.

Region store and close unit
---------------------------

The region store applies the record operations (add run, merge) in order, with forwarding so that no read meets a write of
the same address. Every record operation of line y is applied before the close unit reads any record for batch y. The close
unit then scans the labels whose regions got no run on line y, counts oversized closures, divides xsum and ysum by count for
the first 15 others (``dpc_divider``), counts the rest in BATCH_DROP, and writes the requests to the crop queue.

Crop engine
-----------

A window row of 16 pixels starting at cx-8 spans 3 words unless cx-8 is a multiple of 8, so a patch reads up to 48 words for
32 output beats. Consecutive rows sit in consecutive banks, so the crop engine issues reads to up to three banks a cycle and
keeps up to two rows a lane read ahead, which also covers a bank held by a write. A window can hold both lines of one bank
(rows r and r+12), so one bank sees up to 6 crop reads a patch. The header beat needs no ring data and is presented while the
first rows are read.

Rows that the ring cannot hold (d outside -16 to 6) take no row buffer and go out as 0. A row whose tag shows another line
issues no further reads and does not wait for those already issued. The row in the bank being written gets every other cycle
of that bank, so its three reads take up to 6 cycles. A row goes into a row buffer in the cycle that releases the buffer, and
the rows of the next request start as soon as those of the patch on the output are all in buffers, ahead of its take, which
keeps that row in time at the start of a patch. A line start before the take drops those rows, and the request goes as LATE.

The header waits for the reads of the first row read. The two rows behind it have only 2 and 4 cycles more for their first
beats, and either can lie in the bank being written, also behind rows sent as 0. The header therefore also waits until the
next row has the reads of its first beat granted and the row after it its first read. A row sent as 0 by its tag counts as
read once the tag is checked.

Layouts
=======

Record
------

A record is 64 bits, the low word in ``u_store.rec[0]`` and the high word in ``u_store.rec[1]``, at address = label. Only a
region of at most 8 lines is ever reported, so each field is sized for that case. An oversized region's sums are not used.

.. list-table::
   :header-rows: 1
   :widths: 14 10 52 24

   * - Field
     - Bits
     - Largest value (region of 8 lines x 2,048 pixels)
     - Fits
   * - count
     - 15
     - 8 x 2,048 = 16,384
     - below 32,768
   * - xsum
     - 24
     - 8 x (0 + 1 + ... + 2,047) = 8 x 2,096,128 = 16,769,024
     - below 16,777,216
   * - ysum
     - 16
     - 2,048 x (0 + 1 + ... + 7) = 57,344
     - below 65,536
   * - peak
     - 8
     - 255
     - 8 bits
   * - spare
     - 1
     -
     -

A merge of two regions with different top rows adds count x (age difference, at most 7) to the ysum of the younger region,
a 15 x 3-bit product.

Run word
--------

Each run buffer word holds one run: start (11 bits, 0 to 2047), end (11 bits, 0 to 2047) and label (8 bits, up to 191 at
``LABELS`` = 192). The remaining 2 bits are 0.

Crop queue
----------

Addresses 192 to 255 of the record macros hold the crop queue, 64 entries of 64 bits (cx 11, cy 16, count 15, peak 8,
height 4, sequence 8, 62 bits). Because extraction of line y starts no earlier than line time y+4, during line time s the
queue can hold only batches s-7 (being sent), s-6, s-5 and s-4, four batches of at most 15, 60 entries. At the start of line
time s+1 the crop engine takes off what is left of batch s-7 at one every 4 cycles (LATE), and the close unit may then wait
on the full queue for at most 60 cycles before writing batch s-3. ``LABELS`` stays at or below 192, so the record addresses never
reach the queue.

Budgets
=======

SRAM ports
----------

The table gives the uses of each port in one line time of 512 cycles at the full input rate, for the worst legal line
(128 runs, 255 touching pairs, 127 merges).

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - Port
     - Uses a line time
     - Worst case
   * - Ring bank holding lines t and t-12
     - 256 writes + up to 90 crop reads (15 patches x 6)
     - 346
   * - Ring bank being extracted
     - Up to 256 extractor reads + 90 crop reads
     - 346
   * - Other ring banks
     - Up to 90 crop reads
     - 90
   * - Run buffer being written
     - Up to 128 run writes
     - 128
   * - Run buffer being read
     - Up to 128 run reads
     - 128
   * - Record read port (A)
     - 15 queue reads + 15 closures + 128 adds + 127 merges x 2 reads
     - 412
   * - Record write port (B)
     - 128 run writes + 127 merge writes + 15 queue writes
     - 270

Both record macros are read and written at one address in the same cycle, so the table counts cycles, not macros. The
record read port serves crop queue reads first, then the close unit, then record operations, because only the crop has a
hard deadline.

Linker and extractor
--------------------

The linker needs at most 255 pair steps plus 128 run steps, 383 cycles a line. The extractor reads only occupied groups,
at most 256 words, and feeds the linker through a 64-entry run FIFO. It can start the next line while the linker drains the
FIFO, so a line whose 64 groups are all occupied and whose 128 runs all touch does not add extraction and linking in series
(about 560 cycles with a 16-entry FIFO). In steady state the slower of the two sets the rate, about 383 cycles plus the close
unit's 15 record reads and a few cycles of pipeline fill, so about 420 of 512 cycles (planning estimate).

Crop batch
----------

A batch of 15 patches takes 15 x 33 + 8 = 503 cycles of the 512 in its line time. The crop engine sees the line start up to
2 cycles late, which leaves 7 cycles. At 48 reads a patch the ring delivers up to 1.5 reads a cycle.

The first request of a batch is taken in the cycle in which the crop engine sees the line start. Its first row goes into a
row buffer in that cycle, from values that the crop engine computes in the line time before, with the number of the batch
line read from its slot tag, and the next rows follow one a cycle. The first row's reads are granted in the next 5 cycles even
in the bank being written. In that bank the second row has the two reads of its first beat granted by the 5th cycle after the
take, and the third row its first read by the 4th. The header is therefore issued at most 6 cycles after the take and
presented 2 cycles later, within 8 cycles of the take.

Labels
------

A region holds its label from its top line until the close unit reads it, so about h+1 line walks for a region h lines tall,
and a merge loser is held one line more. Sustaining 15 patches a line therefore needs about 15 x (h+1) labels plus the held
losers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``LABELS``
     - Tallest region at 15 patches a line
     - Labels left for held losers
   * - 96
     - 5 lines (15 x 6 = 90)
     - 6
   * - 128
     - 7 lines (15 x 8 = 120)
     - 8
   * - 192
     - 8 lines (15 x 9 = 135)
     - 57

``LABELS`` is 96 (see Sizing), which sustains the full rate for regions up to 5 lines. Beyond the envelope the extra new
regions count in LABEL_DROP, which shows where it ends. The sustained workload stays inside it. The testbench's sustained run
measured the envelope at 96: 5-line regions at 15 patches a line peak at 90 labels in use with no drop, and 6-line regions
reach all 96 with 85 label drops.

Units
=====

One module per file, under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Function
   * - Pixel input
     - ``dpc_pixel_in``
     - AXI4-Stream slave, line counter and sequence, write beat register, line threshold latch, occupancy bits, last word
       and run count
   * - Ring
     - ``dpc_ring``, 12 x ``dpc_ring_bank``
     - Slot counters and tags, address mapping, port arbitration for each bank, read capture at each macro
   * - Run extractor
     - ``dpc_run_extract``
     - Reads the occupied groups of line y, thresholds 8 pixels a cycle, forms runs, 64-entry run FIFO, RUN_DROP and
       LINK_DROP
   * - Run linker
     - ``dpc_run_link``, ``dpc_label_table``
     - One-cycle label loop, ping-pong run buffers, label allocation, ages and flags
   * - Region store
     - ``dpc_region_store``
     - In-order record operations with forwarding, crop queue storage
   * - Close unit
     - ``dpc_close``, ``dpc_divider``
     - Closure scan, oversized check, centroid division, batch limit of 15, queue write
   * - Crop engine
     - ``dpc_crop``
     - Window reads, alignment, header beat, AXI4-Stream master, LATE and STALE
   * - Control
     - ``dpc_axil_regs``
     - AXI4-Lite slave on ``clk_axil``, configuration registers, 32-bit saturating counters
   * - Memory BIST
     - ``dpc_mbist``
     - Datapath hold, March C- on all 16 macros at ``clk_core`` speed, at most 4 ring macros at once
   * - Test access port
     - ``dpc_tap``
     - IEEE 1149.1 controller with BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS
   * - Wrappers
     - ``dpc_sram_ring``, ``dpc_sram_run``, ``dpc_sram_rec``, ``dpc_clock_gate``, ``dpc_clock_mux``, ``dpc_sync``,
       ``dpc_reset_sync``
     - Kit macros with read capture and BIST compare, ``sg13g2_slgcp_1``, test clock mux, two-flop synchronizer, reset
       synchronizer

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 32

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_ring.bank[0..11]``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Ring slots s and s+12 of bank s
   * - ``u_link.runbuf[0..1]``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - Ping-pong runs of the previous and current line
   * - ``u_store.rec[0..1]``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - Low and high record words, crop queue at 192 to 255

The macros cover 2.093 mm2. A_DLY is tied high and the bit masks are driven for full-word writes. An SRAM's clock-to-output
is up to 6.48 ns at the slow corner, so every read is captured by a register next to the macro pins and used in the next
cycle (read data in cycle n+2). The capture register is clocked through a clock gate enabled by the read.

Clocks and resets
=================

Clocks
------

``clk_core`` and ``clk_axil`` each pass a ``dpc_clock_mux`` that selects ``clk_test`` when ``test_mode`` is 1, giving the
internal clocks ``clk`` and ``clk_lite``. The TAP runs on ``clk_test`` directly. ``clk_axil`` is phase aligned 2:1 with
``clk_core`` at the block boundary, so the paths between ``clk`` and ``clk_lite`` are timed as synchronous paths and need no
synchronizer. Its tree is balanced to the ``clk_core`` insertion delay. ``clk_test`` is asynchronous, and every crossing
between it and ``clk`` passes a ``dpc_sync``: the BIST start toggle, the abort, and the request and acknowledge of the BIST
status handshake. The status word itself is held in the controller and loaded by the TAP only after the acknowledge.

The ``clk_core`` tree starts at the inner corner of the outline, which is about equally far from the three outer corners.
Both clock muxes sit there, and one 16x buffer beside each drives its tree. The trees are drawn from the floorplan:

* The registers of the two arms hang on the register tree, an H-tree of 8x and 16x buffers whose leaves are 4x buffers
  driving at most 8 registers within 60 um. A 16x buffer is used only where a trunk wire runs far.
* The ring column on the west has its own trunk along the column's east edge, with one 16x buffer at the corridor, one
  for the pairs on each side of it and one at the mouth of each channel for its two macro subtrees.
* Each macro's clock pins and its capture gate hang on one subtree root of their own. The clock pins are delayed to the
  mean arrival of the capture registers behind the gate (64 for a ring macro, 32 for a run or record macro, whose two
  clock pins are delayed alike). The subtree roots of the record and run macros in the south-east and the clock gates are
  the sinks of a second H-tree from the same root, the gate tree, which the tree builder makes for them.
* Each clock gate drives its subtree through a 16x buffer beside it, 16x branch buffers where it has more than 8 leaves,
  and 8x leaves of at most 8 registers. A gate that is off therefore stops its whole subtree. In release 1.0 the network
  behind the gates drew 1.4 mW of the clock network's 41.4 mW under the power virus (run record: Clock power).

Every net of a tree has a fanout of at most 8. The tree stage balances the trees itself. A gated branch arrives later
than the registers, because the gate and its own buffers lie below the gate tree's leaf. Where its sinks arrive more than
0.1 ns after the registers' mean, the branch is moved up the gate tree, one level at a time for at most 8 levels, while
its new net stays within the fanout limit. Each branch that is still early, and the register tree at its root, is then
delayed with 4x buffers to the latest branch. The delay buffers of a gated branch stand ahead of its gate, so they toggle
in every cycle. The timing ECO only takes out delay buffers of branches that come out late on the routed layout, and the
clock report measures insertion delay and skew on the final layout, after the ECO.

``clk_core`` is never delayed to match another clock. ``clk_axil`` and ``clk_test`` enter at the west end of the
corridor and run on buffered routes along it to the muxes, so they arrive there later than ``clk_core`` by the
corridor's delay, about 0.4 ns at the slow corner on the tree stage's estimate. The ``clk_lite`` tree is made shorter
than the core tree by that delay, so that ``clk_axil`` keeps to ``clk_core`` in the functional modes. The lite mux's
``clk_test`` input is delayed by the same amount, so that in shift every register of both trees has one insertion delay
on ``clk_test``. The TAP's registers are delayed to the same insertion delay. On sign-off's parasitics of the routed layout
the TAP's delay chain can come out longer than the estimate, so the ECO's first round, in the shift mode at the slow
corner, takes out the TAP's delay buffers one at a time while its registers arrive after every core register and its
earliest register stays after the earliest core register. Both matches are built at the slow corner,
where the corridor is partly wire and the delay buffers are all cell delay, so they hold less exactly at the fast corner.
Sign-off's timing of every mode at both corners, hold included, covers the paths between the trees.

On the routed layout with sign-off's extraction, the trees aim at an insertion delay of at most 2.7 ns and a skew of at
most 0.5 ns for every clock in every mode at the slow corner, inside the limits of 3.0 ns and 0.6 ns. In shift,
``clk_test`` takes the corridor and then the core tree, so the core tree's own insertion must stay about 0.4 ns below
that of ``clk_test``. The clock pins' slew is held to sign-off's clocks check at the typical corner (0.15 ns), and the
timing ECO sizes up each clock driver whose sinks come within 0.135 ns of it. The project's own skew script measures
insertion delay and skew for every clock in every mode at both corners over all register and macro clock pins, clock
gate and mux pins excluded.

Resets
------

Each of ``rst_core_n`` and ``rst_axil_n`` passes a ``dpc_reset_sync`` in its own domain. Its output ``rst_n`` asserts at once
and releases one edge after a two-flop synchronous copy ``rst_sync_n``, so the core leaves reset three edges after the pin.
In ``test_mode`` both outputs take the raw pin.

Registers that one synchronous domain reads from the other must never change at an edge that the reading domain does not
expect, which an asynchronous clear would allow. Every core register that feeds ``clk_lite`` (counters, LINE_NUMBER
readback, LABEL_PEAK, STATUS) therefore has no asynchronous reset and clears through its D input from ``rst_sync_n``. The
same holds the other way: THRESHOLD and the other configuration registers that feed ``clk`` clear from the synchronous copy
of ``rst_axil_n``. The core registers read by ``clk_lite`` take their one-bit inputs from logic with an asynchronous reset
through a capture register, where a core reset can only decide between the old and the new value. The 16-bit line number
could be captured as a mix of the number and 0, so the readback takes a capture only if the line number still matches it
one cycle later. The BIST status word for the TAP follows the same rule, and no core reset alone touches the handshake that
carries it, since the TAP may be about to load the word. The BIST enable register in each SRAM wrapper also clears from
``rst_sync_n``, so that a ``rst_core_n`` during a BIST drops the memory enables (asynchronously) at least one cycle before
A_BIST_EN changes, as the macro data sheet requires.

``dp_clear`` from the memory BIST clears the whole datapath synchronously. It is held high while BIST owns the macros and for
one cycle after, and every datapath unit treats it exactly like its reset.

The reset lengths and their reasons are given in the port interface.

Test
====

Scan
----

Full scan with 8 chains, stitched by placement after global placement. With ``test_mode`` at 1, every functional register
runs on ``clk_test``, so shift has one clock. ``scan_en`` drives the test enable of every clock gate. The TAP registers are
not scanned. The project's scan script simulates a shift through every chain of the final netlist.

Memory BIST
-----------

BIST is started and read through the TAP and must pass in simulation of the final netlist. The sequence is:

1. The start crosses from ``clk_test`` into ``clk`` as a toggle, so the TAP needs no further ``clk_test`` edge. It passes
   four flops, two more than the abort, because ``rst_test_n`` clears the toggle and raises the abort at once and the abort
   must be seen first. The flops and the last value seen have no reset: they follow the TAP through a core reset, so its
   release finds no change to take as a start.
2. ``bist_hold`` stops the pixel input (``pix_tready`` low) and lets the crop engine finish the patch in progress, then the
   output stops. The controller waits for ``crop_idle``.
3. ``dp_clear`` rises and every SRAM functional port falls quiet.
4. The wrappers raise A_BIST_EN with A_MEN and A_BIST_MEN low in the cycle before and after the change.
5. March C- runs in three groups: ring banks 0 to 3 with the two run buffers and the two record macros beside them, then
   banks 4 to 7, then banks 8 to 11. It runs once with a solid and once with a checkerboard background, one operation a
   cycle, so a ring group takes 2 x 10 x 512 = 10,240 cycles and the 256-word macros finish inside group 0. That is about
   30,700 cycles in all (planning estimate, within the 40,000 of the specification).
6. A_BIST_EN falls with the enables quiet around the change, and the fail bits are final.
7. ``dp_clear`` stays high for one more cycle, and the datapath restarts with ring tags, labels and queue cleared, so no
   March data can reach a patch. Counters and configuration are kept.

An abort by ``rst_test_n`` lets the controller finish its current operation and continue from step 6. An abort in step 2
still waits for the patch in progress and then continues from step 7, since the macros were never taken. Testing at most
four ring macros at once keeps BIST power below that of the power-virus workload.

Floorplan
=========

Outline
-------

The outline is a rectangle W x H with its north-east quarter (W/2 x H/2) removed for the sensor deserializer, which owns that
corner. RTL freeze fixes the outline at 52% utilization of the L-shaped core (cells and macros over the area of the L).

At RTL freeze the outline is W x H = 2,900.16 x 3,008.88 um, the notch 1,450.08 x 1,504.44 um and the die area 6.545 mm2.
The placed design fills 52.1% of the L-shaped core (3,342,042 of 6,418,698 um2, the project's floorplan check in the CI
run of the frozen RTL). The flow keeps this width from freeze on.

H follows from the ring column. Twelve macros of 191.34 um make 2,296 um. The six channels need about 100 um each at the
mouth for about 240 nets (128 read bits, 64 write data bits shared by the pair, address, enables, BIST, clock and scan), and
the corridor at mid-height needs about 70 um for the 132 west-edge signals. That gives 2,296 + 600 + 70 = 2,966 um, so H is
about 3.0 mm.

The macros cover 2.093 mm2 and the cells about 0.7 mm2 (planning estimate), so the L is about 2.8 / 0.52 = 5.4 mm2 and its
bounding box 5.4 / 0.75 = 7.2 mm2. With H = 3.0 mm that gives W of about 2.4 mm, and leaves about 400 um of logic east of the
784 um column in the upper arm.

::

   y=H +---------------+
       | R R | upper   |
       | R R | arm     |        notch (deserializer)
       | R R |         |
   H/2 |---corridor----+ clk_core     pix_ pins            |
       | R R |  extractor, crop, linker, region store,     |
       | R R |  close, run buffers and record macros       |
       | R R |                                             |
   y=0 +------------------ patch_ pins ---------------------+
      x=0                                                  x=W

Macro placement
---------------

The 12 ring macros form one column along the west edge, in six facing pairs. The lower macro of a pair is flipped (MX) so
that both pin edges face a shared horizontal channel, which holds the capture registers and opens to the east. The read
buses leave east along the channels and never cross a macro, so Metal5 over the macros is left to the grid. The BIST data
pins of each macro are driven from two nets (even and odd bits) and its BIST bit mask is tied high, so no 64-bit BIST bus
enters a channel.

At a 0.42 um pitch a 100 um channel has about 238 tracks on each of Metal3 and Metal5, so the 240 nets take about half of
them, with room for straps and the capture registers' own wiring. The 70 um corridor has about 166 tracks a layer for its
132 signals. The crop engine and extractor sit at the channel mouths near mid-height, which keeps the longest read bus near
H/2. The linker, region store and close unit with their four macros fill the south-east part, with the macro pins facing the
logic. The write path runs from the pixel pins at the inner corner west to a spine along the column.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Side
   * - ``pix_*``
     - Inner north-facing edge below the notch
   * - ``patch_*``
     - South
   * - ``axil_*``, ``tap_*``, ``scan_*``, ``test_mode``
     - West, at the corridor
   * - ``clk_core``
     - Inner edge at the notch corner
   * - ``clk_axil``, ``clk_test``, ``rst_*``
     - West, at the corridor

Power
=====

VDD and VSS straps run on Metal5 (horizontal) and TopMetal1 (vertical). Metal5 straps cross the Metal4 supply pins of every
upright macro. The two record macros are turned, so their Metal4 pins lie east to west, and the TopMetal1 straps reach
them through stacked vias. The Metal5 straps of the core run on over each turned macro's west edge to the first TopMetal1
strap of their net on it, so that the record column is fed from the west and not only through the rows at the notch
corner. In the core each Metal5 strap lies centred on a cell rail of its own net, a VDD and VSS pair every 16 rows
(60.48 um), so that no rail runs under a strap of the other net and every rail keeps its via stacks to TopMetal1. TopMetal2 belongs to the chip. Supply enters at six taps per rail from the chip's TopMetal2 ring, as block pins
on TopMetal1: three on the south edge centred at W/6, W/2 and 5W/6, and three on a TopMetal1 strap along the west edge
centred at H/6, H/2 and 5H/6. These six points per rail are the sources for the drop analysis.

Along the strap directions, the points farthest from a tap are the east end of the lower arm (about 1.9 mm from the tap at
5W/6) and the north-east end of the upper arm (about 1.7 mm from the tap at 5H/6, with its six ring macros fed from the west
over Metal5 or from the south over 3 mm of TopMetal1). The inner corner with the pixel input is nearer (about 1.2 mm).
Strap density at the arm ends follows the drop map.

The specification allows a 2% static drop per rail at 1.25 times the power-virus power. A static drop scales with current,
so the limit at the simulated power is 2% / 1.25 = 1.6%.

A hand estimate sets the starting grid (planning estimate). The macros' typical-corner Liberty gives about 80 pJ a ring write
and 69 pJ a ring read, which at the port budgets above comes to about 30 mW for the 16 macros. With the logic and clock tree
the block draws about 50 mW, or 7.7 mA/mm2 over the L at 1.2 V. A strap fed from one end over a length L with cover w/p
drops J x R x (p/w) x L^2 / 2. At 20% cover this gives about 1.5 mV over 1.9 mm of TopMetal1 (0.021 ohm/sq) and about
2.9 mV over 1.2 mm of Metal5 (0.103 ohm/sq), well inside 1.6% (19 mV at 1.2 V) before the via and spreading resistance near
the taps.

Hot spots
---------

A hot spot is a place on either rail where the static drop comes close to the limit, or stands out from the drop around
it. ``scripts/drop_map.py`` finds them on the map of each IR run. It cuts the map into tiles of 30 um, each taking its
worst pin, and reads every drop as a share of the limit at the simulated power (1.6%, 19.2 mV at 1.2 V). Because a static
drop scales with the current, that share is also the share of the 2% limit with the power taken at 1.25 times the
simulated figure. A tile is hot when either rule holds:

- Share rule: the drop is over 75% of the limit (14.4 mV at the simulated power).
- Rise rule: the drop is over 50% of the limit and more than 10% of the limit (1.92 mV) above the median of the tiles
  60 to 150 um around it.

Hot tiles within 60 um of each other form one hot spot, which is listed with its worst pin, its drop and share, its rise,
the macro, channel mouth or part of the floorplan it lies in or beside, the clock tree cells in it and the nearest tap.

The share rule keeps a quarter of the limit for what a static analysis with ideal taps cannot see. The block's 2% is its
own part of the chip's drop budget, and the chip's TopMetal2 ring and bumps add their drop at every tap, so none of this
reserve can come from the chip. Inside the block, the reserve covers the glitch power that the workload's zero-delay
activity leaves out, the cells that the ECO and later fixes add, and the part of the drop at the clock edges that no
decap absorbs. The block has no decap cells, and its clock tree draws 41.5 of the power virus's 108.4 mW (the drop-maps
run on the clean build's layout, run record: Closure pass). The rule is meant to catch the far ends of the grid and the
inner corner while straps can still be added there.

The rise rule is meant to catch a local concentration of current or a local gap in the feed: a macro reached through too
few via stacks, a cluster of clock buffers at the inner corner, a crowded channel mouth, rails cut off from their straps.
Such a spot is cleared by local straps, via arrays or spread buffers, whereas the smooth fall of the drop from the taps
needs the whole grid changed. That smooth fall moves the median of the surrounding tiles very little. On the clean build's
virus map, 99 tiles in 100 stand less than 0.41 mV above their surroundings, so a rise of 1.92 mV, about five times as
much, comes from something local. The inner radius of 60 um, about one spread-strap pitch, keeps the spot's own spread
out of its surroundings, and the outer radius of 150 um keeps them within one part of the floorplan (a channel is 100 um
tall and a record macro 137 um wide). Below half the limit a rise is left alone, because its fix would take Metal5 tracks
from the ring read buses without a gain against the limit.

A hot spot on the power-virus map fails the ``drop-maps`` check, because the specification clears every hot spot found
under that load. The maps are drawn first, and ``drop_map.py`` then exits with an error. Hot spots on the sustained map
are listed beside them and do not fail it. A tile above half the limit with fewer than 8 tiles around it cannot be judged
by the rise rule, and fails the virus map in the same way. ``tests/drop_hot_spots.sh`` runs the script on three synthetic
maps: a smooth one, which must pass, and one with a narrow spike and one with a broad rise over 75%, which must each fail
with exactly one hot spot.

Sizing
======

``LABELS`` moves size most. It sets the label table (``LABELS`` x 8 flops, with an 8-bit compare and a write mux a label for
the one-cycle merge), the ages and flags beside it, and the record addresses used. Each label costs about 45 cells, so the
table is about 5,800 cells at 128, 4,300 at 96 and 8,600 at 192 (planning estimate). Its range is 96 to 192, and it is set
after the first synthesis to bring the count nearest 31,000 instances. The chosen value then fixes the label envelope above
and the loop delay, which grows by about 1 ns from 128 to 192 labels.

The first synthesis of the whole RTL (flat, slow corner, run record: First synthesis and the choice of LABELS) gave 57,865
logic cells at 128 labels and 53,349 at 96, with the buffers that ABC adds left out. The label table costs about 113 cells
a label in that netlist, and the rest of the design came out far above the planning figures, mostly in the run FIFO, the
crop engine's row buffers and the label table's flags. The smallest allowed value is therefore the one nearest 31,000
instances, and ``LABELS`` is 96.

Planned size
------------

The planned size is about 52,600 logic cells beside the 16 macros, with ``LABELS`` at 96, the bottom of its range. It
replaces the first estimate of about 31,000 instances. The floorplan was sized on release 1.0's RTL, which synthesized to
52,572 logic cells, 12,064 of them registers (run record: Closure pass). The floorplan stage counted 52,562 cells of
946,469 um2 after stripping the buffers that ABC adds, which with scan, a repair allowance of 11% and the macros set
W = 2,900.16 um at H = 3,008.88 um. The utilization target, the outline and the channel widths are derived above.

The RTL of the main line, with the repairs of the link deadline, short lines, the crop engine's rows, the BIST start,
abort and status, and the run counts of lines behind a backlog, synthesizes to 55,786 logic cells, 12,444 of them
registers, and 118,320 cells with the macros and the buffers and ties that ABC adds. The floorplan stage counts 55,765
cells of 988,331 um2, 4.4% more area than release 1.0's, on the same outline (run record: Release 1.2, build and
sign-off). The wider line sequence counts and run counts of release 1.2 added 108 registers and 480 logic cells.

The flow's synthesis is flat, and its statistics (``synth_stat.txt``) count the whole block as one module. The count by
unit below is therefore made by ``scripts/unit_cells.tcl`` from the RTL of the main line. It synthesizes the same RTL
with the libraries, don't-use list and ABC settings of ``flow/synth.tcl`` but keeps the hierarchy
(``read_slang --keep-hierarchy`` and no ``-flatten``), and ``scripts/unit_cells.py`` sums its statistics by unit. You
can make the table again with ``make unit-cells``, which writes it to ``build/unit_cells``. The run at commit 9367060
gives 59,064 logic cells and 12,558 registers, 5.9% and 0.9% more than the flat netlist, because no optimization crosses
a unit boundary there. Buffers, ties and macros are left out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Logic cells
     - Registers
     - Share
   * - Run linker, label table
     - 13,009
     - 1,828
     - 22.0%
   * - Run linker, other (with the run buffer wrappers)
     - 2,759
     - 561
     - 4.7%
   * - Run extractor
     - 10,903
     - 3,227
     - 18.5%
   * - Region store (with the record wrappers)
     - 8,766
     - 1,477
     - 14.8%
   * - Ring (with the ring wrappers)
     - 6,540
     - 1,344
     - 11.1%
   * - Crop engine
     - 7,125
     - 1,977
     - 12.1%
   * - Pixel input
     - 3,834
     - 1,150
     - 6.5%
   * - Control
     - 3,272
     - 470
     - 5.5%
   * - Close unit
     - 2,017
     - 367
     - 3.4%
   * - Memory BIST
     - 471
     - 84
     - 0.8%
   * - Test access port
     - 348
     - 67
     - 0.6%
   * - Reset synchronizers and clock muxes
     - 20
     - 6
     - 0.0%
   * - Total
     - 59,064
     - 12,558
     - 100%
