Release 1.1
===========

Release 1.1 is the block's first power recovery, on the outline, macros, limits and frozen RTL of release 1.0. It is the
flow of commit 86a26b7. Later commits add only records, documents, pictures and a probe script. The release run is one
``make signoff`` from an empty build folder in a clean clone of 86a26b7, started at 07:37 UTC on 15 cores with the flow
pinned to 8 threads. For its first 100 minutes a test of the ECO's changes (4 threads), two probes and a CI run shared
the machine with it.

The first release build, of commit 55dabfc, failed its clock report (``clk_test`` in shift) and its ECO left two macro
pins over their slew limit. Commit 86a26b7 changes the ECO alone for both, so the release run's stages up to the GDS
repeat the first build's exactly: their logs' ``flow:`` lines are equal, and so is the netlist that the ECO starts from.

What changed from release 1.0
-----------------------------

* Clock trees redrawn for power: 4x leaves on the register tree, no dummy loads, 16x and 8x buffers only behind the
  gates, late gated branches hoisted, and no padding of ``clk_core`` at its mux (run record: Clock trees for power).
* Global-route layer adjustments of 0.15 on Metal2 and 0.05 on Metal4 (run record: Slack from clock tree to global
  route).
* The grid stage draws the carried straps' supply vias right, so the supply via repair after the ECO is gone.
* The ECO reads sign-off's parasitics ahead of the constraints (run record: Port hold in shift mode).
* The power virus's power is a goal of at most 95.0 mW in ``signoff/dpc.toml``.
* The ECO's first round takes out delay buffers of the TAP's tree in the shift mode on sign-off's parasitics, and a load
  over the slew limit gets its buffer beside it (below, The ECO's two fixes).

Release run
-----------

The stages up to the GDS took 6,195 s (``build/signoff_times.txt``) and gave the first build's figures (below, First
release build, Stages). The ECO's rounds on sign-off's parasitics:

=====  ===========================  =====================================================  =========================
round  setup, hold, shift hold      pins over a slew or capacitance limit                  repair
=====  ===========================  =====================================================  =========================
1      -0.743, 0.000, -0.144 ns     80                                                     303 cells, 1 TAP buffer out
2      -0.042, 0.000, 0.000 ns      1 (``fanout41817/X``, 0.33 pF against 0.30 pF)         32 cells
3      0.000, 0.000, 0.000 ns       5 (``A_BIST_DIN`` of bank 3, 0.5952 ns + 0.00)         10 cells
4      -0.031, 0.000, 0.000 ns      1 (``fanout41907/X``, 0.33 pF against 0.30 pF)         none, round limit
=====  ===========================  =====================================================  =========================

The first round's repair session took 102 minutes (09:31 to 11:13 UTC), most of it in the detailed route of the changed
nets and two antenna rounds: 34 router iterations, one of 41 minutes and one of 36 minutes, the second on a single
thread. The ECO's clock session read the trees at
the start of round 3 (slow, functional mode, sign-off's parasitics): ``clk_core`` 1.983 to 2.423 ns (spread
0.440 ns), ``clk_axil`` 2.564 to 2.642 ns, and the TAP on ``clk_test`` 2.734 to 2.812 ns, 0.147 ns earlier than before
the trim.

The ECO took 12,844 s. Its third repair round closed the five ``A_BIST_DIN`` pins, and its new route left one path
0.031 ns short and one net over its capacitance limit, which the ECO, at its round limit (``eco_round_limit`` 3), did not
repair. The run's part times (``build/signoff_times.txt``):

::

    # make signoff at 86a26b7, started 2026-12-26 07:37 UTC
    part               result  seconds
    gds                pass    6195
    eco                pass    12844
    views              pass    454
    views-check        pass    196
    scan-check-final   pass    103
    xcheck             pass    13
    xcheck-final       pass    14
    check-floorplan    pass    6
    clock-report       pass    440
    hold-buffers       pass    5
    drop-maps          pass    1034
    signoff-run        fail    3156
    total              fail    22845

Sign-off of the release run's final layout ended

