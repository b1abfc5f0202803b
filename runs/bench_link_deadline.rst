Bench: the link deadline with short line times
==============================================

The ``edges`` run now has four cases of line times shorter than 512 cycles, each after 24 blank lines, with
``patch_tready`` high:

* A line y of 128 one-pixel runs (pixel 16k + 3), then 6 one-beat lines and blank lines. Only 12 cycles pass from the
  end of line y to the end of line time y+6, so at least 116 runs count in LINK_DROP, and the regions that were linked
  go out at the start of line time y+8.
* The same with 40 runs and 7 one-beat lines.
* 3 full lines of the virus pattern (cell k of line y has pixels 0-1 and 4-5 set when (y + k) mod 3 is 0, pixels 1-4
  when it is 1), 10 one-beat lines of zeros and 12 blank lines, then 16 full lines with one isolated one-pixel region on
  every other line. Every one of these 8 regions must give its patch.
* The virus case again, with LINK_DROP read before and after it (see Lines read after their entries).

The model cannot tell which runs of a cut line were linked. The bench therefore takes any patch of the batches of the
virus case's cut lines, only patches of the model's batch for the batch that holds the 128 or 40 regions, counts neither
as LATE, and clears the counters once the cut lines' events have settled. In the first two cases each linked run is one
region of the next batch, so the runs that were not linked are the runs sent less the requests of that batch and the
LATE, BATCH_DROP, LABEL_DROP and OVERSIZED counts over the case, and the bench checks LINK_DROP against that figure
exactly. On the RTL before the fix (with the bench as it was then):

::

    LINK_DROP 0, LATE 2, 13 of the model's 15 requests of the next batch came out, the first 117 cycles into its line time
    ERROR 372253 ns (cycle 43795): LINK_DROP 0 after the cut line of 128 runs, want at least 116
    LINK_DROP 0, LATE 10, 5 of the model's 15 requests of the next batch came out, the first 354 cycles into its line time
    ERROR 492477 ns (cycle 57939): LATE 10 after the cut line of 40 runs, want 0
    LINK_DROP 128 after the cut lines, 0 patches of their batches
    ERROR 1037344 ns (cycle 122040): 0 of 8 regions after the cut lines gave their patch

Diagnosis
---------

The extractor cut a line only in a line-start cycle, only the oldest line that the linker had not accepted
(``accept_seq``), and skipped the cut, with no retry, while ``cut_done`` was set or an end-of-line token was accepted in
that cycle. In the first case the blank lines before line y took the cuts of line starts y+4 to y+6 one at a time, and
line y was linked whole in line time y+7. In the virus case the cuts sent end-of-line tokens for lines that the extractor
had not begun, so ``accept_seq`` ran ahead of ``extract_seq``, ``ahead`` wrapped and ``begin_line`` never fired again.
The 3-bit discard count could wrap as well.

Fix
---

``overdue`` registers the deadline test of the oldest unaccepted line in every cycle, and a cut is made in any cycle in
which it holds, one line after another as the linker accepts each end-of-line token (``cut_due``, ``cut`` in
``rtl/dpc_run_extract.sv``). A cut line that the extractor has not finished issuing is begun at the cut if needed and
counted as extracted there (``drain_start``, ``draining``), and its remaining words are read only to count its dropped
runs. ``accept_seq`` therefore never passes ``extract_seq``. The discard count is 7 bits. Assertions hold ``ahead`` to 4
and the discard count to the lines in the pipeline and the queue.

Cuts that meet a drain
----------------------

With 7 one-beat lines the first fix still lost a count. Line y+1's deadline passed 2 cycles after line y's, while line y
was still read for its count, and the cut of line y+1 stopped that reading first. The 25 runs of line y that were unread
at that point were dropped without a count: LINK_DROP read 14 where 39 runs were not linked. With the bench's exact check,
the run on that RTL failed:

::

    LINK_DROP 14, LATE 0, 1 of the model's 15 requests of the next batch came out, the first 82 cycles into its line time
      40 runs sent, 1 linked, 39 not linked
    ERROR 494007 ns (cycle 58119): LINK_DROP 14 after the cut line of 40 runs, 39 of them not linked

The reader now keeps its own line count (``read_seq``) beside ``extract_seq``. A line whose deadline passes while an
earlier cut line is being read is cut at once (``cut_queued``): it counts as extracted, files its line number in the line
table at the cut (``table_load``, with the line information read at ``extract_seq`` while the reader is busy), and waits
in the queue between ``read_seq`` and ``extract_seq``. The reader begins each queued line as soon as it is free, reads it
only to count its runs, and files no line number for it. The cut line's end-of-line token is discarded as before.

