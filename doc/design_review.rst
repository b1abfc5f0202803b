========================
Hauyne-DPC design review
========================

Before design work, the plan of Hauyne-DPC was worked through concrete cases (area and pin counts against the floorplan,
timing budgets, clock and power plans, and the design's own hazards), and its budgets were recomputed. Each row below is a
case that failed on the plan as first written, with the fix now in the plan and the test or run that covers it. Bench runs
are named by their ``+test=`` argument.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two previous-line runs of one region with label 1 lose a merge to label 0. Label 1 is freed, a new speck on the same
       line takes it, and a later run that touches the second old run joins the speck instead of region 0.
     - high
     - A merge loser returns to the pool only when the linking of the next line has finished. Held losers count against
       ``LABELS``.
     - ``+test=merge``, assertion that no label held in a run buffer is free
   * - 2
     - 128 one-pixel runs in columns 1,792 to 2,047: 224 empty words read one a cycle plus 383 linker steps and up to 90
       crop reads on the extractor's bank need 600 to 700 cycles a line against 512, and the lag grows until batches miss
       line time y+7.
     - high
     - Occupancy bit for each 32-pixel group (threshold latched per line), extractor reads only occupied groups, run FIFO,
       extraction of line y from y+4 to the end of y+6, remaining runs dropped and counted if linking is late.
     - ``+test=cluster``
   * - 3
     - 65,536 mod 24 = 16, so after line 65,535 (slot 15) line 0 went to slot 0 and overwrote line 65,520 after 16 line
       times. Patches lost rows for about 23 line times, once every 0.29 s at the full rate.
     - medium
     - Slot, bank and half from their own counters (modulo 24, 12 and 2), a line tag for each slot, differences modulo
       65,536.
     - ``+test=wrap`` (line number started near 65,500), property next slot = (slot + 1) mod 24
   * - 4
     - A row starting at cx-8 spans 3 words for 7 centroids in 8, so a patch needs 48 reads and one bank up to 90 a line. At
       one read a cycle only 10 patches fit a line time.
     - medium
     - Reads to up to three banks a cycle, two rows read ahead, bank budgets of 90 crop reads.
     - ``+test=sustained`` with every centroid unaligned
   * - 5
     - With H = 2.8 mm the ring column left 74 um a channel after a 55 um corridor, too few tracks for about 240 nets at
       each mouth (366 with 64-bit BIST buses) before halos and straps.
     - medium
     - H from the column (100 um channels, 70 um corridor, H about 3.0 mm, W about 2.4 mm), BIST data from two nets a
       macro, BIST bit mask tied high.
     - Floorplan trial (runs/floorplan_trial.rst): no overflow, 187 to 205 nets at a channel mouth, 122 in the corridor
   * - 6
     - An 8-line region holds its label for 9 line walks, so 15 closures a line of such regions need about 135 labels,
       more than 128.
     - medium
     - The specification states the label envelope for the chosen ``LABELS``, and the sustained workload stays inside it.
     - ``+test=sustained`` reading LABEL_DROP, a run with taller regions showing where the envelope ends
   * - 7
     - BIST started at the full input rate puts a macro access in the cycle before or after the A_BIST_EN change, against
       the data sheet, and afterwards the ring and records hold March data still marked valid.
     - medium
     - Datapath held idle before BIST, wrappers hold the memory enables low around every A_BIST_EN change, controller idles
       before any change (abort too), restart as after ``rst_core_n``.
     - ``+test=bist`` (start during traffic, ``rst_test_n`` during BIST), wrapper assertion on the enables
   * - 8
     - A region on lines 93 to 100 has age 8 when its closure is found after line 101, so testing "age 8 means oversized"
       at close dropped an allowed 8-line region.
     - low
     - The oversized flag is set when a run is added at an age of 8 or more.
     - ``+test=drops`` and ``+test=wrap`` (8-line regions give a patch, 9-line regions count in OVERSIZED)
   * - 9
     - In a power-virus line the record read port is busy 255 to 382 cycles, and queue reads behind it push patch starts
       past the end of the line time.
     - low
     - Crop queue reads first on the record read port, then the close unit, then record operations.
     - ``+test=virus``, LATE stays 0 with the output saturated
   * - 10
     - With taps at 1/6, 1/2 and 5/6 of the south and west edges, the inner corner is not the point farthest from a tap.
     - low
     - The plan names the arm ends as the far points.
     - Drop maps of the virus and sustained workloads (``make drop-maps``, ``scripts/drop_map.py``), location of the
       maximum on each rail. Run on the final layout of the clean build at the frozen RTL (closure pass run record):
       with the virus workload (108.39 mW) the maximum falls at the east end of the lower arm on both rails, over the
       record macro ``u_store.rec[0]`` (VDD 13.92 mV, 1.16%, at 2,847.9, 362.8 um; VSS 13.14 mV, 1.10%, at 2,821.2,
       362.8 um), not at the inner corner; with the sustained workload (106.59 mW) at the same points (11.01 and
       10.77 mV). Both are within 1.6%. The frozen pass's maps, 111 and 84 mV along whole rails of the lower arm,
       came from a grid fault since fixed (power grid run record).
   * - 11
     - A macro's clock pins and 64 capture registers are 65 sinks on one net against a fanout limit of 8.
     - low
     - One clock subtree for each macro.
     - Sign-off fanout check, skew script (``make clock-report``). Run on the final layout of the clean build at the
       frozen RTL (closure pass run record): the clock tree stage builds a subtree for each of the 16 macros, and
       sign-off's fanout items pass in every mode and corner. The skew script passes at the fast corner (clk_core
       skew 0.353 ns, insertion 1.349 ns) and misses at the slow one (clk_core skew 0.671 ns against 0.6 ns, insertion
       3.095 ns against 3.0 ns).

