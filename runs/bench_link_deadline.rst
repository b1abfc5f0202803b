Bench: the link deadline with short line times
==============================================

The ``edges`` run now has three cases of line times shorter than 512 cycles, each after 24 blank lines, with
``patch_tready`` high:

* A line y of 128 one-pixel runs (pixel 16k + 3), then 6 one-beat lines and blank lines. Only 12 cycles pass from the
  end of line y to the end of line time y+6, so at least 116 runs count in LINK_DROP, and the regions that were linked
  go out at the start of line time y+8.
* The same with 40 runs and 7 one-beat lines.
* 3 full lines of the virus pattern (cell k of line y has pixels 0-1 and 4-5 set when (y + k) mod 3 is 0, pixels 1-4
  when it is 1), 10 one-beat lines of zeros and 12 blank lines, then 16 full lines with one isolated one-pixel region on
  every other line. Every one of these 8 regions must give its patch.

The model cannot tell which runs of a cut line were linked. The bench therefore takes any patch of the batches of the
virus case's cut lines, only patches of the model's batch for the batch that holds the 128 or 40 regions, counts neither
as LATE, and clears the counters once the cut lines' events have settled. On the RTL before the fix:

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
runs. A line that waits behind such a drain ends it first (``drain_stop``). ``accept_seq`` therefore never passes
``extract_seq``. The discard count is 7 bits, enough for the line being read and one end-of-line token in each place of
the pipeline. Assertions hold ``ahead`` to 4 and the discard count to that bound.

===================================================  ===============================  ============================
case (``edges`` run)                                 before                           after
===================================================  ===============================  ============================
128 runs, 6 one-beat lines: LINK_DROP                0                                127
128 runs, 6 one-beat lines: LATE, first header       2, 117 cycles                    0, 8 cycles
40 runs, 7 one-beat lines: LINK_DROP                 0                                14
40 runs, 7 one-beat lines: LATE, first header        10, 354 cycles                   0, 82 cycles
virus lines, 10 one-beat lines: later regions sent   0 of 8                           8 of 8
===================================================  ===============================  ============================

Open: with 7 one-beat lines, line y+1 is cut while line y is still being read, and the 25 runs of line y that are unread
at that point are dropped without a count, so LINK_DROP reads 14 where 39 runs were not linked. The bench reports this
figure and does not check it. A build with probes in the extractor (not kept) traced the 82 cycles to the first header
in that case. Lines y-3 to y were cut 0 to 4 cycles after their deadlines, but the linker took line y's end-of-line
token only 18 cycles after its cut (not traced further). The cut of line y+1 followed 4
cycles later, its end-of-line token was taken 26 cycles into line time y+8, and the first header came about 55 cycles
after that. Not checked: timing of the changed logic (no synthesis or layout after the change).