=====================================================  ===============  ================  ===============
case (``edges`` run)                                   before           after first fix   now
=====================================================  ===============  ================  ===============
128 runs, 6 one-beat lines: LINK_DROP (not linked)     0 (127)          127 (127)         127 (127)
128 runs, 6 one-beat lines: LATE, first header         2, 117 cycles    0, 8 cycles       0, 6 cycles
40 runs, 7 one-beat lines: LINK_DROP (not linked)      0 (39)           14 (39)           39 (39)
40 runs, 7 one-beat lines: LATE, first header          10, 354 cycles   0, 82 cycles      0, 82 cycles
virus lines, 10 one-beat lines: LINK_DROP              128              6                 383
virus lines, 10 one-beat lines: later regions sent     0 of 8           8 of 8            8 of 8
=====================================================  ===============  ================  ===============

The first header of the 128-run case comes 6 cycles into its line time with the bench's added counter reads on either
RTL, against 8 before them. The last column is from the ``edges`` run of ``tests/run_bench.sh``, which passes all 12 runs
(34.2 s of wall time on the shared machine, against 41.9 s before the change under a heavier load).

Lines read after their entries
------------------------------

In the virus case line y (the first virus line) was cut after 9 cycles of reading, and lines y+1 to y+6 were cut within
the next 50 cycles and queued. Reading the rest of line y took about 290 cycles, and by then the pixel input had refiled
the entries of the queued lines (line starts had moved 12 lines past line y+1). The reader began them with no groups,
so the runs of the other two virus lines, about 128 each, were dropped without a count: LINK_DROP read 128 where at
most about 10 of the 383 runs can be linked in line times y+4 to y+8.

The pixel input now counts the runs of each line as it is written, up to 128, and files the count with the line's entry.
When an entry is refiled before the extractor has begun its line (``unread`` in ``rtl/dpc_run_extract.sv``), queued or
not, the count goes into the pending link drops, and the line is cut in its turn with no runs. Link drops now go out up
to 7 a cycle, since lines of 128 runs can come faster than one run a cycle. The ``edges`` run has a fourth case for this,
the virus input again with LINK_DROP read before and after it and 4 isolated regions after it:

::

    before:  ERROR 1158860 ns (cycle 136337): LINK_DROP rose by 128 for the 383 runs of the queued cut lines, want at least 359
    after:   LINK_DROP rose by 383 for 383 runs, 0 patches of their batches
             4 of 4 regions gave their patch

The bench checks 359 to 383 there, not the exact figure, since the virus runs merge and no run count follows from the
requests.

Open
----

A bench probe (not kept) sent 16 blank lines, three full lines of N one-pixel runs, 10 one-beat lines and 12 blank
lines, with ``patch_tready`` high. With N = 1024, RUN_DROP rose by 896 where the port interface (Runs) gives 2,688: the
runs past the 128th of the two lines that are never read counted nowhere. That is mended, with a bench phase (run
record: Bench, run counts of lines behind a backlog). The same probe found that such a line's end-of-line token carries
the number of the line whose entry replaced its own (lines 17 to 20 carried 25 to 28). No patch or counter showed it: a
line loaded from a refiled entry has no run linked, and the close unit reads a line's number only as the top of a
region. This is not mended.

The port interface (Throughput and latency) now states that after line times shorter than 512 cycles the first request
of a batch is taken as soon as the close unit has written it. The trace below shows why. The first header of the batch
of line y's regions comes 82 cycles into line time y+8 with 7 one-beat lines. A
build with probes in the extractor, linker and close unit (not kept) traced it on the RTL before these changes, cycles
counted from the start of the run:

* Lines y-3 to y-1 are blank full lines that the extractor can begin only in line times y+1 to y+3, which are 2 cycles
  each. Lines y-3 and y-2 were still in the extractor's pipeline at their deadlines and were cut, and the linker took the
  end-of-line tokens of the three lines at cycles 52601, 52604 and 52606.
* Each line end holds the linker for 12 cycles: ``link_line_end`` sets ``batch_outstanding``, and the linker starts no
  other line end until the close unit has scanned that batch (``batch_scanned``), which comes after the region store's
  END operation and the close unit's ``done_ack``, 11 cycles after the line end. Line y-2's and line y-1's tokens filled
  the linker's two-entry input queue.
* Line y was cut at cycle 52608, on time. A run of line y stood in the output register and went in at 52615, and the
  end-of-line token went in at 52627, when the linker started line y-1's line end. The cut of line y+1 followed at
  52631 and its line end at 52650. The close unit committed the batch of one region at 52677, and the header came at
  52688.

The wait on ``batch_scanned`` is what keeps the closing sets of two batches apart in the label
table, so a shorter line end needs a second closing set or a shorter END path through the region store and close unit.
As long as each line end takes 12 cycles, line times shorter than that leave the linker further behind on every line,
whether lines are cut or not. A batch whose line is linked only by a cut at the start of its line time cannot have its first request taken within 2
cycles of the line time's start either: the close unit takes 12 cycles a region and commits the batch after its last one, so 15 regions need about 180 cycles before the first
header. The bench checks the first header of a cut line's batch only in the 128-run case (10 cycles at most), where
line y+1 is not cut.

The changed logic is timed in release 1.1's layout, whose sign-off passes (run record: Sign-off of the repaired RTL).