Later reading of the plan
=========================

A second pass over the revised plan found four more cases. Their fixes are in the plan and the port interface.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The close unit reads a region's record for batch y while merges of line y into it are still queued, so the patch
       carries the count and centroid of the region without its merged part.
     - high
     - Every record operation of line y is applied before the close unit reads any record for batch y.
     - ``+test=merge`` (a comb of one-pixel runs joined by one full-width run, 95 merges at 96 labels)
   * - 13
     - A legal line of 128 runs with all 64 groups occupied needs about 560 cycles with a 16-entry run FIFO, because
       extraction and linking then run in series.
     - high
     - 64-entry run FIFO, and the extractor starts the next line while the linker drains it.
     - ``+test=merge`` (12 lines of one long run and 127 one-pixel runs at full rate, no drop), ``+test=cluster``
   * - 14
     - A region that becomes 9 lines tall through a merge keeps the winner's age and flag, misses its oversized flag and
       gets a patch.
     - medium
     - A merge ORs the two oversized flags, takes the larger age and tests the merged height.
     - ``+test=drops`` (9 lines only through a merge, in both orders)
   * - 15
     - ``rst_core_n`` alone clears a counter asynchronously while the ``clk_axil`` domain captures it, and ``rst_axil_n``
       alone changes THRESHOLD at an edge the core does not expect.
     - medium
     - Registers that feed the other synchronous domain clear synchronously from a fully synchronized copy of their reset.
       Their inputs from logic with an asynchronous reset pass a capture register first, and a multi-bit input (the line
       number) is taken only if it still matches its capture one cycle later.
     - ``+test=resets`` (resets swept over the cycles of each transfer), AXI4-Lite unit bench (``rst_core_n`` 1 ns before a
       ``clk_axil`` edge), ``make unit-crossings`` (``rst_core_n`` swept in 0.25 ns steps over the line number's capture
       edges, with the clear reaching the two bytes of the number 0.4 ns and 2.0 ns after the pin). Simulation cannot show
       a metastable capture, so the structure is what covers that case.

Clock plan for release 1.1
==========================

