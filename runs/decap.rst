Decoupling capacitance
======================

Releases 1.0 and 1.1 have no decoupling capacitance, while the clock network switches tens of milliwatts at every edge.
The flow change of commit f1a0a56 made the route stage fill the empty row space with the kit's
decap cells before detailed routing, so that the router reaches every pin around their Metal1. That commit and its
branch are not in the repository; this record describes the change. The fill cells narrower than the smallest decap (``sg13g2_fill_2`` and
``sg13g2_fill_1``) take the last sites of each gap, since the placer fills a gap exactly or stops (DPL-0002 on a gap of
110 sites with decaps alone). ``insert_decap`` was not used: it needs a capacitance for each cell, which neither the
LEF nor the Liberty gives.

A decap placed after routing could short a Metal1 wire. Every legalization after routing (the antenna diodes of the
route stage and the ECO, and the ECO's ``legalize_changed``) therefore takes all spacer cells out, legalizes, and puts
each spacer back on its own spot unless a cell now overlaps it. With the decaps left in, the legalizer found no site
for any new cell (DPL-0036 on all 60 cells of a test).

Trial on the release build
--------------------------

The route stage with decaps ran on the release build's global-routed database (``groute.odb`` of the clean
``make signoff`` of cbd85fa) at 4 threads:

::

    [INFO DPL-0001] Placed 265048 filler instances.
    flow: route: placed 201278 sg13g2_decap_8, 159.251 uW typical leakage (791.198 pW each)
    flow: route: placed 18751 sg13g2_decap_4, 7.418 uW typical leakage (395.59 pW each)
    flow: route: decap cells: 220029, 2692479 um2, 166.7 uW typical leakage

=====================================  =========================  =========================
detailed route                         release 1.0 (8 threads)    with decaps (4 threads)
=====================================  =========================  =========================
pin access                             no standard cell pin       same
                                       without an access point
violations, iterations 0 to 6          29870, 5579, 4382, 122,    29858, 5586, 4322, 87,
                                       9, 9, 0                    13, 13, 0
first detailed route, CPU time         1 h 42 min                 4 h 25 min
antenna round 1                        76 nets, 122 diodes        74 nets, 120 diodes
=====================================  =========================  =========================

The router needed about 2.6 times the CPU time. In the first antenna round, 264,875 of the 265,048 spacers went back,
and 117 ``sg13g2_decap_8``, 23 ``sg13g2_decap_4``, 24 ``sg13g2_fill_2`` and 9 ``sg13g2_fill_1`` were left out under
the diodes. A legalization test on the decap-filled global-route database (50 inserted 8x buffers spread over the die
and 10 upsized cells) removed 126 decaps and 9 fill cells, moved the new cells 3.5 um on average and 11.3 um at most
from their intended spots, and passed ``check_placement``. The trial's route was stopped during the incremental route
after its first antenna round, so its final violation count is the release 1.1 build's to give.

In the release 1.1 build
------------------------

Two clean builds of release 1.1 started together, one with decaps (the flow of commit f1a0a56) and one without. Both used the release 1.1 layer adjustments (Metal2 at 0.15), under which the detailed
router needs more iterations: without decaps it went from 59,426 violations through 13 iterations to none. With decaps
it placed 223,174 of them (2,732,537 um2, 169.2 uW typical leakage), and its first two iterations came out alike (59,420
and 30,399 violations against 59,426 and 30,166) but took 1 h 57 min and 1 h 54 min of CPU time each, against 1 h 06 min
and 58 min. At that rate the build with decaps would not have finished its detailed route, ECO and sign-off in the time
left for the release, so it was stopped in its second iteration, and release 1.1 has no decaps.

The spacer handling of the legalizations after routing is in release 1.1 (``flow/lib.tcl``) and finds no spacers
there, since fill cells come only in the finishing stage. The decap placement itself, and the sign-off drc, lvs, power
and IR of a layout with decaps, remain to be done, and the finishing stage's comment that it fills without decaps holds
for release 1.1 only.
