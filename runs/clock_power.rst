Clock power
===========

Release 1.0 draws 108.31 mW under the power virus in sign-off's power check (typical corner, sign-off's typical
parasitics, simulated activity), and its clock network is the largest part of it. This record splits that power by
clock, by level of the tree and by place relative to the clock gates, so that release 1.1 can aim its clock power
recovery. All figures come from the release build, which is the clean ``make signoff`` of cbd85fa in
/var/cache/dpc-run14. The virus figures were read from its sign-off power folder (``build/signoff/dpc/power``) and the
sustained figures from the power run of its drop maps (``build/drop/sustained/power``). Both power runs read the same
final layout, whose database has the same checksum in the flow, sign-off and drop-map folders.

How the figures are made
------------------------

``scripts/clock_power.tcl`` reads one sign-off power folder (``CLOCK_POWER_DIR``) and the layout it was run on
(``CLOCK_POWER_ODB``), and writes a plain-text report (``CLOCK_POWER_REPORT``). The clock network cells and the
sequential cells are taken from sign-off's own grouping in ``clocks.log``. Each instance's internal, switching and
leakage power comes from ``instances.tsv``, and the pin activity from ``activity.tcl`` beside the folder. The script walks each clock
from its port through the network cells in the layout. A cell's level is its depth from the port, and a cell belongs
to the first clock that reaches it, so the two clock muxes count under clk_core and clk_axil. A net's switching power is
booked on its driver. Wire length is summed over the routed wire segments of every net that the walk visits. The script
stops with an error on a missing file, an unparsed table line or a cell that lies on no clock's tree. Run from the
checkout, the run takes about 20 s:

::

    make clock-power

which runs, for the virus workload,

::

    CLOCK_POWER_DIR=build/signoff/dpc/power \
    CLOCK_POWER_ODB=build/signoff/dpc/layout/final.odb \
    CLOCK_POWER_REPORT=build/clock_power/virus.txt \
        openroad -no_init -threads 4 -exit scripts/clock_power.tcl

    clock_power: 320152 instances in instances.tsv
    clock_power: 3812 clock network cells, clocks clk_core clk_axil clk_test
    clock_power: 259965 annotated pins in activity.tcl
    clock_power: clk_core: walked 3088 nets, 0 cells shared with an earlier clock
    clock_power: clk_axil: walked 53 nets, 0 cells shared with an earlier clock
    clock_power: clk_test: walked 36 nets, 2 cells shared with an earlier clock
    clock_power: clock pin energy calibrated for 3 register cells, 0 registers on no clock's tree
    clock_power: measured 3177 clock nets, 0 without routed wires
    clock_power: clock network 41.391 mW, registers 32.309 mW, of 108.314 mW

A register's own clock pin power cannot be read from the instance table, which gives one internal figure for the whole
cell. The script calibrates it on the registers whose every other pin stays quiet in the workload (2,418 of 12,064 in
the virus), where the internal power is the clock pin's alone. The median energy is 21.63 fJ a clock pin transition
for ``sg13g2_sdfrbpq_1`` (20.99 to 21.97 fJ), 21.65 fJ for ``sg13g2_sdfrbpq_2`` and 26.57 fJ for ``sg13g2_dfrbpq_1``. At
the full clk_core rate that is 5.09 uW a register. Each register's clock pin power is then its clock pin's transitions
a second times that energy.

Power by group
--------------

The groups match sign-off's own figures for both workloads. Macros are the 16 SRAMs, which sign-off's sequential
group also lists. Power is in mW.

==============  =======  ========  =========  =======  ========  =========  =========  =======  =========
group           cells    virus     virus      virus    virus     sustained  sustained  sust.    sustained
                         internal  switching  leakage  total     internal   switching  leakage  total
==============  =======  ========  =========  =======  ========  =========  =========  =======  =========
clock network     3,812    27.893     13.494    0.003    41.391     27.915     13.515    0.003     41.433
registers        12,064    31.358      0.942    0.008    32.309     31.564      0.981    0.008     32.553
combinational   304,260     2.126      7.029    0.008     9.163      2.017      6.742    0.008      8.766
macros               16    25.426      0.020    0.005    25.451     23.725      0.022    0.005     23.752
total           320,152                                 108.314                                  106.504
==============  =======  ========  =========  =======  ========  =========  =========  =======  =========