The clocking section of the plan was rewritten for release 1.1 (trees drawn for power, no padding of ``clk_core``), and
the new section was worked through with the requirements and the plan alone. Each row is a case that the section as
first written left open or got wrong. Where the fix is not in the design, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - In shift, ``clk_test`` takes the corridor and then the core tree, so its insertion delay is the corridor's delay
       plus the core tree's. The section gave neither, and a core tree built to 2.7 ns would put shift over 3.0 ns.
     - high
     - The plan gives the corridor's delay (about 0.4 ns at slow) and holds the core tree about that much below the aim.
       ``clk_core`` is no longer delayed at its mux, so the functional modes gain the corridor's delay.
     - Clock report of the release 1.1 build, ``clk_test`` in shift at both corners
   * - 17
     - Gates, clock pins and hoisting were described on "the register tree", while the gates hang on the tree builder's
       second tree, and nothing bounded the hoisting.
     - medium
     - The plan names the gate tree, moves a branch at most 8 levels and only within the fanout limit. The padding is
       bounded by the latest branch, which the clock report's insertion figure measures.
     - Tree stage log (hoisted branches, latest branch), clock report
   * - 18
     - ``clk_axil`` and ``clk_core`` enter at different pins and share no clock path, and their match is built at slow
       with cell delay against a corridor that is partly wire, so it holds less exactly at fast.
     - medium
     - The plan says so. Hold between the pair is timed by sign-off in every mode at both corners, with the derates.
     - Sign-off timing check of the release 1.1 build (func, shift, bist at slow and fast)
   * - 19
     - A late branch's delay buffers stand ahead of its gate and toggle every cycle, and a gate sees its clock before its
       registers by the depth of its subtree.
     - medium
     - The plan says where the delay buffers stand. The gates' enables are unchanged RTL, timed as clock-gating checks.
     - Sign-off timing check (clock-gating setup and hold), clock power record of the release 1.1 build
   * - 20
     - A gate that is off during a reset or a BIST would keep its registers from a synchronous clear.
     - high
     - Not a change of this release: the gates and their enables are the frozen RTL, which passes the bench.
     - ``+test=resets`` (``rst_core_n`` alone in mid-traffic, counters read after), ``+test=bist`` (BIST during virus
       traffic, ``rst_test_n`` during a BIST)
   * - 21
     - The patch output registers get the full insertion delay, which eats into the 4.0 ns output budget.
     - medium
     - No change of placement. The lower insertion of release 1.1 in the functional modes helps the budget.
     - Sign-off's port budget check at slow in the functional mode
   * - 22
     - Neighbouring scan registers on different trees see the trees' skew and the derate on their unshared clock path in
       shift, where the scan path is short.
     - medium
     - No change of chain order. The shift mode's hold is repaired by the ECO's shift session at both corners.
     - Sign-off timing check in shift at both corners, hold-buffer share
   * - 23
     - The section measured the trees only on the routed layout, while the limits hold after any buffer move, and the
       ECO can only take out delay buffers.
     - medium
     - The clock report runs on the final layout after the ECO, in every mode at both corners.
     - Clock report of the release 1.1 build
   * - 24
     - The section gave no clock slew limit.
     - medium
     - The plan gives sign-off's clock pin slew limit (0.15 ns at typical) and the ECO's sizing at 0.135 ns.
     - Sign-off clocks and electrical checks
   * - 25
     - The H-tree's west branch points fall on the ring column, which holds no registers.
     - medium
     - No change. The tree builder reads the macros as blockages (10 of them) and places its buffers off them.
     - Clock report skew of the release 1.1 build
   * - 26
     - The TAP's delay chain matches a tree that it shares no scanned path with.
     - low
     - Kept, so that every register has one insertion delay on ``clk_test`` and the ``dpc_sync`` paths need no hold
       buffers.
     - Sign-off timing check in shift and bist at fast
   * - 27
     - The registers that drive a macro's inputs are on the register tree, while the macro's clock pin is on its own
       subtree, so the two clock paths split at the root.
     - low
     - No change. The hold at the macro inputs is repaired at global route and in the ECO.
     - Sign-off timing check at fast in func and bist
   * - 28
     - The section's power figure came from the release 1.0 tree, and "64 capture registers" was wrong for the run and
       record macros.
     - low
     - The plan gives the capture register counts, and the power figures of release 1.1 come from its own build.
     - Clock power record of the release 1.1 build, sign-off power check (goal of 95.0 mW)
   * - 29
     - The ``clk_lite`` registers have no place of their own in the floorplan. If they sat by the west pins, ``clk_axil``
       would cross the corridor twice and its tree could not be shorter than the core tree by the corridor's delay.
     - medium
     - No change of placement. The lite tree's own delay is measured at the tree stage and balanced there.
     - Tree stage log (``clk_lite_root`` delay buffers), clock report for ``clk_axil``
   * - 30
     - Found in the first release 1.1 build, after the review: the TAP's delay chain is matched on the tree stage's
       placement estimates, and on the routed layout the TAP's registers arrived after every core register in shift
       (2.959 ns against 2.304 to 2.847 ns at slow), so that ``clk_test`` spread 0.660 ns against the 0.6 ns limit.
     - high
     - The ECO's first round takes out the TAP's delay buffers in the shift mode on sign-off's parasitics while the TAP
       arrives after every core register (plan, Clocking).
     - Clock report of the release 1.1 build (``clk_test`` in shift at slow)
