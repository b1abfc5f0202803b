Release 1.3: build and sign-off
===============================

Release 1.3 is release 1.2's RTL (commit 9367060) laid out again with an antenna diode beside each SRAM input and
beside each gate that an SRAM output drives (``flow/block_diodes.tcl``), and with a last ECO step that sizes up the
drivers of nets still over a slew limit (``flow/eco_slew.sh``). The project's strict antenna check of the final GDS
(``make antenna-check``) is new with it.

Why the diodes
--------------

Sign-off's antenna check runs check_antennas on the routed wires. It reads the SRAM macros' pins from their LEF but
not the metal and gates inside the macros, and it counts a driver or diode on a net whatever metal joins it to the
gate. The kit's antenna deck has the second weakness too: it counts a gate as protected when any diffusion is on its
net. A net into an SRAM input can so break the kit's rule in the GDS while both pass. The strict check
(``scripts/antenna_check.sh``) runs a copy of the kit's deck, made at run time, in which a diffusion protects a gate
only on the metals from the one that joins it upward, and holds every gate to the ratio without a protection diode
(200 on each cumulative metal). A ratio from 200 up to 220 stands and is listed; one over 220, or an item of any other
antenna rule, fails the check. Its probe test (``make antenna-check-bad``, in ``make ci``) builds an inverter with a
Metal1 plate at a ratio of 360 (the check fails, on that gate alone), one at 210 (listed as standing) and the 360 plate
with a diode (not flagged).

The diodes are placed at global route after timing repair, so that no repair buffer splits a diode from its pin. A
new diode starts 2 um outside the macro at its pin, or on the gate, and the stage's legalization places it. Inputs
driven by a tie cell get none: ``repair_tie_fanout`` puts each tie cell within 1 um of its one load. Each ECO round
gives a diode to every such pin that no longer has one of its own within 25 um, on the nets that its buffers split.

The build
---------

``make signoff`` ran in a clean clone of commit 5aaeb1d at the committed 8 threads, from 10:53 UTC; the stages up to the
clock tree had been made from the same sources in that clone before. The slew ECO step (commits 0a23e8e and 0f760be)
ran by hand on that build's ECO result, with the same commands as the Makefile, and then the GDS. The stages, from
their logs:

::

    synthesis: 118320 cells, 62534 of them buffers and ties, 55786 others, 12444 registers
    flow: cts: slow corner: setup WNS -0.294 ns, TNS -1.22 ns, hold WNS 0.000 ns
    flow: groute: block diodes: 3141 pins beside a macro, 0 with a diode, 3141 diodes added
    flow: groute: block diodes after legalization: 15 of 3141 pins without a diode within 25.0 um, farthest 153.65 um
    flow: groute: slow corner: setup WNS -0.600 ns, TNS -1.96 ns, hold WNS 0.000 ns
    flow: route: antenna round 1: 120 nets over the rule, 188 diodes added within a margin of 20%
    flow: route: antenna round 2: 5 nets over the rule, 8 diodes added within a margin of 20%
    flow: route: antenna round 3: 1 nets over the rule, 1 diodes added within a margin of 20%
    flow: route: 0 routing violations left
    flow: finish: slow corner: setup WNS -0.453 ns, TNS -1.28 ns, hold WNS -0.032 ns (extracted)

Synthesis, placement and the clock tree are release 1.2's (same RTL and flow). The global routes' slack after repair is
release 1.2's to the picosecond (-0.600 ns), since the diodes come after the repair. The route stage took 73 minutes
(11:09 to 12:22 UTC). The 15 pins whose diode the legalizer put more than 25 um away are all inputs of the record
macro ``u_store.rec[0]``: ``B_DIN[24]`` to ``B_DIN[31]`` and ``B_BIST_DIN[25]`` to ``B_BIST_DIN[31]``, at 27 to 154 um
(read again on the final database).

The ECO's rounds, on sign-off's parasitics of each round's layout:

=====  ===============================  ====================  ==========================================
round  setup, hold, shift-mode hold     pins over a limit     repair
=====  ===============================  ====================  ==========================================
1      -0.453, 0.000, -0.051 ns         134                   762 cells, 89 in shift-mode hold repair;
                                                              242 block diodes for split nets
2      0.000, 0.000, 0.000 ns           1                     295 cells, 3 in shift-mode hold repair;
                                                              163 block diodes
3      0.000, 0.000, 0.000 ns           4                     none: no better than round 2, whose layout
                                                              stands
=====  ===============================  ====================  ==========================================

Round 2's layout had one pin over a limit, bank 3's ``A_WEN`` at 0.620 ns against 0.595 ns (slow), at the end of a
420 um net from ``place32085`` (``sg13g2_buf_2``). The slew ECO step took that driver to ``sg13g2_buf_4``; the route
after it and its antenna repair (7 diodes on 2 nets) left bank 2's ``A_DIN[23]`` at 0.603 ns, and a second pass took
its driver ``wire44379`` from ``sg13g2_buf_8`` to ``sg13g2_buf_16``. A third pass found nothing over a limit. The
first pass ran with the step's first version, which made one pass; the committed step repeats until a pass finds
nothing.

The final netlist holds 4,071 ``sg13g2_antennanp``, 3,383 of them block diodes.

Figures
-------

The figure checks ran with ``--record`` on the final layout (``signoff run signoff/dpc.toml --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals,electrical,clocks --record``, 12 of 12
passed), and their 21 figures went into ``runs/signoff.csv`` (commit 79e5345):