The clock network and the registers draw 73.70 mW (68.0%) of the virus and 73.99 mW (69.5%) of the sustained
workload. The two workloads differ mainly in the macros, since the tree toggles at the full rate in both.

clk_core
--------

clk_core carries 3,706 of the 3,812 network cells and 40.67 mW of the virus's 41.39 mW. The level counts from the
clk_core port, so levels 1 to 3 are the input delay chain and the mux. Balancing cells are the flow's delay buffers
(``*_delay*``) and the tree builder's dummy loads (``clkload*``). Loads is the mean number of input pins that a cell of
the level drives. Power is the virus's, in mW.

=====  =======  =========  =====  =========  =====  ========  =========  ======
level  buffers  inverters  gates  balancing  loads  internal  switching  total
=====  =======  =========  =====  =========  =====  ========  =========  ======
1-7         42          1      0          9    4.2     0.638      0.679  1.317
8          136          4      0        134    1.1     0.666      0.183  0.849
9          152          3      1        150    1.0     0.671      0.206  0.878
10         139          0     18        126    1.1     0.652      0.252  0.903
11         143          0     31        113    1.4     0.728      0.414  1.142
12         189          0     59         67    4.1     1.027      1.531  2.558
13         737          0     25         66    5.5     4.756      4.398  9.155
14       1,310         33     17        138    6.0    16.861      5.393  22.256
15         262        369      0        491    1.6     1.439      0.170  1.609
16          34          0      0          0    8.0     0.000      0.000  0.000
=====  =======  =========  =====  =========  =====  ========  =========  ======

Levels 1 to 7 also hold the mux. The 34 buffers of level 16 draw no power in either workload.

By name, the tree builder's leaf buffers on the register tree dominate:

==================================  =====  ===============  ============  =============  ==========
cells                               count  cell             internal mW   switching mW   total mW
==================================  =====  ===============  ============  =============  ==========
``clkbuf_leaf_*_clk_regs``            887  sg13g2_buf_16          15.106          5.213      20.320
``clkbuf_*__f_clk_regs``              256  sg13g2_buf_16           4.381          4.060       8.441
``clkbuf_*_*_*_clk_regs``              42  sg13g2_buf_16           0.743          1.595       2.339
``clkload*`` (dummy loads)            619  mixed                  2.889          0.000       2.889
``*_delay*`` (delay buffers)          675  sg13g2_buf_4            2.712          0.750       3.414
==================================  =====  ===============  ============  =============  ==========

Of the dummy loads, which drive nothing, 96 are ``sg13g2_buf_16`` (1.620 mW) and 113 are ``sg13g2_buf_8``
(0.961 mW). The other 410 are inverters at 0.307 mW. All 1,515 ``sg13g2_buf_16`` of clk_core draw 34.640 mW, and a
``sg13g2_buf_16`` at the full rate draws about 17.8 uW internal power whatever it drives. The highest full-rate
``sg13g2_buf_4`` of the tree draws 4.7 uW and ``sg13g2_buf_8`` 8.5 uW.

Clock gates
~~~~~~~~~~~

All 151 gates (``sg13g2_slgcp_1``) are on clk_core, between levels 9 and 14. They draw 0.337 mW themselves. Below mW is
the power of the network cells behind them in the virus. Locations are the gates' origins in um.

===========  =====  ======  ===============  ===============  =========  ========
unit         gates  levels  x (um)           y (um)           registers  below mW
===========  =====  ======  ===============  ===============  =========  ========
u_extract       79  10-14   1,088 to 1,608   484 to 2,117         2,867     0.248
u_ring          36  10-14   394 to 1,420     227 to 2,774         1,152     0.228
u_crop          23  11-13   1,091 to 1,327   450 to 1,194         1,469     0.708
u_pixel_in       9  9-11    1,139 to 1,484   1,372 to 1,520         816     0.095
u_link           2  11-12   2,091 to 2,261   219 to 261              64     0.016
u_store          2  10-12   2,652 to 2,654   404 to 438              64     0.044
===========  =====  ======  ===============  ===============  =========  ========

Ahead of and behind the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nearly all of the network power is ahead of the gates and toggles every cycle. The rows below cover all three clocks,
since clk_axil and clk_test have no gates. The register clock pin rows are the calibrated estimate.

