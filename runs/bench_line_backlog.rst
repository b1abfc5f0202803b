Bench: run counts of lines behind a backlog
===========================================

Two defects of release 1.1 left runs of lines that are never linked out of the counters (integration notes, Defects of
release 1.1). Commit 9367060 mends both, and the ``edges`` run has three new phases for them, each after 24 blank lines
with THRESHOLD 0x20 and ``patch_tready`` high:

* ``deadline_burst(300)``: the three virus lines of input A (cell k of line y has pixels 0-1 and 4-5 set when
  (y + k) mod 3 is 0, pixels 1-4 when it is 1; 129, 127 and 128 runs, so 383 below the limit and one 129th), then 300
  one-beat lines with pixels 0, 2, 4 and 6 set (four one-pixel runs each, a line start every 2 cycles) and 12 blank
  lines. The linker takes at most one run a cycle, and a run of line k can be linked only by the end of line time k+6,
  so apart from the last six one-beat lines (24 runs) every linked run is linked in the 604 cycles between the first
  one-beat line's start and the first blank line's start. At most 644 of the 1,583 runs below the limit can be linked,
  and the bench wants LINK_DROP to rise by 939 to 1,583 and RUN_DROP by exactly 1.
* ``deadline_burst(600)``: the same with 600 one-beat lines, 2,783 runs, LINK_DROP 1,539 to 2,783.
* ``unread_run_drop``: three full lines of 1,024 one-pixel runs (every other column set), ten one-beat lines of zeros
  and 12 blank lines. Lines A+1 and A+2 are refiled before the extractor gets to them. RUN_DROP must rise by exactly
  2,688 (896 a line), and LINK_DROP by 256 to 384.

Each phase then sends 8 full lines with 4 isolated one-pixel regions, all of which must give their patch, and checks
every counter against the model.

Runs
----

``signoff run signoff/dpc.toml --only bench`` with this bench, on the RTL of release 1.1 (commit 12a2e54) and on commit
9367060. On release 1.1's RTL 16 of 17 bench items passed; the ``edges`` run failed:

::

    LINK_DROP rose by 900 for 1583 runs, RUN_DROP by 1
    ERROR 1371683 ns (cycle 161375): LINK_DROP rose by 900 for the 1583 runs of the cut lines, want 939 to 1583
      4 of 4 regions gave their patch
    LINK_DROP rose by 1552 for 2783 runs, RUN_DROP by 1
      4 of 4 regions gave their patch
    RUN_DROP rose by 896, LINK_DROP by 384, for 3 lines of 1,024 runs
    ERROR 1796717 ns (cycle 211379): RUN_DROP rose by 896 for 3 lines of 1,024 runs, want 2688
      4 of 4 regions gave their patch

On 9367060 all 17 items passed (``PASS  bench  17 of 17 items passed, 97 s``):

::

    LINK_DROP rose by 1576 for 1583 runs, RUN_DROP by 1
      4 of 4 regions gave their patch
    LINK_DROP rose by 2783 for 2783 runs, RUN_DROP by 1
      4 of 4 regions gave their patch
    RUN_DROP rose by 2688, LINK_DROP by 384, for 3 lines of 1,024 runs
      4 of 4 regions gave their patch

The 600-line phase does not fail on release 1.1's RTL: 1,552 lies inside the bound that the port interface gives for
it. It stays in as a second length of the burst; it is no test of the defect.

A first version of the burst phase wanted RUN_DROP to stay 0, on the belief that no virus line holds more than 128 runs.
It rose by 1 on both RTLs, and counting the pattern gives 129 runs for the first virus line, so the check wants 1.

Diagnosis
---------

LINK_DROP, as traced in ``rtl/dpc_run_extract.sv`` of release 1.1: line A is cut at its deadline and read on for about
300 cycles to count its runs, while line starts come every 2 cycles, so the 8-bit lag (line sequence less read sequence)
passed 128. The unread test required a lag below 128, so every line refiled past that counted nothing. Cuts stopped once
the deadline lag (line sequence less accept sequence) reached 128, and the extractor stayed idle until the lag wrapped
through 255 to 0, and then took the line 256 line starts further on as its next line: 256 lines were neither cut nor
counted. Each line end holds the linker for about 12 cycles (run record: Bench, the link deadline with short line times),
so during a stream of one-beat lines the accept sequence falls behind by about 5 line starts in 12 cycles whatever the
extractor does; the wide counts are needed for that too.

RUN_DROP: the pixel input filed a run count capped at 128 with each line's entry, and the extractor counted a line that
is refiled unread only in LINK_DROP, from that count. Runs past the 128th of such a line counted nowhere.

The mend: the pixel input counts line starts in 16 bits and files each line's full run count (11 bits, at most 1,024).
The extractor's read, extract, load, accept, peel and cut counts, the lag, the deadline lag and the discard count are 16
bits, and the unread and deadline tests no longer look at a sign bit. An unread line's runs up to the 128th go to
LINK_DROP and the rest to RUN_DROP through a 13-bit pending count that passes on up to 7 a cycle.

A build of this bench with a print in the extractor (not kept) showed the backlog in the 300-line phase: at 1,333,161 ns
the line sequence was 304, the accept sequence 174 and the read sequence 151, a deadline lag of 130, past the reach of the
old 8-bit counts.

Not covered
-----------

* The counts hold a backlog of 32,767 line starts (plan, Line schedule). No bench phase comes near it; it takes about
  79,000 cycles of 2-cycle line times in a row.
* The run sequence to the linker and the crop engine's line sequence stay 8 bits. That no request reaches the crop engine
  128 or more line starts after its batch's line rests on reasoning (plan, Line schedule), with no assertion or test.
* An unread line's end-of-line token still carries the number of the line whose entry replaced its own (run record:
  Bench, the link deadline with short line times, Open). No port shows it.