::

    SIGNOFF FAIL dpc (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

with drc (3 of 3 items, 3,147 s), lvs (12 of 12), clocks, power, ir, routing, antenna and the goals (4 of 4, the power
goal among them) passing, and record not applicable because ``make signoff`` records the run's figures. The two
failures are the path and the net that the ECO's fourth scoring found:

::

    FAIL  electrical   25 of 28 items passed, 325 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout41907/X 330.1 fF (at most 300)
    FAIL  slack        61 of 63 items passed, 344 s
            fail setup/func/slow_1p08V_125C: -0.031181 ns (at least 0), u_link.runbuf[0].u_sram.expect_stage2[0]$_DFF_PN0_/Q to u_ring.bank[9].u_bank.bist_fail$_DFFE_PN0P_/D; 1 of 25289 endpoints miss, by 0.03118 ns in all
            fail setup/bist/slow_1p08V_125C: -0.031181 ns (at least 0), u_link.runbuf[0].u_sram.expect_stage2[0]$_DFF_PN0_/Q to u_ring.bank[9].u_bank.bist_fail$_DFFE_PN0P_/D; 1 of 25294 endpoints miss, by 0.03118 ns in all
    PASS  power        5 of 5 items passed, 863 s
    PASS  ir           2 of 2 items passed, 1003 s
    PASS  lvs          12 of 12 items passed, 1297 s
    PASS  drc          3 of 3 items passed, 3147 s
    PASS  goals        4 of 4 items passed, 0 s

Release 1.1 is therefore not signed off. The failing path is the BIST compare of the run buffer 0 into ring bank 9's
fail flag, the path family that was worst (+0.121 ns) on the first build's first-round layout, and ``fanout41907`` is a
buffer that an earlier round's repair made.

The project's checks of the final layout all passed:

::

    views-check: largest difference between model and flat timing 2.20 ps (slow: axil_*)
    VIEWS CHECK PASS
    SCAN PASS
    check_floorplan: pass: 11970 scan registers on 8 chains (1496 1497 1496 1496 1496 1497 1496 1496)
    hold_buffers: pass: hold cells take 0.81% of the standard-cell area, under 10%
    clock_report: table clk_core  func   slow   11890     36   1.787   2.423   0.440   0.279 PASS
    clock_report: table clk_axil  func   slow     116      0   2.311   2.643   0.078   0.204 PASS
    clock_report: table clk_test  func   slow      94      0   2.473   2.811   0.078   0.125 PASS
    clock_report: table clk_test  shift  slow   12100     36   2.078   2.843   0.538   0.279 PASS
    clock_report: table clk_core  func   fast   11890     36   0.741   1.076   0.254   0.194 PASS
    clock_report: table clk_axil  func   fast     116      0   1.002   1.150   0.039   0.113 PASS
    clock_report: table clk_test  func   fast      94      0   1.036   1.190   0.045   0.059 PASS
    clock_report: table clk_test  shift  fast   12100     36   0.868   1.220   0.257   0.194 PASS
    drop_map: VDD: maximum drop 7.84 mV (0.653% of 1.20 V) at x 2049.60, y 1164.24 um, lower arm, east half (pin VDD of FILLER_305_4245)
    drop_map: VSS: maximum drop 8.05 mV (0.671% of 1.20 V) at x 1990.56, y 1319.22 um, lower arm, east half (pin VSS of FILLER_346_4122)
    drop_map: HOT SPOTS 0 on the virus map (VDD 0, VSS 0); hot spots fail this run
    drop_map: HOT SPOTS 0 on the sustained map (VDD 0, VSS 0); hot spots are listed only for this run

The TAP's trim brought ``clk_test`` in shift at the slow corner from a spread of 0.660 ns to 0.538 ns, inside the
0.6 ns limit and above the 0.5 ns aim; its insertion of 2.843 ns is inside the 3.0 ns limit and above the 2.7 ns aim.
The bist mode gives the functional mode's figures. The drop maps' power runs read 90.021 mW for the power virus and
88.165 mW for the sustained workload, with static drops of 7.50 mV (0.625%) on VDD and 7.71 mV (0.643%) on VSS for
the sustained one.

Against release 1.0, from sign-off's figures (``build/signoff/dpc/report.json``) and the project's checks of each
release run:

================================================  ===========================  ===========================================
figure                                            release 1.0 (release run)    release 1.1 (release run, not signed off)
================================================  ===========================  ===========================================
power virus, sign-off power check                 108.31 mW                    90.02 mW (goal at most 95.0 mW)
internal, switching, leakage                      86.80, 21.49, 0.024 mW       72.18, 17.82, 0.023 mW
clock network, registers, macros, combinational   41.39, 32.31, 25.45, 9.16    23.88, 32.15, 25.45, 8.53 mW
sustained workload (drop maps' power run)         106.50 mW                    88.17 mW
worst setup                                       +0.265 ns (func, slow)       -0.031 ns (func and bist, slow)
worst hold                                        +0.019 ns (shift, fast)      +0.053 ns (shift, fast)
static drop at the virus power, VDD / VSS         10.17 / 10.36 mV             7.84 / 8.05 mV (0.65% / 0.67%)
hot spots, virus and sustained maps               none                         none
clk_core insertion and skew, slow / fast          2.784, 0.495 / 1.285, 0.330  2.423, 0.440 / 1.076, 0.254 ns
clk_axil insertion and skew, slow / fast          2.901, 0.091 / 1.263, 0.036  2.643, 0.078 / 1.150, 0.039 ns
clk_test (func) insertion and skew, slow / fast   2.861, 0.072 / 1.202, 0.035  2.811, 0.078 / 1.190, 0.045 ns
clk_test (shift) insertion and skew, slow / fast  2.861, 0.524 / 1.311, 0.330  2.843, 0.538 / 1.220, 0.257 ns
worst clock-pin slew at typical (clocks check)    met                          102.0 ps
hold cells                                        891, 1.06%                   670, 0.81%
standard-cell area (sign-off placement)           1,393,802 um2                1,356,291 um2
wire length                                       7,415,200 um                 6,959,463 um
views check, largest difference                   2.16 ps                      2.20 ps
================================================  ===========================  ===========================================

.. figure:: release_1_1_routed.png
   :width: 60%

   The release run's final layout, drawn from its GDS by ``scripts/routed_picture.py`` (``make routed-picture``).

.. figure:: release_1_1_drop_virus.png
   :width: 100%

   Static drop of the power virus on the release run's final layout, VDD and VSS, drawn by ``scripts/drop_map.py``
   (``make drop-maps``).

Release 1.0's column is the one in the README's targets table and the integration notes (its release record). The clock
network's 23.88 mW is sign-off's clock group; the breakdown of the same power files by tree and level is in the run
record Clock power.

A fourth repair round
---------------------

To see whether one more repair round closes the ECO, a trial copy of the release run's build folder, with
``eco_round_limit`` raised to 4 and the flow at 6 threads in the copy alone, ran the fourth round's repair and scored
the result. Its repair buffered the slow stages of the failing path, among them ``fanout41907``, changed 6 cells, and
routed them clean, and the next scoring found nothing left:

::

    flow: eco: round 4: setup -0.031 ns, hold 0.000 ns, shift-mode hold 0.000 ns, 1 pins over a slew or capacitance limit, 0 clock drivers over 0.150 ns at typical, score 0.0412
    flow: eco:   buffered fanout41907/X (sg13g2_buf_1), 1.512 ns, 8 loads
    flow: eco: ECO added or resized 6 cells
    flow: eco: round 5: setup 0.000 ns, hold 0.000 ns, shift-mode hold 0.000 ns, 0 pins over a slew or capacitance limit, 0 clock drivers over 0.150 ns at typical, score 0.0000
    flow: eco: round 5: closed, no repair

Its layout, streamed to GDS with ``flow/gds.py``, then passed sign-off (``signoff run signoff/dpc.toml --record`` in the
copy, 14:25 UTC):

::

    PASS  electrical   28 of 28 items passed, 575 s
    PASS  slack        63 of 63 items passed, 627 s
    PASS  lvs          12 of 12 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 3153 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.232 ns, hold +0.053 ns, the power virus at 90.02 mW (clock network 23.88 mW) and a static drop of
8.05 mV. The figures that this run recorded are the ones committed in ``runs/signoff.csv``. The trial is not a release
run: it is not one invocation from an empty build folder, its fourth round ran at 6 threads instead of the flow's 8, and
``--release`` was not run on it. The flow now allows four repair rounds (``eco_round_limit`` 4 in
``flow/eco_lib.tcl``), and one ``make signoff`` of that commit is what release 1.1 still needs.

The ECO's two fixes
-------------------

**The TAP's tree.** The tree stage delays the TAP's registers to the core registers' insertion delay on ``clk_test`` in
shift, on placement estimates. ``scripts/tap_chain_probe.tcl`` reads the TAP's chain of 15 delay buffers against the
core registers in shift at the slow corner, on the first build's tree-stage database (estimate) and on its routed
database with sign-off's parasitics:

::

    tap_probe: cts, shift mode, slow corner
    tap_probe: TAP registers 94 pins at 3.127 to 3.202 ns, mean 3.140 ns
    tap_probe: core registers 12006 pins at 2.781 to 3.216 ns, mean 2.950 ns
    tap_probe: chain of 15 buffers from 0.405 to 2.611 ns (2.207 ns, 0.147 ns a buffer)
    tap_probe: route, shift mode, slow corner
    tap_probe: TAP registers 94 pins at 2.880 to 2.959 ns, mean 2.901 ns
    tap_probe: core registers 12006 pins at 2.304 to 2.847 ns, mean 2.533 ns
    tap_probe: chain of 15 buffers from 0.293 to 2.411 ns (2.118 ns, 0.141 ns a buffer)

On the routed wires the core tree, which is mostly wire, arrives 0.42 ns earlier on average than the estimate, while the
TAP's chain, which is nearly all cell delay, is only 0.09 ns shorter. The TAP already stood 0.19 ns after the core's mean
at the tree stage, and on the routed layout it came out after every core register. The tree stage's estimate is not
changed in release 1.1. Instead the ECO's shift session, in its first round, takes out the TAP's delay buffers one at a
time while the TAP's latest register is later than the latest core register and its earliest stays later than the
earliest core register, and then repairs shift-mode hold on the new tree. In the release run:

::

    flow: eco_shift: shift mode: TAP registers 94 at 2.880 to 2.959 ns, core registers 12006 at 2.304 to 2.847 ns (late, slow)
    flow: eco_shift: shift mode: took out TAP delay buffer clk_test_tap_delay39839 (0.208 ns)
    flow: eco_shift: shift mode: TAP registers 94 at 2.619 to 2.698 ns, core registers 12006 at 2.304 to 2.847 ns (late, slow)
    flow: eco_shift: shift-mode hold repair added or resized 223 cells

**Loads over the slew limit.** The first build's ECO buffered a net with a load over its slew limit at the driver. The
ring banks' write data nets run from the write registers to a pair of macros, and their slew at the macro pins is set
by the wire, so ``A_DIN[57]`` of banks 4 and 5 stayed over the 0.5952 ns limit through three rounds (0.68, 0.64, 0.81 and
0.61 ns) while an ``sg13g2_buf_8`` was stacked at its driver in each. The ECO now puts the buffer at the centre of the
loads over the limit and gives it those loads alone. Its first round in the release run did so for 25 nets, among them
the ring pairs' write data:

::

    flow: eco:   buffered 2 loads of net31993 over the slew limit beside them (u_ring.bank[5].u_bank.u_sram.u_macro/A_DIN[57] u_ring.bank[4].u_bank.u_sram.u_macro/A_DIN[57])

The loads so moved include antenna diodes where a diode sat beside a gate over the limit (``ANTENNA_192/A`` with
``place30161/A``), which then protect the buffer's short output net, and the antenna repair of the same round adds
diodes on the long net where it needs them. Leaving the diodes on the long net would be better, and is not done.

First release build (55dabfc)
-----------------------------

The first release build was one ``make signoff`` from an empty build folder in a clean clone of 55dabfc, started at
02:24 UTC. Until 03:31 a second clean build (the same flow with decap cells, run record: Decoupling capacitance) ran
beside it and was then stopped.

Stages
~~~~~~

=============================  ===========  ==============================================================
stage                          ended (UTC)  figures (slow corner unless stated)
=============================  ===========  ==============================================================
synthesis                      02:25        52,588 cells besides 59,195 buffers and ties, 12,064 registers
placement                      02:32        setup -0.439 ns, TNS -0.47 ns (ideal clocks)
clock tree                     02:38        setup -0.305 ns, TNS -0.52 ns, 288 hold cells (0.4% of area)
global route                   02:46        -1.714 ns before repair, -0.281 ns after, +0.099 ns at the end
detailed route                 03:55        13 iterations to no violation, 3 antenna rounds (141, 19, 0 nets)
finishing (sign-off scaling)   03:57        setup -0.743 ns, TNS -2.41 ns, hold -0.057 ns
=============================  ===========  ==============================================================

The build's first parts took 5,588 s from synthesis to the GDS and 9,909 s for the ECO (``build/signoff_times.txt``).
The ECO's first round scored the layout at -0.743 ns setup and -0.144 ns shift-mode hold with 80 pins over a slew or
capacitance limit. Its clock session took out no delay buffer, since ``clk_core`` already arrived within 1.984 to
2.430 ns (spread 0.447 ns) on sign-off's parasitics. The later rounds read 0.000 ns setup and hold in every mode and
repaired the pins over a limit, but each round's new route moved other ring write nets:

=====  ==========================  ===========================================  =================
round  setup, hold, shift hold     pins over a slew or capacitance limit        verdict
=====  ==========================  ===========================================  =================
1      -0.743, 0.000, -0.144 ns    80                                           repaired
2      0.000, 0.000, 0.000 ns      7                                            repaired
3      0.000, 0.000, 0.000 ns      4 (``A_DIN[57]`` of banks 4 and 5, 0.81 ns)  repaired
4      0.000, 0.000, 0.000 ns      2 (``A_DIN[57]`` of banks 4 and 5, 0.61 ns)  last, no repair
=====  ==========================  ===========================================  =================

The slew limit of the ring macros' ``A_DIN`` pins is 0.5952 ns at the slow corner. After its third repair round the
ECO stops (``eco_round_limit``), so the release build's final layout keeps two pins 0.01 ns over it, and sign-off's
electrical check is expected to fail on them. The first round alone took about 75 minutes, because the detailed route of the
changed nets after their antenna diodes needed up to 13 iterations on the fuller Metal2. Release 1.0's ECO closed in
one repair round.

Sign-off of the first round's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

So that the figures of release 1.1 could be read before its build ended, the sign-off command ran on the layout of the
ECO's first round (``eco_rounds/2_final.*`` of the build, kept at the start of the second round), streamed to GDS with
``flow/gds.py`` in a separate clone of 55dabfc, with the project's own configuration. It is not the final layout, and
its verdict is not the release's. It ended

::

    SIGNOFF FAIL dpc (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, drc (3 of 3 items, 3,049 s), lvs (12 of 12) and the goals (4 of 4, the power goal among them)
included, but two. Electrical failed on the 7 pins that the second round repairs, and record failed because the
figures committed in ``runs/signoff.csv`` are release 1.0's (for example ``power_mw`` 108.31), since this run did not
record its own:

::

    FAIL  electrical   13 of 28 items passed, 317 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_ring.bank[9].u_bank.u_sram.u_macro/A_DIN[23] 0.7259 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout41821/X 368.9 fF (at most 300)
    PASS  slack        63 of 63 items passed, 326 s
    PASS  clocks       27 of 27 items passed, 749 s
    PASS  routing      6 of 6 items passed, 838 s
    PASS  power        5 of 5 items passed, 844 s
    PASS  ir           2 of 2 items passed, 978 s

==============================================  ==========================  ==========================================
figure                                          release 1.0 (release run)   release 1.1 (first round's layout)
==============================================  ==========================  ==========================================
power virus, sign-off power check               108.31 mW                   89.99 mW (goal at most 95.0 mW)
internal, switching, leakage                    86.80, 21.49, 0.024 mW      72.16, 17.80, 0.023 mW
clock network, registers, macros, other         41.39, 32.31, 25.45, 9.16   23.88, 32.15, 25.45, 8.50 mW
worst setup                                     +0.265 ns (func, slow)      +0.121 ns (func and bist, slow)
worst hold                                      +0.019 ns (shift, fast)     +0.052 ns (shift, fast, ``axil_wdata[9]``)
worst input-port hold in shift, fast            +0.019 ns (``pix_tdata``)   +0.052 ns, ``pix_tdata[49]`` +0.054 ns
static drop at the virus power, VDD / VSS       10.17 / 10.36 mV            7.84 / 8.05 mV (0.65% / 0.67%)
==============================================  ==========================  ==========================================

The power groups come from ``scripts/clock_power.tcl`` on that run's power folder (run record: Clock power). The worst
setup path runs from ``u_link.runbuf[0].u_sram.expect_stage2[0]`` to ``u_ring.bank[11].u_bank.bist_fail``.

The ECO's clock session reads the trees on sign-off's parasitics at the slow corner in the functional mode:

=========  ===================================  ===================================
clock      release 1.0 (late arrival, spread)   release 1.1, second round
=========  ===================================  ===================================
clk_core   2.290 to 2.789 ns, 0.499 ns          1.981 to 2.421 ns, 0.440 ns
clk_axil   2.821 to 2.904 ns, 0.083 ns          2.562 to 2.640 ns, 0.078 ns
clk_test   2.794 to 2.870 ns, 0.076 ns          2.888 to 2.966 ns, 0.079 ns
=========  ===================================  ===================================

``clk_core`` and ``clk_axil`` meet the aim of 2.7 ns. The TAP's registers on ``clk_test`` are balanced to the core
registers' insertion delay in shift, which is the corridor's delay longer than ``clk_core``'s in the functional mode, so
``clk_test`` stays at 2.966 ns, inside the 3.0 ns limit and above the aim. The clock report of the final layout, in
every mode at both corners, is not in yet.

Project checks of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views, their check and the first project checks had ended when this record was written. The views check passed
(largest difference 2.31 ps, slow, ``axil_*``), as did scan shift on the final netlist, both four-state checks, the
floorplan check and the hold-buffer share (678 cells, 0.82% of 1,355,983 um2). The clock report failed:

::

    clock_report: table clk_core  func   slow   11890     36   1.786   2.423   0.442   0.281 PASS
    clock_report: table clk_axil  func   slow     116      0   2.308   2.637   0.078   0.205 PASS
    clock_report: table clk_test  func   slow      94      0   2.606   2.959   0.078   0.129 PASS
    clock_report: table clk_test  shift  slow   12100     36   2.073   2.959   0.660   0.281 FAIL
    clock_report: table clk_test  shift  fast   12100     36   0.866   1.249   0.290   0.195 PASS
    clock_report: FAIL: clk_test skew 0.660 ns is over 0.6 ns

In shift at the slow corner the TAP's registers arrive at 2.959 ns while the earliest core registers arrive at
2.073 ns, so ``clk_test`` spreads 0.660 ns against the 0.6 ns limit (release 1.0: 0.524 ns). The tree stage delays the
TAP to the core tree's mean arrival through the corridor on placement estimates, and on sign-off's parasitics the TAP
came out at 2.959 ns, 0.09 ns later than in release 1.0 (2.870 ns), against the earliest core register at 2.073 ns
(2.096 ns). This is a miss of the specification's
skew limit, so that build's layout cannot be signed off. Commit 86a26b7 fixes it in the ECO (above, The ECO's two
fixes).

Not run or not checked
----------------------

- The release run ended ``SIGNOFF FAIL`` on slack (-0.031 ns) and electrical (one net at 330.1 fF), so release 1.1 is
  not signed off and ``--release`` was not run on it. The trial's fourth repair round passed sign-off but is not a
  release run, and no ``make signoff`` of the flow with four repair rounds has run.
- The tree stage still matches the TAP's chain to the core tree on placement estimates, which read the core tree about
  0.4 ns slower at the slow corner than sign-off's parasitics of the routed layout; the ECO corrects the TAP on the
  routed layout instead.
- The ECO moves antenna diodes with the loads over a slew limit that sit beside them (above).
- In its later rounds the ECO counts nets at 0.8 of their capacitance limit and buffers few of them (round 3: 8 nets
  counted, 1 driver buffered; the trial's fourth round: 6 counted, none buffered). The cause is not traced.
- The ECO's first repair round took 102 minutes, with detailed-route iterations of 36 and 41 minutes.
