Coverage and mutants of the testbench
=====================================

The signoff coverage and mutants checks run the twelve runs of the top-level testbench on the RTL. Before the changes
below, the mutants check caught 25 of 30 mutants over all modules, under the bar of 26. This record gives the survivors,
the tests that answer them, and what stays uncovered.

Survivors and their tests
-------------------------

Four survivors left one macro or every macro untested by the memory BIST: the MEN guard of ring bank 8 inverted, so
that its BIST enable is on only while the guard holds it off; ``bist_ren`` never raised; ``bist_en`` stuck at 0 in the
controller; and the BIST enable of run buffer 0 stuck at 0. A fault-free memory passes a BIST that reads nothing, so no
run could see them.

The macros now use the bench's own models (``tb/dpc_sram_models.sv``), named in ``signoff/dpc.toml`` and in
``tests/run_bench.sh``. Each is the kit's behavioral core behind a top module with the kit's pins. A bench package can
give any macro one stuck cell, whose word, bit and value follow from the macro number of MBIST_STATUS. Without a stuck
cell the models behave as the kit's functional models. The ``bist`` run now ends with five more BISTs: one with a stuck
cell in every macro, and four in the macros whose number has bit 0, 1, 2 or 3 set (masks 0xAAAA, 0xCCCC, 0xF0F0 and
0xFF00). MBIST_STATUS must show exactly the mask each time, so a skipped macro and a fail bit on the wrong macro both
show.

The entry_line survivor inverts bit 14 of the second entry of the linker's run queue on every cycle that the entry holds
its value. Only the end-of-line token's line number is used later, as the top row of the regions that start on that
line. The token waits in that entry behind a last run that merges several regions, and the line number is wrong when it
waits an even number of cycles. The ``merge`` run now has lines whose last run merges 2 to 9 regions, each with a speck
that starts on the same line, and the speck's patch header then carries a row 16,384 away.

The ``merge`` run also gained lookups right after a merge (a region around a speck, and merges with a region of two
runs, in both orders of creation), and the ``drops`` run gained batches stalled at their start, which reach the label
table's bypass and the crop engine's drop of a taken request. The ``bist`` run reads a DR scan that goes from
Capture-DR straight to Exit1-DR. The stalled batches found two faults of the crop engine, recorded in the line end run
record of the bench.

Figures
-------

The before figures are from ``signoff run signoff/dpc.toml --only lock,design,bench,coverage,mutants`` on the bench
before these tests. The after figures are from the same command with the new tests and the crop engine's line-end fix
(bench line end run record), where every run passes. The skid buffer column adds the ``drops`` phase of the survivor
below. Its runs and wall time are from ``signoff run signoff/dpc.toml --only bench`` and its mutants from ``signoff run
signoff/dpc.toml -j 4 --only bench,mutants``, its coverage from ``signoff run signoff/dpc.toml -j 4 --only
bench,coverage``.

===========================================  ===============  ==================  ===============
figure                                       before           after               skid buffer
===========================================  ===============  ==================  ===============
mutants caught, all modules (bar 26 of 30)   25 of 30         29 of 30            29 of 30
mutants caught, control logic (bar 14)       18 of 20         19 of 20            20 of 20
lines covered                                98.707% (2,443)  99.111% (2,453)     99.111% (2,453)
branches covered                             97.926% (897)    98.689% (903)       98.689% (903)
runs, all passing                            12               12                  12
wall time of the twelve runs                 20.6 s           24.8 s              26.1 s
===========================================  ===============  ==================  ===============

The wall times are signoff's own, on a machine shared with other jobs, so they move by about 20% between runs. The skid
buffer figure is the sum of the walltime lines of the twelve run logs of the bench check. Its ``drops`` run took 3.0 s,
and the new phase adds 108 us of simulated time to it.

Survivors left
--------------

The control draw's survivor inverted ``skid_user`` in the crop engine's header cancel (``cancel_header && skid_user``).
No run cancelled a header while the skid buffer held a beat. The ``drops`` run now has a phase for it, and the mutants
check catches the mutant there.

In four full batches the sink drops ``patch_tready`` on a late data beat of the 14th patch and holds it low until 6
cycles after the next line start. The 15th header is due in the cycle after the 14th patch's tlast beat is taken, so it
is not presented in its line time, and the request must be dropped whole with one LATE count. In two batches the stall
starts on the tlast beat, which leaves the 15th header in the skid buffer. In the other two it starts one beat earlier,
which leaves the header in the alignment stage and the tlast beat in the skid buffer. At each of the four line starts
the bench checks that the stalled beat is still on the output and untaken, at least 8 cycles after the stall began, with
one request of the batch left. The phase fails unless all four stalls get there and LATE rises by exactly 4. With the
stall released 20 cycles after it began, in a copy of the bench, the phase fails as it should (``stall across the line
end not in place at the line start``, four times).

The bench cannot see the skid buffer. A build of the bench with a probe on the crop engine (not kept) showed two header
cancels with the header in the skid buffer and the first data beat of the 15th patch in the alignment stage, and two
with the header in the alignment stage and the tlast beat in the skid buffer. With the mutant in a copy of the RTL, the
bench check fails in the ``drops`` run:

