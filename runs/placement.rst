Placement of the full design
============================

The full RTL (``LABELS`` 96) synthesizes to 111,942 cells, of which 59,479 are ABC's buffers and tie cells, which the
floorplan stage strips. That leaves 52,463 cells and 12,062 registers, against the plan's 31,000 instances:

::

    synthesis: 111942 cells, 59479 of them buffers and ties, 52463 others, 12062 registers
    flow: floorplan: 52443 cells of 945119 um2, macros 2092739 um2
    flow: floorplan: outline 2400.00 x 3008.88 um (width at 52% utilization: 2608 um)
    flow: scan: replaced 11968 registers, 88 TAP registers and 6 others left unscanned

The flow keeps the plan's 2,400 um width until the RTL is frozen, so the placed design fills 62.9% of the L, not 52%.
``check_floorplan`` reports this as open (``floorplan_utilization`` in the pending list).

Cause
-----

The first placement fixed each channel's registers beside their macro pins and fenced the channel, but let the
timing-driven placer and the electrical repair put their buffers anywhere. Legalization then moved the buffers that
drive the macros' BIST data and write data out of the fenced channels to the column's east edge, up to 780 um from the
pins they drive:

::

    u_ring.bank[2].u_bank.u_sram.u_macro/A_BIST_DIN[0]    0.60    1.39   -0.79 (VIOLATED)

684 pins broke their slew limit, almost all of them macro data inputs.

Fix
---

Every buffer or inverter whose loads all lie in one channel (that pair's macro pins, registers or fenced buffers) now
joins that channel's fence, once after global placement and again after repair, and electrical repair runs on the
legal placement. A second round of repair and legalization was tried and made the result worse, so the flow keeps one.

The RTL changed between the first two runs and the last three (11,946 and 11,968 scan registers).

================================================  ========  ========  ===============
run                                               WNS (ns)  TNS (ns)  slew violations
================================================  ========  ========  ===============
repair before legalization, buffers unfenced      -0.87     -18.99    684
buffers fenced, one round, earlier RTL            -2.27     -34.30    92
buffers fenced, two rounds                        -2.34     -45.31    174
buffers fenced, one round (the flow as kept)      -0.89     -19.52    136
buffers fenced, 2,609 um outline                  -1.08     -67.04    157
================================================  ========  ========  ===============

On the earlier RTL, fencing cut the slew violations to an eighth and cost 1.4 ns of estimated slack, whose cause was
not traced. The wider outline did not help, so the slack is not set by crowding.

Timing
------

The worst paths run through the run linker's one-cycle label loop, as the plan expects of it:

::

    u_link.current_label[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.89    8.77   -0.89 (VIOLATED)
    u_link.u_table.in_use_count[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.89    8.72   -0.83 (VIOLATED)

The clk_axil, clk_test, reset and crossing groups meet their constraints. The worst hold slack (-0.37 ns, ideal
clocks) is the record macros' write data against their 0.9 ns hold requirement, which hold repair after the clock tree
must meet.

Not checked
-----------

The figures are the placement stage's estimate with ideal clocks and no timing repair. Of the 136 slew violations, 64
are ring macros' write-data pins fed from the spine east of the column and 72 are long wires across the block. The fast
corner, the shift and bist modes and the clock tree were not run.

Setup repair and the outline at 52%
-----------------------------------

The placement stage now runs setup repair after electrical repair, with the new buffers whose loads lie in one channel
added to that channel's fence before legalization. A trial of ``repair_design`` and ``repair_timing -setup
-setup_margin 0.05`` on the kept placement had taken WNS from -0.89 ns to 0.00 ns. The outline was then widened to
2,901.12 um, the width at which the placed design fills 52% of the L, with H unchanged (3,008.88 um from the ring column).

::

    flow: floorplan: outline 2901.12 x 3008.88 um (width at 52% utilization: 2901 um)
    wns max 0.00
    worst slack max 0.06
    check_floorplan: pass: utilization over the L 52.0% (target 52%, 3336026 um2 of 6420842 um2)

=================================  =========  =========  ===============
placement                          WNS (ns)   TNS (ns)   utilization
=================================  =========  =========  ===============
2,400 um, no setup repair          -0.89      -19.52     62.9%
2,901 um, setup repair             0.00       0.00       52.0%
=================================  =========  =========  ===============

The first clock tree on this placement reports setup and hold WNS of 0.00 ns at the slow and fast corners in the
flow's own estimate (placement parasitics). It is not a sign-off figure: no routed database exists yet, and the
project's skew and insertion-delay script is not written. The tree builder reports 0.66 ns of skew on clk_test at the
TAP's falling-edge registers, over the 0.6 ns target.
