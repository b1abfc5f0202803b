Release 1.2: build and sign-off
===============================

Release 1.2 is the layout of commit 9367060, whose RTL mends the run counts of lines that the extractor never reads
(run record: Bench, run counts of lines behind a backlog). Nothing in the flow changed.

The build
---------

``make signoff`` ran from an empty build folder in a clean clone of 9367060, at the committed 8 threads, from 19:46 UTC.
The stages, from their logs:

::

    synthesis: 118320 cells, 62534 of them buffers and ties, 55786 others, 12444 registers
    flow: floorplan: 55765 cells of 988331 um2, macros 2092739 um2
    flow: place: setup WNS -0.257 ns, TNS -0.43 ns, hold WNS -0.402 ns (slow corner, ideal clocks)
    flow: cts: moved 128 clock gates to their registers' centers, by 795 um at most
    flow: cts: 5659 registers on the register tree at 1.927 ns on average, latest of 151 branches at 2.419 ns (u_pixel_in.line_entry\[1\].u_entry_gate.u_gate)
    flow: cts: hold cells 5421 um2 of 1383311 um2 cell area (0.4%)
    flow: cts: slow corner: setup WNS -0.294 ns, TNS -1.22 ns, hold WNS 0.000 ns
    flow: groute: before repair, slow corner: setup WNS -1.591 ns, TNS -229.13 ns, hold WNS -0.014 ns
    flow: groute: slow corner: setup WNS -0.600 ns, TNS -1.96 ns, hold WNS 0.000 ns
    [INFO GRT-0018] Total wirelength: 8975440 um
    flow: route: antenna round 1: 123 nets over the rule, 247 diodes added within a margin of 20%
    flow: route: antenna round 2: 19 nets over the rule, 25 diodes added within a margin of 20%
    flow: route: antenna round 3: 2 nets over the rule, 2 diodes added within a margin of 20%
    flow: route: 0 routing violations left
    flow: finish: slow corner: setup WNS -0.441 ns, TNS -1.20 ns, hold WNS -0.064 ns (extracted)

The wider sequence counts added 108 registers and 480 logic cells to release 1.1's synthesis (12,336 and 55,306). The
global routes' worst path ran from ``close_label[7]`` into the label table's ``in_use_count``, 0.600 ns short after
repair, with 14 ``rebuffer`` cells (``sg13g2_buf_1``, 1.9 ns) strung on it by the repair; global routing had no
overflow. The route stage took 65 minutes (20:23 to 21:28 UTC), antenna rounds included.

The ECO's rounds, on sign-off's parasitics of each round's layout:

=====  ===============================  ====================  ==========================================
round  setup, hold, shift-mode hold     pins over a limit     repair
=====  ===============================  ====================  ==========================================
1      -0.441, 0.000, -0.064 ns         80                    295 cells, 88 in shift-mode hold repair
2      0.000, 0.000, 0.000 ns           4                     45 cells, 7 in shift-mode hold repair
3      0.000, 0.000, 0.000 ns           0                     closed
=====  ===============================  ====================  ==========================================

Round 1's first detailed route ended at 0 violations in its eighth iteration (33 through the two before it), and the
one after its antenna round in its third; round 2's routes also ended at 0.

The build's part times (``build/signoff_times.txt``):

::

    # make signoff at 9367060, started 2026-12-27 19:46 UTC
    part               result  seconds
    gds                pass    6315
    eco                pass    5704
    views              pass    522
    views-check        pass    209
    signoff-run        fail    10
    scan-check-final   pass    109
    xcheck             pass    16
    xcheck-final       pass    15
    check-floorplan    pass    6
    clock-report       fail    406
    hold-buffers       pass    5
    drop-maps          pass    1099
    total              fail    14406

The ``signoff-run`` part (a full ``signoff run signoff/dpc.toml --record``) was stopped after 10 s so that the release
run below had the machine. In its place, once the ECO had written its GDS, the figure checks ran with ``--record`` on
the same layout (``signoff run signoff/dpc.toml --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals --record``, 10 of 10 passed), and their 21
figures went into ``runs/signoff.csv`` (commit 2e6fe4d):