::

    fail run/test=drops: BENCH FAIL, after: ERROR 827309 ns (cycle 97331): unexpected patch header cx 17 cy 171 count 2 peak 219 height 1 (0x01db000200ab0011); batch of line 173 has 0 of 0 requests left

The cancelled header stays in the skid buffer and goes out alone when ``patch_tready`` rises. The two batches that stop
one beat earlier fail too, because the mutant then discards the tlast beat held in the skid buffer (``header beat inside
a patch, after 31 data beats``).

The two other survivors take away an asynchronous reset from a pipeline flop whose input is itself in reset, so the flop is
cleared at the first clock edge of any reset. The specification requires 8 ``clk_core`` cycles.

* ``ev_batch_drop`` in the close unit. If the reset meets an event in this flop, the event reaches BATCH_DROP two edges
  later and the synchronous clear removes it one edge after that. A read in that one cycle inside the reset returns the
  value before the reset plus that event, where the design loses it. The interface allows a read during the core
  reset to return the value before the reset or 0, and leaves open whether an event of the last cycle before the reset
  counts, so no test can tell the two apart.
* ``scan_valid`` in the run extractor. Every reader of the flop is held in reset until the flop has been cleared, so
  nothing outside changes.

In the skid buffer run the ``ev_batch_drop`` mutant survives again. The ``scan_valid`` mutant is not in that run's draw,
so the control draw has no survivor.

Not covered
-----------

Signoff finds 22 lines and 12 branches that no run reaches. The four lines that it prints are the bodies of the crop
and BIST branches below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Reason
   * - ``dpc_axil_regs.sv:283``, RUN_DROP saturation
     - RUN_DROP saturates only after 2^32 counts. No register presets a counter, so no short run reaches it.
   * - ``dpc_crop.sv:594``, line start on the slot of a row still being read
     - A header waits until every read of its first row is issued, and only the oldest row of a window (line y-16) is
       overwritten at the next line start. The case needs a request dropped at the line start while its first row is
       being read, for a region of 8 lines whose centroid row is its top row. No run builds it.
   * - ``dpc_mbist.sv:155``, ``rst_test_n`` while the start waits for a patch
     - No run aborts a BIST while the output holds a patch. Note that this branch releases the hold without clearing
       the datapath, while the interface says that after an aborted BIST the datapath restarts as after a BIST. The
       case is not simulated.
   * - ``dpc_mbist.sv:175``, ``rst_test_n`` in the settle cycles before March
     - The window is 4 ``clk_core`` cycles after the macros are taken. The abort in the ``bist`` run lands in March.
   * - ``dpc_mbist.sv:236``, default of the state case
     - The state register has 7 of 8 codes in use, and no input leads to the eighth.
   * - ``dpc_run_extract.sv:276``, a line whose extraction starts more than 8 line starts late
     - Extraction of line y is cut at the end of line time y+6, so with legal input no line starts that late.
   * - ``dpc_run_extract.sv:851``, ``869``, ``871``, ``875``, ``881``, ``883``, the late-link cut
     - These are the LINK_DROP paths. By the plan's budget, linking a line takes at most 383 cycles and a line time at
       least 512, so the cut needs input faster than one beat every other cycle, which the interface does not allow.
       Every run reads LINK_DROP as 0.

After the RTL repairs
---------------------

The repairs of the link deadline, short lines, the crop engine's row reads, the BIST start, abort and status, and the
LINE_NUMBER readback each added bench phases (run records: Bench, the link deadline with short line times; Bench, short
lines; Bench, patch rows and patch rate after LINE_NUMBER writes). ``make ci-bench`` at commit 3dd6cce
(``signoff run signoff/dpc.toml --only lock,design,bench,coverage,mutants``) then passed every group:

=============================================  ==========================
figure                                         after the repairs
=============================================  ==========================
mutants caught, all modules (bar 26 of 30)     28 of 30
mutants caught, control logic (bar 14)         19 of 20 (1 more proved equivalent)
lines covered                                  99.70% (2,618 of 2,626)
branches covered                               99.60% (1,001 of 1,005)
=============================================  ==========================

Two survivors are the missing resets of ``ev_batch_drop`` and ``scan_valid`` described above. The third holds the line
start at 1 in the enable of ring tag 0's clock gate (``dpc_ring.sv:81``). The tag then loads the line number in every
cycle of slot 0's line time, and that number is constant within a line time, so by reading the RTL the mutant changes no
output. The check's proof did not decide it in its time, so it counts as a survivor, and no test was added for it.

The uncovered branches are the counter saturation (``dpc_axil_regs.sv:296``), a line start on the slot of a crop row still
being read (``dpc_crop.sv:778``, a patch held by backpressure for more than a line time), ``rst_test_n`` in the settle
cycles before March (``dpc_mbist.sv:188``) and the default of the BIST state case (``dpc_mbist.sv:249``). The reasons given
above for the same cases still hold.