::

    figures: bench_sustained_start_ns=56937 bench_sustained_end_ns=1.3527e+05 bench_patches_per_line=15 bench_patch_cycles=33 bench_virus_start_ns=52585 bench_virus_end_ns=1.7444e+05 bench_cluster_start_ns=39529 bench_cluster_end_ns=1.5703e+05 synth_cells=1.183e+05 die_area_um2=8.7262e+06 core_area_um2=8.6003e+06 cell_area_um2=1.4245e+06 wire_length_um=7.2437e+06 power_mw=91.198 period_ns=8.5 setup_slack_ns=0.087313 hold_slack_ns=0.050805 timed_endpoints=1.1562e+05 exceptions=18 excepted_endpoints=476 max_delays_ns=8.5

The worst setup path runs from ``u_link.runbuf[0].u_sram.expect_stage2[0]`` to ``u_ring.bank[6].u_bank.bist_fail``
(+0.087 ns, func, slow), and the worst hold figure is the removal check of ``u_lite_reset.release_n`` from
``rst_axil_n`` in the shift mode at the fast corner (+0.051 ns). Against release 1.2 (+0.172 and +0.069 ns) both are
smaller and met; the cell area grew by 19,000 um2 (1,405,507 to 1,424,500), mostly the 3,383 block diodes (5.44 um2
each).

Strict antenna check
--------------------

``scripts/antenna_check.sh build/flow/final.gds dpc`` (``make antenna-check``) on the final GDS, at 6 threads, from
15:30 UTC; the deck ran for 1,969 s:

::

    antenna_report: 24 items on 6 gates in .../antenna/final/antenna.lyrdb
    stands Ant.b_Metal4     ratio 204.2   cell dpc gate (2757.98,585.22;2757.98,585.35;2758.54,585.35;2758.54,585.22)
    stands Ant.b_Metal4     ratio 204.2   cell dpc gate (2759.58,585.22;2759.58,585.35;2760.565,585.35;2760.565,585.22)
    stands Ant.b_Metal4     ratio 202.7   cell dpc gate (2755.84,1392.91;2755.84,1393.04;2756.4,1393.04;2756.4,1392.91)
    stands Ant.b_Metal4     ratio 202.7   cell dpc gate (2753.815,1392.91;2753.815,1393.04;2754.8,1393.04;2754.8,1392.91)
    stands Ant.b_Metal4     ratio 201.0   cell dpc gate (2350.02,1355.8;2350.02,1356.54;2350.15,1356.54;2350.15,1355.8)
    stands Ant.b_Metal4     ratio 201.0   cell dpc gate (2348.665,1353.72;2348.665,1354.84;2348.795,1354.84;2348.795,1353.72)
    antenna_report: 0 gates over a limit (metal ratio over 220, or another rule), 6 gates from 200 up to 220 stand
    ANTENNA CHECK PASS

By location in the final database, the first two pairs of gates lie inside the record macros ``u_store.rec[0]`` and
``u_store.rec[1]``, and the third pair in ``_114541_`` (``sg13g2_a22oi_1``). The report does not name the nets, and which
macro inputs lead to the first two was not traced. All six are over the kit's limit of 200 and inside the 220 that the
check lets stand. The same check on the layout between the slew ECO step's two passes gave the same six gates and ratios. The check was not run on release 1.2's GDS.

The release run
---------------

In a clean clone of commit 79e5345 (the figures above recorded), with ``build/flow`` linked to the build's flow folder,
``signoff run signoff/dpc.toml --release`` ran from 15:40 to 16:06 UTC:

::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS dpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its IR drop: 7.93 mV (0.661%) on VDD and 8.39 mV (0.699%) on VSS; coverage 99.70% of lines and 99.61% of branches;
mutants 28 of 30, 19 of 20 in control; LVS compared 327,060 instances and 77,769 nets. ``signoff/pending`` held the
``tool:`` row for antennas inside the SRAM macros.

The build's own checks on the final layout: ``VIEWS CHECK PASS`` (largest difference 2.16 ps, slow, ``axil_*``),
``SCAN PASS`` (8 chains of 1,547 or 1,548 registers), the four-state check of the final netlist, and hold cells 0.61%
of the standard-cell area (535 ``sg13g2_dlygate4sd3_1``, 8,736 of 1,424,473 um2). The clock report fails as in release
1.2, on ``clk_test``'s skew in the scan shift mode at the slow corner (latest sink again ``u_regs.ar_word[5]``):

::

    clock     mode   corner  sinks  macro  min ns  max ns    skew    slew result
    clk_core  func   slow   12297     36   1.773   2.486   0.521   0.323 PASS
    clk_axil  func   slow     116      0   2.210   2.714   0.265   0.149 PASS
    clk_test  func   slow      67      0   2.485   2.821   0.075   0.140 PASS
    clk_test  shift  slow   12480     36   2.076   2.973   0.673   0.323 FAIL
    clk_core  func   fast   12297     36   0.754   1.137   0.302   0.219 PASS
    clk_test  shift  fast   12480     36   0.895   1.302   0.312   0.219 PASS

The floorplan check reads the placed database, which is release 1.2's (53.0%).

The drop maps (``make drop-maps``, ``doc/drop_virus.png`` and ``doc/drop_sustained.png``) show no hot spot on either
workload: virus 91.20 mW, worst 7.93 mV on VDD and 8.39 mV on VSS; sustained 89.29 mW, 7.61 mV and 8.02 mV, both in the lower
arm's east half.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit b5ac914, with an empty HOME, passed (15:31 to 15:55 UTC), the antenna probe test
included.
