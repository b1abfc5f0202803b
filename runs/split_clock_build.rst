Build with the split clock buffer beside its driver
===================================================

This record is the ``make signoff`` run of commit 3fc0a02 from a clean clone, which mends the cause of the clock skew
miss of releases 1.2 and 1.3 in the ECO's clock slew repair. The run meets the skew target and ends with two SRAM pins
over the slew limit at the fast corner, so it gives no release; release 1.3 stays the current layout.

The miss and its cause
----------------------

The project's clock report (``scripts/clock_report.sh``) ends ``CLOCK REPORT FAIL`` on release 1.3's final layout:

::

    clock     mode   corner  sinks  macro  min ns  max ns    skew    slew result
    clk_test  shift  slow   12480     36   2.076   2.973   0.673   0.323 FAIL

The latest sink is ``u_regs.ar_word[5]``. In round 1 of release 1.3's ECO the clock slew repair (``size_up_clock_drivers``
and ``split_clock_net``) found the sinks of ``clkbuf_5_23__f_clk_lite`` (``sg13g2_buf_16``) at 0.149 ns at the typical
corner, over the ECO's own threshold of 0.135 ns, and gave ``u_regs.ar_word[5]``, ``u_regs.lite_active`` and
``u_regs.w_full`` a buffer of their own, fed from the driver's output at the end of its 700 um wire. In the scan shift
mode the ``clk_lite`` tree hangs behind ``clk_test``'s clock mux, so that branch became ``clk_test``'s latest.

The mend
--------

Commit 3fc0a02 feeds the split buffer from the driver's input net (the level above), where the driver has a single input
and that net is under the tree's fanout limit of 8; otherwise the buffer stays behind the driver, as before (a clock
gate's input net is ungated). The two procedures move to ``flow/eco_lib.tcl``. No hand edit of the buffer is in it.

The build
---------

``make signoff`` ran in a clean clone of commit 3fc0a02 with an empty build folder, at the committed 8 threads, from 17:21
UTC. Synthesis, placement, the clock tree, global and detailed routing and the finishing stage gave release 1.3's
figures (the same sources):

::

    synthesis: 118320 cells, 62534 of them buffers and ties, 55786 others, 12444 registers
    flow: cts: slow corner: setup WNS -0.294 ns, TNS -1.22 ns, hold WNS 0.000 ns
    flow: groute: slow corner: setup WNS -0.600 ns, TNS -1.96 ns, hold WNS 0.000 ns
    flow: route: 0 routing violations left
    flow: finish: slow corner: setup WNS -0.453 ns, TNS -1.28 ns, hold WNS -0.032 ns (extracted)

The route stage took 54 minutes (17:57 to 18:51 UTC). Round 1 of the ECO split the same clock net, now from the level
above:

::

    flow: eco:   clock driver clkbuf_5_23__f_clk_lite (sg13g2_buf_16) gave 0.149 ns at the typical corner, its slow
    sinks take a buffer of their own, eco_clock_leaf44541, fed from clknet_4_11_0_clk_lite

=====  ===============================  ====================  ==========================================
round  setup, hold, shift-mode hold     pins over a limit     repair
=====  ===============================  ====================  ==========================================
1      -0.453, 0.000, -0.051 ns         134                   762 cells, 89 in shift-mode hold repair;
                                                              242 block diodes for split nets
2      0.000, 0.000, 0.000 ns           9                     294 cells, 3 in shift-mode hold repair;
                                                              167 block diodes
3      -0.657, 0.000, 0.000 ns          10                    none: no better than round 2, whose layout
                                                              stands
=====  ===============================  ====================  ==========================================

The clock report (``CLOCK_MODES="func shift"``, ``CLOCK_CORNERS=slow``) on the rounds' databases, while the build went on:
the layout before the ECO gave ``clk_test`` in shift 2.077 to 2.825 ns (0.525 ns skew), and round 1's result 2.076 to
2.893 ns (0.594 ns). The split branch still arrives 0.068 ns after the same sinks before the ECO, through the buffer's
own stage; in release 1.3 it arrived 0.148 ns after them.

The slew ECO step
-----------------

