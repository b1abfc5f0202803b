Bench: patch rows and patch rate after LINE_NUMBER writes
=========================================================

The ``wrap`` run gained four phases that write LINE_NUMBER in every line, and the ``drops`` run one. Three of them send
full lines with 15 one-pixel regions a line and ``patch_tready`` high, with line k numbered k + (k mod 2) (``pairs``), or
with a row whose tag matches in the bank being written at row 3 or row 0 of every fifth batch (``bank row 3`` and
``bank row 0``). The fourth numbers the odd lines 22 below the even ones and stalls the output for 34 to 42 cycles at each
line start, so that row 15 of a patch is line y-16 and the 15th patch of a batch runs into line time y+8. The ``drops``
phase numbers every line 100 above the last and stalls the output across the end of line time y+7 (40 to 59 cycles before
it until 10 cycles after it). On main's RTL the wrap run printed, with ``+max_errors=100000``:

::

    ERROR 190872 ns (cycle 22456): patch cx 207 cy 18 count 1 peak 37 height 1 without backpressure took 34 cycles, first idle cycle before data beat 8 (5 stale rows, patch_tready last low 23423 cycles before its header)
    ERROR 469587 ns (cycle 55246): first header of batch 83 presented 11 cycles after its line time started
    ERROR 473862 ns (cycle 55749): 1 requests of batch 83 dropped as LATE without backpressure
    ERROR 585714 ns (cycle 68908): patch cx 17 cy 89 count 1 peak 239 height 1 beat 31 (row 96, columns 9..16): got 0000000000000000, want 020c0a00091b0304
    ERROR 752815 ns (cycle 88567): after the oldest rows at the line end: STALE reads 10044, want 10030..10030

and the drops run:

::

    ERROR 1351402 ns (cycle 158989): after stale patches dropped as LATE: STALE reads 4561, want 4560..4560

Diagnosis
---------

* The crop engine read the 16 rows of a patch in order, two ahead of the output, and sent a row as 0 with a STALE count
  when a line start hit its slot before its last read. The slot of line y-16 is rewritten in line time y+8. Without
  LINE_NUMBER writes that row is row 0, read before the header. In the fourth phase it is row 15, read about 25 cycles
  after the header, so the last patch of a batch lost it.
* The row in the bank being written (line y-5) gets every other cycle of its bank. The read-ahead began at beat 28 of the
  previous patch and covered this row only from row 4 on, which holds while cy <= Y - 1. After the renumbering it was
  row 3 (``pairs``, ``bank row 3``) or row 0 (``bank row 0``). Rows outside the ring took row buffers, and rows that the
  tag check sends as 0 issued their reads and waited for them.
* A first row in the bank being written took its reads from the third cycle after the line start, so the header came
  11 cycles after the line start, one cycle outside the port interface.
* STALE was counted at a row's first beat. A request dropped at the line start with its header in the skid buffer and
  data beat 0 in the alignment stage had already been counted.

Fix
---

In ``rtl/dpc_crop.sv`` the rows that the ring can hold are found as one run when a request starts, and only they take
row buffers, read from the oldest on. The header waits for the reads of the first of them. A row sent as 0 by its tag
issues no further reads, and its buffer is reused once its lane has passed it and no read is returning. A row goes into
a buffer in the cycle that releases it. The rows of the head request start as soon as those of the patch on the output
are all in buffers, ahead of its take, which stays at beat 28 of that patch, so that its header still comes 7 cycles
after the take. A line start before the take drops those rows, and the request goes as LATE. At the line start the first
request is taken in that cycle and its first row goes into a buffer at once, from registers computed in the line time
before with the batch line's number from its slot tag. STALE is counted at a row's second beat.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Phase
     - Main's RTL
     - After the fix
   * - ``pairs``, 24 lines
     - 155 errors, header to header 33 to 34 cycles
     - 360 patches, 33 cycles, first header at most 7 cycles
   * - ``bank row 3``, 20 lines
     - 43 errors, header to header 33 to 34 cycles
     - 300 patches, 33 cycles, first header at most 7 cycles
   * - ``bank row 0``, 20 lines
     - 52 errors, first header 11 and 17 cycles, 3 LATE
     - 300 patches, 33 cycles, first header at most 9 cycles
   * - Odd lines 22 below, stalled
     - 14 rows of line y-16 sent as 0, STALE 14 too high
     - 135 patches with the row of line y-16, no error
   * - Stale patches dropped as LATE
     - STALE one too high
     - STALE equal to the stale rows of the sent patches

All twelve runs pass with ``tests/run_bench.sh`` in 29.9 s of runs (28.5 s before the new phases), and the front
unit testbench (``tests/unit/run_front.sh``) passes with a worst header latency of 7 cycles from the take. A synthesis of
``dpc_crop`` alone with the flow's script at the slow corner, with ideal wires and 1.0 ns input delays, gave these
figures (OpenSTA, not kept):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Main's RTL
     - After the fix
   * - Cells (registers)
     - 6,720 (1,895)
     - 7,790 (1,949)
   * - Worst path, register to register
     - 3.38 ns
     - 4.37 ns
   * - Worst path, inputs to register
     - 3.94 ns
     - 4.81 ns
   * - Ring read data to row buffer word
     - 1.00 ns
     - 1.00 ns
   * - Registers to ``crop_tag_slot``
     - 1.31 ns
     - 2.20 ns
   * - Registers to ``req_ready``
     - 3.19 ns
     - 3.10 ns

The changed logic is timed in release 1.1's layout, whose sign-off passes (run record: Sign-off of the repaired RTL).
Not checked: a patch held by backpressure for more than a line time can still lose rows whose slots are rewritten,
which are then sent as 0 and counted in STALE, and no run holds the output that long within a patch.
