Floorplan trial: channels and corridor
======================================

The trial checks that the ring column's channels and the mid-height corridor can carry their buses before the RTL is
complete. Its netlist holds the 16 macros with their capture registers, one write-data register per ring pair, the BIST
controls shared by all macros, a crop engine of three 12:1 word selects feeding 64 output registers, a small loop on
the run buffers and records, and one register on each west-edge port (2,768 cells, 1,770 registers). It is written by
``flow/trial_netlist.tcl`` into ``build/flow/trial/`` and never committed. You run it with ``make trial``, which takes it
through the flow's floorplan, scan, pin, grid and placement stages and through global routing, untimed, and then prints
the channel report (``scripts/channel_report.tcl``).

The outline is the plan's: 2,400 x 3,008.88 um with the north-east quarter removed, six pairs of ring macros with
100 um channels, a 70 um corridor and the linker's and store's macros in the south-east corner.

Cause
-----

The first trial let the placer put any cell anywhere outside the macros. Global routing finished with overflow:

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          281352         98295           34.94%             1 /  5 / 4959
    Metal3          514211        118906           23.12%             5 /  1 / 3225
    Metal4          684202         99333           14.52%             2 /  4 / 6521
    Metal5          873115         86483            9.91%             5 /  0 / 682
    Total          2352880        403017           17.13%            13 / 10 / 15387
    [WARNING GRT-0115] Global routing finished with congestion.

All but 4 of the 15,387 overflow lay inside the ring column, and 14,303 of it in gcells with no capacity at all. The global router
blocks Metal5 over a macro whose obstructions reach Metal4 when Metal5 is the top routing layer, so no net can cross
a ring macro. The placer had nevertheless drawn the crop engine's selects and many capture registers into the corridor
and into other pairs' channels, the centre of gravity of the twelve banks, and their nets then had to climb over the
macros. A second fault showed once the registers were packed: the remaining gaps in the channel rows let the legalizer
drop other cells between them.

Fix
---

The placement stage now packs the registers and tie cells that are wired to one pair of macros alone into the rows
beside the macro pin that each one meets, fixes them, and rebuilds those rows as pieces under these cells only. No other
cell can be placed in a channel. The corridor carries a hard placement blockage. The narrow gaps inside the record and
run-buffer pairs are blocked too, after a run in which crop cells settled in the 40 um gap between the two records and
overflowed there (721 overflow, most of it at that gap). A 40 um keep-out strip along the column's east side was tried and
dropped, because it changed nothing once the gaps were blocked.

Figures
-------

The channel report counts the nets whose route guides cross each channel mouth (the column's east edge) on Metal3 and
Metal5, against the tracks there after the flow's layer adjustments (0.5 on Metal3, 0.15 on Metal5).

======================================================  ==============  ===============  ==============
run                                                     total overflow  nets at a mouth  use of tracks
======================================================  ==============  ===============  ==============
first trial, cells anywhere                             15,387          not read         not read
channel registers packed, other cells in the gaps       1,896           229 to 300       71 to 93%
channels hold only their own cells (the flow as kept)   0               187 to 205       58 to 64%
same, no keep-out strip east of the column              0               187 to 205       58 to 64%
80 um channels, record gap not yet blocked              104             186 to 198       73 to 77%
60 um channels, record gap not yet blocked              2,341           not read         not read
======================================================  ==============  ===============  ==============

The run as kept reports:

::

    channels: the router wrote no congestion report, so no gcell overflowed
    region           height_um     nets   Metal3   Metal5   tracks   overflow
    channel 0           100.0      205       88      117      321          0
    channel 1           100.0      187       92      103      321          0
    channel 2           100.0      194       83      116      321          0
    channel 3           100.0      193       80      116      321          0
    channel 4           100.0      196       85      112      321          0
    channel 5           100.0      188       85      103      321          0
    corridor             70.0      122       38       87      224          0

Global routing of the kept trial took 21 s, against 9 min 30 s for the first one.

Sizing
------

The trial's mouths carry about 200 nets. The plan counts about 240 for the full design (128 read bits, 64 shared
write bits, addresses, enables, BIST, clock and scan), which is 75% of the 321 tracks of a 100 um channel and 94% of the
256 tracks of an 80 um one. The 80 um run kept its channels free of overflow only with the trial's lighter load, and
the 60 um run overflowed at the mouths. The channels therefore stay at 100 um. The corridor carries 122 nets of 224
tracks in the trial and will carry the 132 west-edge signals, so it stays at 70 um. The overflow of the 80 and 60 um
runs outside the channels sat in the record pair's gap, which the flow now blocks, and those two runs were not
repeated after that fix: with the shorter column the record pair no longer fits below the inner edge with room for a
strap connection, and their placement stage stopped on unconnected supply pins of the records.

Not checked
-----------

The trial is untimed and uses the trial netlist, not the design's. Detailed routing, pin access at the macros and the
capture registers' clock subtrees were not tried. The record macros' supply reaches the core grid only where the
TopMetal1 straps over them continue into standard-cell rows, which held at this outline but failed at a shorter one.