Round 2's layout had 9 pins over a limit on sign-off's parasitics. The step's first pass sized up four drivers and
read no pin over a limit before its route: ``fanout44485`` (``sg13g2_buf_1`` to ``_2``), ``place32085`` for bank 3's
``A_WEN`` (``_2`` to ``_4``), ``fanout44234`` for five ``A_BIST_DIN`` pins of bank 7 (``_1`` to ``_16`` in one pass, a
step for each pin), and ``wire44410`` for ``A_DIN[24]`` of banks 8 and 9 (``_8`` to ``_16``). The route after it and
its antenna repair (5 diodes on 1 net) left the two ``A_DIN[24]`` pins over the limit again. Their driver has no larger
size, so passes 2 and 3 changed nothing, yet each routed and finished again: the step then wrote its verdict
``resized`` for a pass with no change. The Makefile's GDS followed (0 empty and 0 orphan cells). The stage times, from
``build/signoff_times.txt``: gds 5,577 s, eco 9,836 s, views 551 s.

Sign-off and the project's checks
---------------------------------

A run of sign-off's parasitics and electrical checks on the final layout, made beside the build (``signoff run
signoff/dpc.toml --only parasitics,electrical``), failed on the two pins at the fast corner, in every mode:

::

    FAIL  electrical   25 of 28 items passed, 243 s
            fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_ring.bank[9].u_bank.u_sram.u_macro/A_DIN[24] 0.3989 ns
            (at most 0.38), u_ring.bank[8].u_bank.u_sram.u_macro/A_DIN[24] 0.3908 ns (at most 0.38)

The same clock report, in every mode at both corners, on the final layout, beside the build:

::

    clock     mode   corner  sinks  macro  min ns  max ns    skew    slew result
    clk_core  func   slow   12297     36   1.773   2.472   0.508   0.323 PASS
    clk_axil  func   slow     116      0   2.206   2.635   0.190   0.182 PASS
    clk_test  func   slow      67      0   2.477   2.820   0.082   0.139 PASS
    clk_test  shift  slow   12480     36   2.075   2.892   0.594   0.323 PASS
    clk_core  func   fast   12297     36   0.754   1.130   0.296   0.219 PASS
    clk_axil  func   fast     116      0   0.956   1.163   0.104   0.120 PASS
    clk_test  func   fast      67      0   1.049   1.205   0.046   0.075 PASS
    clk_test  shift  fast   12480     36   0.894   1.285   0.296   0.219 PASS

    CLOCK REPORT PASS

The BIST mode gives the functional mode's figures. ``clk_test`` in shift meets the 0.6 ns target by 6 ps, and its
insertion is 2.892 ns against 3.0 ns.

The parts of ``make signoff`` after the ECO, from ``build/signoff_times.txt`` and the run's log: views 551 s, the views
check 257 s (pass), scan shift through the 8 chains of the final netlist (pass), the four-state checks of both
netlists (pass), the floorplan check (pass), the clock report 538 s (``CLOCK REPORT PASS``, the table above), hold
cells 0.61% of the standard-cell area (535 ``sg13g2_dlygate4sd3_1``, pass) and the drop maps 1,208 s (no hot spot:
virus 91.19 mW, 7.93 mV on VDD and 8.39 mV on VSS; sustained 89.29 mW, 7.61 and 8.02 mV, both in the lower arm's east
half).

Sign-off's full run in the build (``signoff run signoff/dpc.toml --record``, beside the project's checks, 3,568 s)
ended ``SIGNOFF FAIL dpc (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels,
faults, record``, with the electrical check failing on the same two pins (25 of 28 items). Its figures: setup +0.145 ns,
hold +0.057 ns, 91.19 mW, cell area 1,424,500 um2. The CSV that it wrote is not committed, since the layout is no
release. The strict antenna check of the GDS (1,494 s) ended ``ANTENNA CHECK PASS``: no gate over 220, and the same 6
gates as release 1.3 stand (204.2, 202.7 and 201.0 on Metal4). ``make signoff`` ended at 22:51 UTC after 19,789 s,
failing on its sign-off part alone; every project check passed.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 9282622, with an empty HOME, passed (exit 0).
