Sign-off of the repaired RTL
============================

This record covers the tree stage's late gated branches on the repaired RTL, the change to the flow that removes them,
the ``make signoff`` runs of the main line from empty build folders, the Metal2 adjustment that shortened their detailed
routing, and the release build and release run of release 1.1.

Late gated branches of the line table
-------------------------------------

``make signoff`` of commit 4ebf83f (the repaired RTL at the flow's 12 threads, started at 04:48 UTC in a clean clone)
reproduced the tree stage of the 347374f trial (run record: Layout of the repaired RTL) line for line: 54,648 cells
after synthesis, 26 branches hoisted and the core tree balanced to the pixel input's line table:

::

    flow: cts: 5554 registers on the register tree at 2.216 ns on average, latest of 151 branches at 2.845 ns (u_pixel_in.line_entry\[2\].u_entry_gate.u_gate)

The clock report on the trial's tree-stage database (placement estimates, slow corner, ``CLOCK_MODES="func shift"``)
put every clock over the 3.0 ns insertion limit, where the flow of 3dd6cce, whose latest branch was a record macro's
root at 2.473 ns, was within it for ``clk_core``:

::

    tree stage of 347374f (trial)
    clock_report: table clk_core  func   slow   12104     36   2.378   3.093   0.453   0.639 FAIL
    clock_report: table clk_test  shift  slow   12287     36   2.784   3.542   0.453   0.639 FAIL
    tree stage of 3dd6cce
    clock_report: table clk_core  func   slow   12076     36   2.053   2.668   0.389   0.415 PASS
    clock_report: table clk_test  shift  slow   12259     36   2.453   3.113   0.392   0.415 FAIL

Release 1.1's routed layout came out 0.27 to 0.42 ns under such estimates, and its ECO trims the TAP's delay buffers on
sign-off's parasitics (run record: Release 1.1). A tree of 3.542 ns on the estimate would not come under 3.0 ns, so the
run was stopped in its global-route stage.

``scripts/gate_branch_probe.tcl`` prints, for each of the line table's eight clock gates, its place, its registers'
spread and center, and the late arrival along its subtree to its latest register. On the trial's tree-stage database:

::

    gate_probe: u_pixel_in.line_entry\[2\].u_entry_gate.u_gate at (1516, 1297): 101 registers, x 1006 to 1513, y 1115 to 2219, center (1269, 1764) um
    gate_probe:   u_pixel_in.line_entry\[2\].u_entry_gate.u_gate               sg13g2_slgcp_1       (1516, 1297)     1.690 ns
    gate_probe:   u_pixel_in_line_entry_2_u_entry_gate_u_gate_drive43709       sg13g2_buf_16        (1520, 1293)     1.921 ns
    gate_probe:   u_pixel_in_line_entry_2_u_entry_gate_u_gate_branch43708      sg13g2_buf_16        (1307, 2049)     2.300 ns
    gate_probe:   u_pixel_in_line_entry_2_u_entry_gate_u_gate_leaf43702        sg13g2_buf_8         (1138, 1901)     2.619 ns
    gate_probe:   u_pixel_in.line_entry\[2\].stored_occupancy\[2\]$_DFF_PN0_   sg13g2_sdfrbpq_1     (1092, 1830)     2.816 ns

Each gate has 101 registers spread over 1,100 um in y, and the placer put all eight gates at their south-east end, about
470 um south and 250 um east of their center, beside their enable logic. The gated subtree starts at the gate: its drive buffer sits at the
gate and its branch buffers at the center of their leaves, 760 um north, so the subtree takes 1.13 ns from the gate's
clock pin to its latest register. The flow of 3dd6cce placed the gates in the same way (probe on its tree-stage
database: gates at y 1,315 to 1,353 um, the same 1.1 ns subtrees), but there the tree builder reached their clock pins
0.31 ns sooner (1.385 ns against 1.690 ns after balancing), so a record macro's root was the latest branch. Whether a
run is late therefore hung on the tree builder's path to a group of gates that sit far from their registers.

The tree stage now moves each clock gate of the core clock whose registers' center lies more than 100 um away
(``clock_gate_move``, x plus y) onto the register nearest that center, before the gated subtrees are built;
legalization then gives it a site. The macros' capture gates, which the flow places beside the macros, and gates in a
channel's group keep their places. The tree builder then reaches each gate where its registers are. Commit 48abcf4 on
the placement of 4ebf83f (same threads):

::

    flow: cts: moved 121 clock gates to their registers' centers, by 801 um at most
    flow: cts: hoisted 8 late branches
    flow: cts: 5554 registers on the register tree at 1.936 ns on average, latest of 151 branches at 2.391 ns (u_store_rec_1_u_sram_clock_root43401)
    flow: cts: hold cells 4540 um2 of 1357053 um2 cell area (0.3%)
    flow: cts: slow corner: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS 0.000 ns

    gate_probe: u_pixel_in.line_entry\[2\].u_entry_gate.u_gate at (1284, 1761): 101 registers, x 1006 to 1513, y 1115 to 2219, center (1269, 1764) um
    gate_probe:   u_pixel_in.line_entry\[2\].u_entry_gate.u_gate               sg13g2_slgcp_1       (1284, 1761)     1.566 ns
    gate_probe:   u_pixel_in_line_entry_2_u_entry_gate_u_gate_drive43709       sg13g2_buf_16        (1287, 1758)     1.784 ns
    gate_probe:   u_pixel_in_line_entry_2_u_entry_gate_u_gate_branch43708      sg13g2_buf_16        (1307, 2049)     1.996 ns
    gate_probe:   u_pixel_in_line_entry_2_u_entry_gate_u_gate_leaf43702        sg13g2_buf_8         (1138, 1901)     2.198 ns
    gate_probe:   u_pixel_in.line_entry\[2\].stored_occupancy\[2\]$_DFF_PN0_   sg13g2_sdfrbpq_1     (1092, 1830)     2.388 ns

    clock_report: table clk_core  func   slow   12104     36   2.072   2.679   0.377   0.334 PASS
    clock_report: table clk_test  func   slow      67      0   2.718   3.077   0.074   0.189 FAIL
    clock_report: table clk_test  shift  slow   12287     36   2.480   3.130   0.377   0.334 FAIL

A line-table subtree now takes 0.82 to 0.86 ns from the gate's clock pin to its latest register, and the tree stage's figures
are those of 3dd6cce within 0.02 ns. The clock report's fails on this estimate are the TAP's registers on ``clk_test``,
which the ECO's first round trims on sign-off's parasitics, as in release 1.1. The moved gates' enable paths are longer:
the tree stage read -2.200 ns of setup before its repair (-0.168 ns at 347374f), and its repair met it. After repair the
closest gate enables have 0.887 ns (``u_extract.u_peel_gate``) and 0.990 ns (``u_pixel_in.line_entry[4]``) of slack at
the slow corner on the estimate.

The sign-off run
----------------

``make signoff`` of commit 48abcf4 started at 05:32 UTC in a clean clone with an empty build folder, at the flow's 12
threads. For its first 40 minutes a CI run (``.ci/run``) of the same commit shared the machine, which passed in 1,942
s. Its stages, from their logs:

::

    synthesis: 115941 cells, 61293 of them buffers and ties, 54648 others, 12251 registers
    flow: floorplan: 54626 cells of 969136 um2, macros 2092739 um2
    flow: place: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS -0.421 ns (slow corner, ideal clocks)
    flow: cts: moved 121 clock gates to their registers' centers, by 801 um at most
    flow: cts: 5554 registers on the register tree at 1.936 ns on average, latest of 151 branches at 2.391 ns (u_store_rec_1_u_sram_clock_root43401)
    flow: cts: hold cells 4540 um2 of 1357053 um2 cell area (0.3%)
    flow: cts: slow corner: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS 0.000 ns
    flow: groute: after setup repair, slow corner: setup WNS -0.435 ns, TNS -0.45 ns, hold WNS -0.005 ns
    flow: groute: slow corner: setup WNS -0.060 ns, TNS -0.08 ns, hold WNS 0.000 ns
    flow: groute: fast corner: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS 0.000 ns
    [INFO GRT-0018] Total wirelength: 8572226 um

Global routing had no overflow. Its worst path at the slow corner runs from a ring read register into the extractor's
capture mask, where an ``sg13g2_a221oi_1`` drives 0.124 pF at 2.45 ns of slew (1.60 ns of delay); the ECO repairs such
loads on sign-off's parasitics. Detailed routing started at 06:16 and took 2 h 07 min to 0 violations: its first four
iterations took 11 to 13 minutes each at 12 threads (61,714, 33,238, 29,328 and 3,008 violations), with 5 to 11
threads busy. The 24 iterations after them, on 907 violations down to 2 (the last ones on Metal2), took up to 11
minutes each, and all but the three stubborn-tile iterations ran on about one thread (CPU time equal to elapsed time).
The first antenna round then added 387 diodes on 197 nets.

The first antenna round's incremental route then ran its passes down to 98 violations by 08:56, and its sixth pass sat
at 10% on one thread for more than 45 minutes. At that pace the run could not reach its ECO, views and sign-off within
the time left for it, and no finish, extraction, GDS, ECO or sign-off figure of this run exists.

Metal2 adjustment and detailed-route time
-----------------------------------------

Release 1.1 lowered the Metal2 global-route adjustment from 0.65 to 0.15, and Metal4 from 0.15 to 0.05, so that the
global router found vertical tracks east of the ring column. The detailed router then needed far more iterations than
release 1.0's route. Two trials started at 08:46 from the tree-stage database of this run, in clones with
``FLOW_SETTINGS`` overriding only the adjustments, at 6 threads each while the run's single-threaded passes went on:

::

    Metal2 0.4, Metal4 0.05
    flow: groute: before repair, slow corner: setup WNS -1.564 ns, TNS -227.50 ns, hold WNS -0.128 ns
    flow: groute: slow corner: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS -0.016 ns
    [INFO GRT-0018] Total wirelength: 8743291 um
    Metal2 0.65, Metal4 0.15 (release 1.0)
    flow: groute: before repair, slow corner: setup WNS -4.934 ns, TNS -495.22 ns, hold WNS -0.206 ns
    [INFO GRT-0018] Total wirelength: 9313056 um

The release 1.0 adjustments gave the ring column detours again (-4.934 ns before repair, 9.31 m of wire), and that trial
was stopped in its repair. At Metal2 0.4 the global routes read better before repair than the run's (-1.564 ns against
-1.844 ns), the repair met setup at the slow corner (the run's was left at -0.060 ns), and no layer overflowed. Metal2
carries 300,271 units of demand against the run's 356,758, and Metal4 200,088 against 143,360.

============================  ==========================  ==========================
detailed route                Metal2 0.15 (the run)       Metal2 0.4 (trial)
============================  ==========================  ==========================
threads                       12                          6
iteration 0: violations       61,714                      42,685
iteration 0: CPU, elapsed     2 h 20 min, 12 min 39 s     1 h 30 min, 15 min 31 s
iteration 1: violations       33,238                      14,434
iteration 1: CPU, elapsed     2 h 10 min, 11 min 51 s     1 h 20 min, 13 min 49 s
iteration 2: violations       29,328                      12,417
iteration 3: violations       3,008                       735
iterations to 0 violations    28                          8
elapsed to 0 violations       2 h 07 min                  54 min
first antenna round           197 nets, 387 diodes        139 nets, 263 diodes
============================  ==========================  ==========================

At Metal2 0.4 the router cleared its last violations in four short passes (103, 9, 9 and 0 violations, under 2 minutes
each), where at 0.15 it spent 24 passes, most of them on one thread. The trial's route stage then ran its three antenna
rounds in about 66 minutes at 6 threads (2 h 04 min for the whole stage), each new route ending with 0
violations:

::

    flow: route: antenna round 1: 139 nets over the rule, 263 diodes added within a margin of 20%
    flow: route: antenna round 2: 20 nets over the rule, 60 diodes added within a margin of 20%
    flow: route: antenna round 3: 4 nets over the rule, 6 diodes added within a margin of 20%
    flow: route: 4 nets break an antenna rule after the detailed route
    flow: route: 0 routing violations left

Four nets still break an antenna rule after the stage's three rounds; the flow leaves them to the ECO's routes, which
repair antennas in the same way (``flow/eco.tcl``). The flow now sets Metal2 to 0.4 (``flow/settings.tcl``). It is
judged on global routing and the route stage here; the builds below carry it through the ECO and sign-off.

The trial's finishing stage (fill and extraction) followed, and sign-off's timing and layout checks on its layout before
any ECO (``signoff run signoff/dpc.toml --only parasitics,slack,electrical,routing,antenna`` in the trial's clone) read:

::

    flow: finish: slow corner: setup WNS -0.228 ns, TNS -0.26 ns, hold WNS -0.031 ns (extracted)
    FAIL  antenna      0 of 1 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 280 s
    FAIL  electrical   10 of 28 items passed, 281 s
    FAIL  slack        57 of 63 items passed, 282 s
            fail setup/func/slow_1p08V_125C: -0.22788 ns (at least 0), u_ring.extract_read_2[0]$_DFF_PN0_/Q to u_extract.capture_mask[7]$_DFF_PN0_/D; 2 of 25695 endpoints miss, by 0.2646 ns in all
            fail hold/shift/slow_1p08V_125C: -0.05449 ns (at least 0), bist_status_ack$_SDFF_PP0_/Q to u_tap.u_status_sync.stage1$_DFF_PN0_/D; 2 of 26776 endpoints miss, by 0.08559 ns in all
    PASS  routing      6 of 6 items passed, 495 s

Two endpoints miss setup at the slow corner (the ring read into the extractor's capture mask, as at global route), the
status handshake's acknowledge misses hold in shift mode by up to 0.054 ns, 52 pins are over the slew limit and 28
ring read registers over the capacitance limit at the slow corner (worst 337.4 fF against 300 fF), and the four nets
above break the antenna rule. These are the kinds of miss that the ECO's rounds repair; release 1.1's first build
entered its ECO at -0.743 ns of setup, -0.144 ns of shift-mode hold and 80 pins over a slew or capacitance limit (run
record: Release 1.1).

Sign-off of the main line
-------------------------

Two ``make signoff`` runs went side by side from empty build folders in clean clones. The first, of commit 5ed496a
(the nine repairs, without the crop-row and LINK_DROP repairs that followed), started at 12:50 UTC at 7 threads
(``FLOW_SETTINGS`` overriding the thread count only), to try the ECO on the Metal2 adjustment of 0.4 before the release
build reached it. The second, of commit 4d8b83d (the RTL as released, the flow at its committed 8 threads), started at
14:16 UTC.

The first build's stages reproduced the Metal2 trial above figure for figure, up to the finish (setup -0.228 ns, hold
-0.031 ns, extracted). Its ECO's first round then spent 92 minutes in its repair session: the detailed route of the
changed nets stopped at 100 violations (shorts and spacing on Metal2 to Metal4, all within 50 um of one point at the east
mouth of the ring channel between banks 4 and 5, where the buffered ``A_DIN`` nets enter), unchanged over five
iterations of 1 to 15 minutes, and one later iteration took 49 minutes before they cleared. A trial that took out the
wires of every net within 10 um of such violations and routed them again (458 nets) left 130 violations after seven
iterations, so it was not kept. The build was stopped in its second round, which read setup -0.260 ns and 9 pins over a
limit; it gives no sign-off figure.

The release build's stages, from their logs:

::

    synthesis: 117195 cells, 61889 of them buffers and ties, 55306 others, 12336 registers
    flow: floorplan: 55282 cells of 977875 um2, macros 2092739 um2
    flow: place: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS -0.348 ns (slow corner, ideal clocks)
    flow: cts: moved 127 clock gates to their registers' centers, by 583 um at most
    flow: cts: 5575 registers on the register tree at 1.932 ns on average, latest of 151 branches at 2.372 ns (u_store_rec_1_u_sram_clock_root43807)
    flow: cts: hold cells 4801 um2 of 1366336 um2 cell area (0.4%)
    flow: cts: slow corner: setup WNS -0.698 ns, TNS -0.86 ns, hold WNS 0.000 ns
    flow: groute: before repair, slow corner: setup WNS -3.538 ns, TNS -225.09 ns, hold WNS -0.033 ns
    flow: groute: slow corner: setup WNS -0.258 ns, TNS -0.28 ns, hold WNS 0.000 ns
    [INFO GRT-0018] Total wirelength: 8873877 um
    flow: route: antenna round 1: 135 nets over the rule, 197 diodes added within a margin of 20%
    flow: route: antenna round 2: 15 nets over the rule, 27 diodes added within a margin of 20%
    flow: route: antenna round 3: 0 nets over the rule, 0 diodes added within a margin of 20%
    flow: route: 0 routing violations left
    flow: finish: slow corner: setup WNS -1.753 ns, TNS -2.80 ns, hold WNS -0.019 ns (extracted)

The tree stage's hold repair left setup 0.698 ns short on two endpoints, and the global routes' worst path was again the
ring read into the extractor's capture mask (``u_extract.capture_mask[5]``), 0.258 ns short after repair with no overflow.
The route stage took 62 minutes at 8 threads, antenna rounds included, and left no routing or antenna violation. The
extracted finish read -1.753 ns (TNS -2.80 ns), where weak gates drive long wires (an ``sg13g2_nand4_1`` stage of
3.07 ns). The part times (``build/signoff_times.txt``): gds 6,367 s, eco 5,652 s.

The ECO's rounds, on sign-off's parasitics of each round's layout:

=====  ===============================  ====================  ==========================================
round  setup, hold, shift-mode hold     pins over a limit     repair
=====  ===============================  ====================  ==========================================
1      -1.753, 0.000, -0.033 ns         111                   294 cells, 167 in shift-mode hold repair
2      -0.181, 0.000, 0.000 ns          2                     25 cells, 3 in shift-mode hold repair
3      0.000, 0.000, 0.000 ns           1                     9 cells, 1 in shift-mode hold repair
4      0.000, 0.000, 0.000 ns           0                     closed
=====  ===============================  ====================  ==========================================

Each round's detailed route ended at 0 violations within eight iterations, and the ECO took 94 minutes in all.

The build's part times (``build/signoff_times.txt``):

::

    # make signoff at 4d8b83d, started 2026-12-27 14:16 UTC
    part               result  seconds
    gds                pass    6367
    eco                pass    5652
    views              pass    368
    views-check        pass    158
    scan-check-final   pass    74
    xcheck             pass    17
    xcheck-final       pass    13
    check-floorplan    pass    7
    signoff-run        fail    282
    clock-report       pass    326
    hold-buffers       pass    3
    drop-maps          pass    839
    total              fail    13824

The ``signoff-run`` part (``signoff run signoff/dpc.toml --record``, a full run) was stopped after 282 s, so that the
release run below had the machine: with both full runs and the build's own checks the load stood at 27 on 15 cores. That
stop is the part's only failure, and it is why the target ends ``total fail``. In its place, as soon as the ECO had
written its GDS, the figure checks ran with ``--record`` on the same layout (``signoff run signoff/dpc.toml --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals --record``, 10 of 10 passed), and their 21
figures went into ``runs/signoff.csv`` (commit 10b5669):

::

    figures: bench_sustained_start_ns=56937 bench_sustained_end_ns=1.3527e+05 bench_patches_per_line=15 bench_patch_cycles=33 bench_virus_start_ns=52585 bench_virus_end_ns=1.7444e+05 bench_cluster_start_ns=39529 bench_cluster_end_ns=1.5703e+05 synth_cells=1.1718e+05 die_area_um2=8.7262e+06 core_area_um2=8.6003e+06 cell_area_um2=1.3904e+06 wire_length_um=7.143e+06 power_mw=90.672 period_ns=8.5 setup_slack_ns=0.29144 hold_slack_ns=0.015615 timed_endpoints=1.1466e+05 exceptions=18 excepted_endpoints=520 max_delays_ns=8.5

The build's own checks of the final results all passed: ``VIEWS CHECK PASS`` (largest difference 2.11 ps, slow,
``axil_rdata[7]``), ``SCAN PASS`` (8 chains of 1,533 or 1,534 registers), the four-state checks on both netlists, the
floorplan check (utilization over the L 52.7%), ``CLOCK REPORT PASS`` (below), hold cells 0.68% of the standard-cell
area (581 ``sg13g2_dlygate4sd3_1``, 9,487 um2), and the drop maps with no hot spot (virus 90.67 mW, worst 7.82 mV on
VDD and 8.16 mV on VSS; sustained 88.77 mW, 7.60 mV and 7.79 mV).

::

    clock     mode   corner  sinks  macro  min ns  max ns    skew    slew result
    clk_core  func   slow   12189     36   1.792   2.477   0.488   0.323 PASS
    clk_axil  func   slow     116      0   2.323   2.645   0.067   0.267 PASS
    clk_test  func   slow      67      0   2.372   2.702   0.080   0.144 PASS
    clk_test  shift  slow   12372     36   2.109   2.827   0.488   0.323 PASS
    clk_core  func   fast   12189     36   0.759   1.109   0.268   0.221 PASS
    clk_axil  func   fast     116      0   1.013   1.156   0.034   0.148 PASS
    clk_test  func   fast      67      0   0.997   1.143   0.041   0.069 PASS
    clk_test  shift  fast   12372     36   0.898   1.263   0.268   0.221 PASS

The BIST mode's rows equal the functional mode's. ``clk_test`` in the scan shift mode misses the tree redesign's aim of
2.7 ns insertion at the slow corner (2.827 ns); its skew (0.488 ns) meets the aim of 0.5 ns.

Release run
~~~~~~~~~~~

``signoff run signoff/dpc.toml --release`` ran from 17:45 UTC in a clean clone of commit 10b5669 whose build folder
reads the release build's ``build/flow`` (its lock line, not applicable there, is left out below):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 77 s
    PASS  placement    3 of 3 items passed, 103 s
    PASS  bench        17 of 17 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  crossings    12 of 12 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  grid         7 of 7 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   28 of 28 items passed, 365 s
    PASS  slack        63 of 63 items passed, 368 s
    PASS  corners      15 of 15 items passed, 368 s
    PASS  clocks       27 of 27 items passed, 564 s
    PASS  exceptions   3 of 3 items passed, 565 s
    PASS  constrained  26 of 26 items passed, 565 s
    PASS  sdc          31 of 31 items passed, 570 s
    PASS  macros       15 of 15 items passed, 624 s
    PASS  routing      6 of 6 items passed, 652 s
    PASS  power        5 of 5 items passed, 683 s
    PASS  rtl          6 of 6 items passed, 808 s
    PASS  ir           2 of 2 items passed, 832 s
    PASS  gatesim      24 of 24 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 917 s
    PASS  drc          3 of 3 items passed, 1014 s
    PASS  lvs          12 of 12 items passed, 1047 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed. Coverage was 99.70% of lines and 99.61% of branches, and the mutants check caught 29 of 30 and 19 of
20 in control logic (survivors: ``u_close.ev_batch_drop`` and ``u_extract.scan_valid`` never reset). Lock reads as not
applicable in the clone, which has no locked files beside it; ``signoff lock`` in the repository passes.