::

    figures: bench_sustained_start_ns=56937 bench_sustained_end_ns=1.3527e+05 bench_patches_per_line=15 bench_patch_cycles=33 bench_virus_start_ns=52585 bench_virus_end_ns=1.7444e+05 bench_cluster_start_ns=39529 bench_cluster_end_ns=1.5703e+05 synth_cells=1.183e+05 die_area_um2=8.7262e+06 core_area_um2=8.6003e+06 cell_area_um2=1.4055e+06 wire_length_um=7.2264e+06 power_mw=91.177 period_ns=8.5 setup_slack_ns=0.17171 hold_slack_ns=0.068897 timed_endpoints=1.1562e+05 exceptions=18 excepted_endpoints=492 max_delays_ns=8.5

The worst setup path is again the label table's (``close_label[1]`` to ``u_link.u_table.in_use_count[1]``, +0.172 ns,
func and bist, slow), and the worst hold an input port in the shift mode at the fast corner (``axil_wdata[14]`` to
``u_regs.w_data[14]``, +0.069 ns).

The build's own checks: ``VIEWS CHECK PASS`` (largest difference 2.26 ps, slow, ``axil_*``), ``SCAN PASS`` (8 chains of
1,547 or 1,548 registers), the four-state checks on both netlists, the floorplan check (utilization over the L 53.0%,
3,401,328 of 6,418,698 um2), hold cells 0.63% of the standard-cell area (541 ``sg13g2_dlygate4sd3_1``, 8,834 um2), and
the drop maps with no hot spot (virus 91.18 mW, worst 7.93 mV on VDD and 8.34 mV on VSS; sustained 89.27 mW, 7.61 mV and
7.98 mV). The clock report fails (below). The target ends ``total fail`` for that and for the stopped ``signoff-run``
part.

The clock report fails
~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_report.sh`` on the final layout ends ``CLOCK REPORT FAIL``: ``clk_test`` in the scan shift mode at the
slow corner has a skew of 0.677 ns, over the specification's 0.6 ns.

::

    clock     mode   corner  sinks  macro  min ns  max ns    skew    slew result
    clk_core  func   slow   12297     36   1.775   2.464   0.497   0.412 PASS
    clk_axil  func   slow     116      0   2.209   2.720   0.271   0.159 PASS
    clk_test  func   slow      67      0   2.478   2.815   0.075   0.139 PASS
    clk_test  shift  slow   12480     36   2.081   2.983   0.677   0.412 FAIL
    clk_core  bist   slow   12297     36   1.775   2.464   0.497   0.412 PASS
    clk_axil  bist   slow     116      0   2.209   2.720   0.271   0.159 PASS
    clk_test  bist   slow      67      0   2.478   2.815   0.075   0.139 PASS
    clk_core  func   fast   12297     36   0.753   1.169   0.335   0.308 PASS
    clk_axil  func   fast     116      0   0.953   1.192   0.136   0.105 PASS
    clk_test  func   fast      67      0   1.051   1.201   0.039   0.075 PASS
    clk_test  shift  fast   12480     36   0.895   1.326   0.335   0.308 PASS
    clk_core  bist   fast   12297     36   0.753   1.169   0.335   0.308 PASS
    clk_axil  bist   fast     116      0   0.953   1.192   0.136   0.105 PASS
    clk_test  bist   fast      67      0   1.051   1.201   0.039   0.075 PASS

    clock_report: clk_test: 12480 sinks (36 macro clock pins), late arrival 2.306 to 2.983 ns, early 2.081 to 2.692 ns
    clock_report: clk_test: earliest u_link.u_table.root[136]$_DFFE_PN0P_/CLK, latest u_regs.ar_word[5]$_DFFE_PN0P_/CLK
    clock_report: clk_test: skew 0.677 ns (late spread 0.677, early spread 0.611; latest late less earliest early 0.902)

The latest sink is ``u_regs.ar_word[5]``, one of three ``clk_axil`` registers (with ``u_regs.lite_active`` and
``u_regs.w_full``) that the placer put at x 2,103 to 2,159 um, about 700 um east of their leaf driver
``clkbuf_5_23__f_clk_lite`` (x 1,428 um). In round 1 the ECO's clock slew repair (``size_up_clock_drivers`` and
``split_clock_net`` in ``flow/eco.tcl``) found that driver's slowest sink at 0.136 ns at the typical corner, over the
ECO's own threshold of 0.135 ns (``eco_clock_slew`` in ``flow/eco_lib.tcl``) though inside sign-off's 150 ps, and gave
the two farthest sinks a buffer of their own (``eco_clock_leaf44367``, ``sg13g2_buf_8``) at the end of that wire:

::

    flow: eco:   clock driver clkbuf_5_23__f_clk_lite (sg13g2_buf_16) gave 0.136 ns at the typical corner, its slow sinks take a buffer of their own

That moved ``clk_axil``'s latest arrival at the slow corner from 2.555 ns (round 1's clock session) to 2.718 ns (round
2's). In the shift mode the ``clk_lite`` tree hangs behind ``clk_test``'s mux, so that branch arrives at 2.983 ns, 0.677
ns after the earliest core register. Release 1.1's build had the same tree at 2.645 ns and a shift skew of 0.488 ns.

The signoff command's ``clocks`` check (clock-pin slew) and ``slack`` check (every mode and corner, hold +0.069 ns at
worst) pass on this layout. Its release run reports a ``clock_skew_ns`` figure of 0.644 ns and holds it to no limit; the
0.6 ns skew target is the project's own check, and it is not met in the shift mode. No
ECO for it is in the released layout.

A trial on a copy of the final database (not part of the release, and no stage of the flow) fed the split buffer from
the level above its driver, ``clknet_4_11_0_clk_lite``, and routed the two nets again. In OpenROAD, after ``open_stage
final slow`` and ``set_route_layers`` of ``flow/lib.tcl``:

::

    set pin [[$block findInst eco_clock_leaf44367] findITerm A]
    set old [$pin getNet]
    global_route -start_incremental
    $pin disconnect
    $pin connect [$block findNet clknet_4_11_0_clk_lite]
    global_route -end_incremental -allow_congestion
    foreach net [list $old [$block findNet clknet_4_11_0_clk_lite]] { odb::dbWire_destroy [$net getWire] }
    detailed_route_with_antennas trial_skew

The detailed route ended at 0 violations and 0 antenna violations in 8 minutes. ``scripts/clock_report.sh`` on the
result, with ``CLOCK_MODES="func shift"`` and ``CLOCK_CORNERS=slow``, ended ``CLOCK REPORT PASS``:

::

    clk_core  func   slow   12297     36   1.774   2.465   0.498   0.412 PASS
    clk_axil  func   slow     116      0   2.209   2.625   0.176   0.176 PASS
    clk_test  func   slow      67      0   2.479   2.815   0.076   0.140 PASS
    clk_test  shift  slow   12480     36   2.081   2.888   0.582   0.412 PASS

The fast corner, the BIST mode, sign-off's timing and clock slew and the rest of sign-off were not run on it. To carry
it into a release, the ECO's ``split_clock_net`` would feed its buffer from the driver's own input net, and the build
and release run would be made again.

Release run
~~~~~~~~~~~

``signoff run signoff/dpc.toml --release`` ran from 23:16 to 23:40 UTC in a clean clone of commit 2e6fe4d whose build
folder reads the release build's ``build/flow`` (its lock line, not applicable there, is left out below):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  bench        17 of 17 items passed, 139 s
    PASS  antenna      1 of 1 items passed, 148 s
    PASS  placement    3 of 3 items passed, 157 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  crossings    12 of 12 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 304 s
    PASS  electrical   28 of 28 items passed, 307 s
    PASS  corners      15 of 15 items passed, 313 s
    PASS  slack        63 of 63 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  exceptions   3 of 3 items passed, 583 s
    PASS  clocks       27 of 27 items passed, 586 s
    PASS  constrained  26 of 26 items passed, 586 s
    PASS  sdc          31 of 31 items passed, 594 s
    PASS  macros       15 of 15 items passed, 595 s
    PASS  routing      6 of 6 items passed, 843 s
    PASS  power        5 of 5 items passed, 890 s
    PASS  rtl          6 of 6 items passed, 894 s
    PASS  gatesim      24 of 24 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 968 s
    PASS  ir           2 of 2 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 1278 s
    PASS  lvs          12 of 12 items passed, 1319 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed. Coverage was 99.70% of lines and 99.61% of branches. The mutants check caught 28 of 30 and 19 of 20
in control logic: besides the missing resets of ``u_close.ev_batch_drop`` and ``u_extract.scan_valid``, the line start
held at 1 in ring tag 0's clock gate enable survived, which the check's proof did not decide in its time (run record: Coverage
and mutants of the testbench, where the same mutant is described; release 1.1's release run decided it). The IR check read
0.661% (7.93 mV) on VDD and 0.695% (8.34 mV) on VSS at the virus workload's 91.18 mW. Lock reads as not applicable in
the clone, which has no locked files beside it; ``signoff lock`` in the repository passes.
