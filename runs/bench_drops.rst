Bench: the drops run on the first complete RTL
==============================================

The first run of the top-level testbench on the complete RTL (commit 38f022c, ``tests/run_bench.sh``) passed eleven of
its twelve runs. The ``drops`` run failed on three faults of the design:

::

    test=drops             FAIL      1.4 s  ERROR 105200 ns (cycle 12377): first header of batch 17 presented 56 cycles after its line time started

Cause
-----

* The crop engine took each window row's ring slot from the difference of line numbers to the current line. After a
  write of LINE_NUMBER the numbers no longer count line starts, so rows were read from the wrong slot and sent as stale
  (STALE read 48 where the specification gives 26).
* The extractor's link-deadline mark was reset to 0 and compared with the 8-bit line sequence number. From the 129th
  line start after reset or after the last cut, every run was dropped as a link drop until the sequence wrapped
  (LINK_DROP read 2, and one region never existed).
* Runs beyond the 128th of a line were peeled at one run a cycle, so a line of 1,024 one-pixel runs took over 1,000
  cycles and every later batch started late (first headers 143 to 357 cycles into their line time, requests dropped as
  LATE).

Fix
---

Commit 97eaf82 maps each row by line starts (the batch line's slot plus the row distance, with the batch line's number
taken from the pixel input), lets the deadline mark follow the extractor whenever no cut is pending, and counts runs
beyond the 128th a word per cycle (RUN_DROP adds up to 5 a cycle).

====================================  ===============  ===============
figure (``drops`` run)                before           after
====================================  ===============  ===============
result                                FAIL             pass
STALE                                 48               42 (26 + 16 rows of the region across the second write)
LINK_DROP                             2                0
cycles to extract a 1,024-run line    over 1,000       360 to 409
whole bench, 12 runs                  11 pass          12 pass, 14.8 s
====================================  ===============  ===============

Not checked: back-to-back 1,024-run lines without a blank line between them were reasoned about, not simulated.
