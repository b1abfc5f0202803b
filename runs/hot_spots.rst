IR hot spots under the power virus
==================================

The closure by ECO rounds signed off a layout whose power-virus map had six hot spots by the plan's definition (section
Power grid): three on each rail, over the record macros ``u_store.rec[0]`` and ``u_store.rec[1]`` at the east end of
the lower arm and at the notch corner beside ``rec[1]``. Every one was found by the rise rule, a tile over 50% of the
1.6% limit that stands 1.92 mV above the tiles 60 to 150 um around it. This record covers their cause, the grid change
that cleared them, the global-route crash and the via faults that the change first led to, and the release build
that carries the fixes (run record: Release 1.0).

Cause
-----

The two record macros are turned (R90), so their Metal4 supply pins run east to west, and the core's TopMetal1 straps
land on them through Metal5 via stacks. The Metal5 spread straps, which carry the current east to west from the six
taps of each rail, stopped at the macros' halo, because pdngen does not run a core grid's stripes into a macro grid.
The record column's TopMetal1 straps were therefore fed only through the cell rows at the notch corner, far from
every tap (794 to 1,898 um in x and y). The drop map's own lines for the worst spot of each rail:

::

    drop_map: VDD: hot spot 1: 13.91 mV, 72.4% of the limit, 6.32 mV above the tiles around it, by the rise rule;
        x 2847.88, y 362.75 um, 2 tiles; lower arm, east end, over macro u_store.rec[0]; 0 clock tree cells within 30 um
    drop_map: VSS: hot spot 1: 13.14 mV, 68.4% of the limit, 5.15 mV above the tiles around it, by the rise rule;
        x 2821.18, y 362.75 um, 1 tile; lower arm, east end, over macro u_store.rec[0]; 0 clock tree cells within 30 um

No hot spot lay over a clock buffer cluster: five had none within 30 um, and the one over ``rec[1]`` had two. Spreading
the clock buffers therefore had nothing to clear, and the clock tree stage got no spacing rule.

Change
------

The grid stage (``flow/grid.tcl``) now carries each Metal5 spread strap that ends at a turned macro's west edge on to
the first TopMetal1 strap of its net over the macro, and ties it there with a TopVia1 array of the type that the strap
uses elsewhere. An extension that would pass within 0.6 um of a via stack of the other net is left out. In the release
build:

::

    flow: grid: carried 31 Metal5 spread straps onto the turned macros' TopMetal1 straps, 12 left short by the other net's vias

The carried straps take Metal5 over the record macros, where the ring read buses have no other layer. The global
router's Metal5 capacity fell by 540 of 999,954 track units (0.05%), and the first global route had no overflow with
or without them. The worst ring read path on the global routes, timed from the guides that each stage stored
(``scripts/ring_read_slack.tcl``, slow corner):

============================================  =====================  ===========  =====================
build                                         Metal5 capacity        overflow     worst ring read path
============================================  =====================  ===========  =====================
closure by ECO rounds, e57887a                999,954                0            -1.520 ns
carried straps, old margins, a6fda3f          999,414                0            -2.340 ns
release build, c450d1c (with the margins)     999,414                0            -0.302 ns
============================================  =====================  ===========  =====================

The second build also removes the rebuffer chains in the new way (next section), so its loss on the ring read paths
is not the straps' alone. Its routed layout read -1.473 ns on sign-off's parasitics against -1.296 ns without the
change. Its ECO closed it in two repair rounds (round 3 scored closed), and the build was then stopped, without views
or sign-off, to leave the machine to the release build.

The global-route crash
----------------------

With the carried straps the global-route stage crashed in its second removal of rebuffer chains, where
``remove_buffers`` merges each buffer's two nets under the incremental router:

::

    flow: groute: after setup repair, slow corner: setup WNS -1.838 ns, TNS -10.20 ns, hold WNS -0.532 ns
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

The stage now takes the chains out by database edits. Each buffer's loads move to its input net, the buffer and its
emptied output net are destroyed, and the incremental route routes the joined net again whole instead of joining the
two old routes. A buffer whose output net carries a port keeps that net and takes the input net's pins. The first
clean build with the edits stopped in the first repair after them:

::

    [ERROR EST-0104] inconsistent parasitics state

The parasitics estimator records each net that the edits touch, and only a placement estimate clears that record.
The stage now runs ``estimate_parasitics -placement`` ahead of ``estimate_parasitics -global_routing`` after each
removal. Both clean builds then ran the stage to its end (149 and 197 cells removed, 178 and 291 with the margins).

Supply vias beside the macro stacks
-----------------------------------

Sign-off's drc on the first complete release candidate (the same layout before the repair below) failed on the new
TopVia1 arrays alone:

::

    FAIL  drc          3 of 6 items passed, 2822 s
            fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (2772.01, 330.61) in dpc
            fail rule/TV1.a: 286 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um' at (2769.56, 1419.96) in dpc ...
            fail rule/TV1.b: 264 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (2784.40, 1249.67) in dpc ...

Where a carried strap crosses a row of the macro's Metal4 supply pins, its TopVia1 array lands across or within 0.42 um
of the macro stack's own TopVia1 row on the same TopMetal1 strap, and the two grids of cuts do not line up. The grid
stage checks an extension only against the other net's vias. A repair after the ECO (``flow/eco_vias.tcl``, ``make
vias``) now removes each such array and joins the strap to the stack's Metal5 pad with a Metal5 patch across both, so
that the strap reaches TopMetal1 through the stack's row:

::

    flow: eco_vias: left 2 pairs of TopVia1 arrays of one size as they are
    flow: eco_vias: removed 18 TopVia1 arrays of carried straps beside a macro stack's row, joined 18 straps to the stack's Metal5 pad
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The two pairs left are arrays of one size at the same place elsewhere in the grid, which sign-off's drc did not flag.
The repair belongs in the grid stage, where the extension should skip or trim an array at a same-net stack. It stands
after the ECO because a change to the grid stage rebuilds every stage, which the release build had no time left for.

Result
------

Sign-off's power and ir checks and the drop maps (``make drop-maps``) on the final layouts, at the typical corner
(1.20 V). The release build's figures are from its final layout, after the via repair.

==================  =====================  =========================================  =========================================
workload            build                  VDD worst drop, hot spots                  VSS worst drop, hot spots
==================  =====================  =========================================  =========================================
power virus         closure by ECO rounds  13.91 mV (1.159%) over ``rec[0]``, 3       13.14 mV (1.095%) over ``rec[0]``, 3
power virus         release build          10.17 mV (0.848%), lower arm east half, 0  10.36 mV (0.863%), lower arm east half, 0
sustained           closure by ECO rounds  11.01 mV (0.917%) over ``rec[0]``, 2       10.76 mV (0.897%) over ``rec[0]``, 1
sustained           release build          9.83 mV (0.819%), lower arm east half, 0   10.01 mV (0.834%), lower arm east half, 0
==================  =====================  =========================================  =========================================

The power was 108.28 and 108.31 mW for the virus and 106.48 and 106.50 mW for the sustained workload. The worst
point moved from the record macros to the middle of the lower arm's east half (x 2,066 um, y 1,459 um on VDD), where
the drop now rises smoothly towards the notch. The sustained map's hot spots of the earlier build were listed only and
did not fail its check.

.. figure:: hot_spots_before_virus.png
   :width: 100%

   Power-virus map of the closure by ECO rounds' layout, with its hot spots boxed.

.. figure:: ../doc/drop_virus.png
   :width: 100%

   Power-virus map of the release build.

.. figure:: hot_spots_before_sustained.png
   :width: 100%

   Sustained map of the closure by ECO rounds' layout.

.. figure:: ../doc/drop_sustained.png
   :width: 100%

   Sustained map of the release build.

Timing, clock trees and hold cells of the release build stay within their limits after the change:

=========================================  =====================  =====================
figure                                     closure by ECO rounds  release build
=========================================  =====================  =====================
setup, worst over modes and corners        +0.199 ns              +0.265 ns (func and bist, slow)
hold, worst over modes and corners         +0.066 ns              +0.019 ns (shift, fast)
clk_core insertion and skew, slow          2.671 ns, 0.510 ns     2.784 ns, 0.495 ns
clk_axil insertion and skew, slow          2.851 ns, 0.220 ns     2.901 ns, 0.091 ns
clk_test (shift) insertion and skew, slow  2.857 ns, 0.510 ns     2.861 ns, 0.524 ns
clk_core insertion and skew, fast          1.252 ns, 0.344 ns     1.285 ns, 0.330 ns
hold cells, share of cell area             0.93%                  1.06% (891 cells, 14,760 um2)
=========================================  =====================  =====================

Not run or not checked
----------------------

- The grid change was judged on the release build alone. Its own effect on timing is mixed with that of the margins
  and of the new chain removal, which went in with it.
- No hot spot lay at the clock buffers, so no spreading rule was tried.
- The ring read figures are a probe of each build's global-route database, run once a build, and not a check. Given a
  missing database the probe fails (``ring_read_slack: FAIL: RING_DB names no database``).
- The current density of the new TopVia1 arrays was not checked by the project's scripts.
- Before the via repair the maps read 10.16 and 10.35 mV on the virus workload, so the repair changed the drop by
  0.01 mV.