==========================================  ========  =========  =============  ========  =========
part                                        virus mW  of part    of total       sust. mW  of total
==========================================  ========  =========  =============  ========  =========
network ahead of the gates                    39.687      95.9%          36.6%    39.687      37.3%
clock gates                                    0.337       0.8%           0.3%     0.334       0.3%
network behind the gates                       1.366       3.3%           1.3%     1.411       1.3%
registers ahead of the gates (5,632)          26.336      81.5%          24.3%    26.438      24.8%
registers behind the gates (6,432)             5.973      18.5%           5.5%     6.115       5.7%
clock pins of registers ahead (estimate)      28.018      86.7%          25.9%    28.021      26.3%
clock pins of registers behind (estimate)      2.724       8.4%           2.5%     2.814       2.6%
==========================================  ========  =========  =============  ========  =========

For the ungated registers the estimate reads 6% over their whole power. The calibration registers hold their data
still, and the Liberty's clock pin energy depends on the register's state, so a register whose data moves can read
below them. Behind the gates the registers are clocked only when enabled, and their clock pins make about 46% of
their power.

clk_axil and clk_test
---------------------

The clk_lite tree has 40 ``sg13g2_buf_16``, 11 delay buffers and 12 dummy inverters and draws 0.593 mW. Levels 1
to 14 are the corridor buffer, the mux and the root delay chain. The 32 buffers of level 18 drive 4 registers each.
clk_test outside the muxes has 20 ``sg13g2_buf_16``, 14 delay buffers and 8 inverters (0.131 mW) for the 94 TAP
registers. Its level 18 holds 16 buffers that drive 6 loads each. Neither clock has a gate.

Clock wire
----------

Wire length of the routed clock nets by layer, in um, read from the layout:

========  ========  ========  ========
layer     clk_core  clk_axil  clk_test
========  ========  ========  ========
Metal2     124,108     1,111     1,141
Metal3     146,693     5,159       678
Metal4     129,714       791       580
Metal5     101,671     2,486     2,089
total      502,186     9,548     4,489
========  ========  ========  ========

Only 46% of the clk_core wire lies on Metal4 and Metal5, the layers that the flow's clock tree stage assumes. The rest is leaf
wiring to the register pins on Metal2 and Metal3.

Cells and nets that draw most
-----------------------------

The 20 cells and 20 nets that draw most are all on clk_core. Power is the virus's, in uW.

=============================  =====  ========  =========  ======
cell (all sg13g2_buf_16)       level  internal  switching  total
=============================  =====  ========  =========  ======
ring_trunk39222                    5     18.20      71.15   89.35
clkbuf_5_17_0_clk_regs            12     17.87      54.05   71.92
clkbuf_5_18_0_clk_regs            12     17.80      52.51   70.30
max_length39203                    7     18.37      51.19   69.55
clkbuf_2_3_0_clk                   6     17.95      49.78   67.74
clkbuf_5_22_0_clk_regs            12     17.94      48.83   66.77
clkbuf_5_19_0_clk_regs            12     17.73      48.18   65.91
clkbuf_5_1_0_clk_regs             12     18.11      45.54   63.65
clkbuf_5_23_0_clk_regs            12     17.81      45.82   63.63
ring_trunk_north39221              6     18.06      45.57   63.63
clkbuf_5_21_0_clk_regs            12     17.72      45.81   63.53
clkbuf_2_0_0_clk                   6     17.88      45.17   63.05
ring_trunk_south39220              6     18.19      44.25   62.44
clkbuf_5_16_0_clk_regs            12     17.73      43.37   61.10
clkbuf_5_27_0_clk_regs            12     17.86      41.84   59.70
clkbuf_5_25_0_clk_regs            12     17.76      41.80   59.56
clkbuf_3_4_0_clk_regs             11     17.65      41.84   59.49
clkbuf_5_4_0_clk_regs             12     18.03      41.28   59.31
clkbuf_5_24_0_clk_regs            12     17.75      41.31   59.07
clkbuf_5_7_0_clk_regs             12     17.86      41.19   59.06
=============================  =====  ========  =========  ======

