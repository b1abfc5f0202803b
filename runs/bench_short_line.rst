Bench: runs of a line that ends early
=====================================

The ``edges`` run now sends a line of 200s, 23 blank lines and then a line of one beat (pixels 3 to 7 at 200) in the
same ring slot, followed by blank lines. It repeats the one-beat line as the first line after a BIST, when the slot
holds March C- data. The port interface leaves the missing pixels of such a line unset, so the only region is the run 3
to 7 (cx 5, count 5). The model now takes a line's beat count, forms runs only from the pixels that were sent, and
leaves the missing columns out of the compare of patch rows. On the RTL before the fix the run failed:

::

    ERROR 242484 ns (cycle 28528): unexpected patch header cx 17 cy 48 count 29 peak 200 height 1 (0x01c8001d00300011); batch of line 49 has 1 of 1 requests left
    ERROR 785795 ns (cycle 92447): unexpected patch header cx 17 cy 0 count 29 peak 200 height 1 (0x01c8001d00000011); batch of line 1 has 1 of 1 requests left

Diagnosis
---------

The pixel input keeps one occupancy bit for each 32-pixel group and no line length. The extractor read all four words
of the occupied group 0 and thresholded words 1 to 3, which the short line never wrote. They still held the line of
200s, or the March data, so the run went on from column 3 to 31.

Fix
---

The pixel input files the last word that each line wrote with its occupancy bits (``stored_last_word``, offered as
``info_last_word``), and the extractor ends the group of that word there (``line_last_word`` and ``group_end`` in
``rtl/dpc_run_extract.sv``). Only that group can end early, since no later group of the line is occupied. The
comparison is between registers and does not touch the read data path into ``capture_mask``.

=================================  ==========================  ==========================
case (``edges`` run)               before                      after
=================================  ==========================  ==========================
one-beat line over a line of 200s  cx 17, count 29 (run 3..31)  cx 5, count 5
one-beat first line after a BIST   cx 17, count 29              cx 5, count 5
=================================  ==========================  ==========================

Not checked: a short line of more than one beat whose last word is in the middle of an occupied group, which no run
sends. The changed logic is timed in release 1.1's layout, whose sign-off passes (run record: Sign-off of the repaired RTL).
