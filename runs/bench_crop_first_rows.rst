Bench: rows behind the first row of a patch
===========================================

The ``wrap`` run gained a phase with ``patch_tready`` high. Its first case has lines 0 to 24 numbered in order and line 25
numbered as line 19 again, with one pixel at column 100 on lines 24 to 29. The region (cy = Y + 2 of batch line 30) is the
batch's only request, taken at the start of line time 37. Its row 0 (line 24) is sent as 0 by its tag and counted in STALE,
and row 1 (line 25) lies in the bank that line 37 is written to. Six random cases follow, with jumps, region heights and
columns drawn so that 0 to 4 stale rows, or rows with pixels, come ahead of the row in the bank being written, in the first
and later requests of a batch. On main's RTL the wrap run printed, with ``+max_errors=100000``:

::

    ERROR 914528 ns (cycle 107592): patch cx 100 cy 162 count 6 peak 249 height 6 without backpressure took 35 cycles, first idle cycle before data beat 3 (4 stale rows, patch_tready last low 23825 cycles before its header)
      1 patch, header 7 cycles after the line start, patch of 35 cycles, first idle cycle before data beat 3, 4 stale rows
    ERROR 1073733 ns (cycle 126322): patch cx 916 cy 186 count 7 peak 204 height 7 without backpressure took 35 cycles, first idle cycle before data beat 3 (7 stale rows, patch_tready last low 42555 cycles before its header)
    ERROR 1108549 ns (cycle 130418): patch cx 503 cy 194 count 2 peak 223 height 2 without backpressure took 35 cycles, first idle cycle before data beat 3 (10 stale rows, patch_tready last low 46651 cycles before its header)
      15 patches, header to header 33..35 cycles, first header at most 8 cycles after the line start

The bench's check of every patch without backpressure caught each case once the input existed. No earlier phase put a
stale row, or a row with pixels, right ahead of the row in the bank being written at the start of a patch that is taken at
the line start.

Diagnosis
---------

The header waited only for the first row that is read: for its reads when the row holds pixels, and only until its lane
had passed it when the tag sends it as 0. The row behind it gets its first beat 2 cycles after the first row's, and the
row after that 4 cycles after. The first request of a batch puts its rows into buffers one a cycle from the take, and a
row in the bank being written gets every other cycle of that bank, so its first two reads come as late as the 5th cycle
after the take. With a stale row 0 the header went out 4 cycles after the take, and data beat 2 was due before row 1's
words had arrived. The same happened with a row 0 that holds pixels in another bank (header 4 cycles after the take),
as in the third error above. Two stale rows ahead of such a row left it one cycle short.

Fix
---

In ``rtl/dpc_crop.sv`` the header also waits until the next row of the patch has the reads of its first beat granted and
the row after it its first read. The bank being written serves a row at least every other cycle, so the remaining reads
of these rows then arrive in time for their beats. A row that its tag sends as 0 has every read marked issued once the tag
is checked, so it passes at once. At the line start the header is then issued at most 6 cycles after the take and presented within
8 cycles of it, and a later request still has its rows read ahead of its take.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Main's RTL
     - After the fix
   * - Stale row 0, row 1 in the bank being written
     - header 7 cycles after the line start, patch of 35 cycles
     - header 9 cycles after the line start, patch of 33 cycles
   * - Six random cases, 15 patches
     - 2 patches of 35 cycles, header to header 33 to 35 cycles
     - header to header 33 cycles, first header at most 9 cycles

All twelve runs pass with ``tests/run_bench.sh`` (built with 3 make jobs): 47.4 s of runs, the wrap run 4.5 s, against
46.4 s and 2.8 s before the new phase, both measured while a layout run shared the machine. The phase adds about 440 us of
simulated time to the wrap run. ``signoff run signoff/dpc.toml --only design,bench,coverage`` passes, with 99.7% of lines
and 99.6% of branches covered, and the front unit testbench (``tests/unit/run_front.sh``) passes with a worst header
latency of 7 cycles from the take. The mutants check was not run on this branch alone. The release run of release 1.1
(run record: Sign-off of the repaired RTL) passes mutants, 29 of 30 and 19 of 20 in control, and times the changed
header condition in its layout.