================================  =====  =======  =========
net (driven by sg13g2_buf_16)     loads  wire um  switching
================================  =====  =======  =========
net39211 (ring trunk)                 2  3,287.9      71.15
clknet_5_17_0_clk_regs                8    815.8      54.05
clknet_5_18_0_clk_regs                8    841.1      52.51
net39192 (max_length39203)            5  1,410.6      51.19
clknet_2_3_0_clk                      7  1,087.4      49.78
clknet_5_22_0_clk_regs                8    755.3      48.83
clknet_5_19_0_clk_regs                8    839.9      48.18
clknet_5_23_0_clk_regs                8    861.2      45.82
clknet_5_21_0_clk_regs                8    805.0      45.81
net39210 (ring trunk north)           3  1,936.9      45.57
clknet_5_1_0_clk_regs                 8    812.6      45.54
clknet_2_0_0_clk                      7  1,063.7      45.17
net39209 (ring trunk south)           3  1,664.7      44.25
clknet_5_16_0_clk_regs                8    614.3      43.37
clknet_5_27_0_clk_regs                8    927.0      41.84
clknet_3_4_0_clk_regs                 4    927.9      41.84
clknet_5_25_0_clk_regs                8    799.5      41.80
clknet_5_24_0_clk_regs                8    756.4      41.31
clknet_5_4_0_clk_regs                 8    684.0      41.28
clknet_5_11_0_clk_regs                8    741.5      41.22
================================  =====  =======  =========

What was not checked
--------------------

The sustained workload's power was not run again from a clone. Its figures are the release build's own drop-map power
run of the same layout. Only the typical corner is read, since sign-off computes power there. The register clock pin
power is an estimate, calibrated as described above. The walk follows the functional mode's clock grouping, and the
two clock muxes count under clk_core and clk_axil, so clk_test's figures cover only its corridor and the TAP tree.
Wire lengths leave out vias. The savings named below are estimates from per-cell figures at the full rate and have
not been run. Their effect on slew, insertion delay, skew and hold has not been checked either.

What the figures say
--------------------

The clock power that you can recover lies ahead of the gates, in cells that toggle every cycle. The tree builder uses
``sg13g2_buf_16`` at every level of the register tree, and at the leaves the drive is wasted. There the 887
``clkbuf_leaf_*_clk_regs`` drive at most 8 loads each and draw 15.1 mW of internal power. Downsized to
``sg13g2_buf_4``, they would save about 11 mW, and the 256 ``clkbuf_*__f_clk_regs`` one level up on
``sg13g2_buf_8`` would save about 2 mW more. The 619 dummy loads draw 2.9 mW and drive nothing, and 209 of them are
``sg13g2_buf_8`` and ``sg13g2_buf_16``. They can be dropped with the tree builder's ``-dont_use_dummy_load``, which
also takes their pin load off the leaf nets, if skew is then held by the flow's own balancing. The 675 delay buffers
(3.4 mW) are the next target once the tree is shallower. The trunk and top-level nets lead the per-net list because
their wires are long, so their switching power stays whatever buffer drives them. The registers' own clock pins are
fixed by the tree. They take about 28 mW on the 5,632 ungated registers and about 3 mW behind the gates, which is
about 28% of the virus's 108.3 mW. Only more clock gating of the register tree's 5,422 registers, not a change to the
tree, can reduce that part.

Release 1.1
-----------

The same script on the sign-off power run of release 1.1's layout after the ECO's first round (run record: Release
1.1, not its final layout), virus workload:

::

    clock_power: clock network 23.883 mW, registers 32.154 mW, of 89.985 mW

======================================  ============  ============
virus workload (mW)                     release 1.0   release 1.1
======================================  ============  ============
clock network                           41.391        23.883
registers                               32.309        32.154
combinational                           9.163         8.496
macros                                  25.451        25.452
total                                   108.314       89.985
network ahead of the gates              39.687        21.045
clock gates                             0.337         0.337
network behind the gates                1.366         1.782
887 ``clkbuf_leaf_*_clk_regs``          20.3          8.596
256 ``clkbuf_*__f_clk_regs``            8.4           5.938
======================================  ============  ============

The leaves are now ``sg13g2_buf_4`` and there are no dummy loads. The network behind the gates draws 0.4 mW more with
its 16x branches and 8x leaves. The sustained workload was not run on this layout.

On the release run's final layout (run record: Release 1.1, Release run; ``make clock-power`` on its sign-off power run
and its drop maps' sustained power run) the figures stay within 0.04 mW of the first-round layout's:

::

    clock_power: clock network 23.883 mW, registers 32.152 mW, of 90.021 mW
    clock_power: clock network 23.946 mW, registers 32.391 mW, of 88.165 mW

The first line is the virus workload and the second the sustained one. The network ahead of the gates draws
21.048 mW (90.9%) under the virus, the gates 0.337 mW and the network behind them 1.780 mW; the 887 register-tree
leaves draw 8.596 mW.
