Clock trees for power
=====================

Release 1.0's clock network drew 41.4 mW of the power virus's 108.3 mW, and 887 16x leaf buffers of the register tree
drew 20.3 mW of it (run record: Clock power). Release 1.1 redraws the trees from the floorplan (the plan's clocking
section). Each change below was judged at the clock tree stage, and the chosen trees again at global route, on the
release build's placement (``place.odb`` of the clean ``make signoff`` of cbd85fa). The trials ran the clock tree stage
of the trial's flow in a scratch folder at 4 threads.

Power at the tree stage is an estimate. ``scripts/stage_power.tcl`` reads a stage database at the typical corner with
placement parasitics and the functional constraints, and annotates the activity of sign-off's power run of the release
build. Pins of cells that the trial names afresh (the trees' own buffers) take the activity that OpenSTA propagates from
the clocks. On the release build's own clock tree database the estimate reads 107.5 mW against sign-off's 108.3 mW on the
final layout.

::

    STAGE_POWER_ODB=build/flow/cts.odb STAGE_POWER_ACTIVITY=build/signoff/dpc/activity/activity.tcl \
        openroad -no_init -exit scripts/stage_power.tcl

What changed
------------

* The tree builder's leaf buffers are 4x (``-sink_clustering_buffer``). They drive at most 8 registers within 60 um.
* The tree builder adds no dummy loads (``-dont_use_dummy_load``). In release 1.0, 619 of them drove nothing and drew
  2.9 mW.
* Behind each clock gate, the subtree that the flow builds has 16x drive and branch buffers and 8x leaves. Its leaves
  spread wider than the tree builder's, and 4x leaves with 8x branches made the latest gated branch 0.13 ns later.
* A gated branch whose sinks arrive more than 0.1 ns after the registers' mean moves up the gate tree while the new net
  stays within the fanout limit of 8. Seven branches moved in each trial. The latest ones, the pixel input's line
  entries, hang on a net that already drives 8 loads, so they stay.
* ``clk_core`` is no longer delayed at its mux to match ``clk_test``'s arrival through the corridor. The lite mux's
  ``clk_test`` input takes that delay instead (3 delay buffers), and the ``clk_lite`` tree is shorter by as much (9 delay
  buffers at its root, against 13).

Trials at the clock tree stage
------------------------------

Each trial adds its change to the one above. Setup and hold are after the stage's repair, at the slow corner on
placement parasitics. The latency is clk_core's at the slow corner after balancing, before the stage's repair.

=====================================  =========  =========  ======  =========  ===========  ==========  ========  ========
trial                                  latest     delay      hold    setup      clk_core     cell area   clock     total
                                       branch     buffers    cells   WNS        latency      (um2)       network   power
                                       (ns)                          (ns)       (ns)                     (mW)      (mW)
=====================================  =========  =========  ======  =========  ===========  ==========  ========  ========
release 1.0                            2.481      728        365     -0.243     2.47-3.15    1,361,134   42.3      107.5
4x leaves, 8x gated branches           2.574      871        292     -0.728     2.58-3.31    1,326,629   26.9      92.0
hoisting, no clk_core padding          2.524      769        301     -0.728     2.10-2.77    1,325,027   26.7      91.7
no dummy loads                         2.538      806        345     -0.305     2.10-2.77    1,319,138   24.8      89.9
16x gated branches, 8x gated leaves    2.409      863        288     -0.305     2.10-2.77    1,330,888   24.8      89.9
=====================================  =========  =========  ======  =========  ===========  ==========  ========  ========

The delay buffers are those of the branch, mux and leaf balancing (``balanced ... with N buffers`` in the stage's log),
and the ring macros' 75 are in every row. The last row is the flow of release 1.1. Its log:

::

    flow: cts: hoisted 7 late branches
    flow: cts: 5422 registers on the register tree at 1.963 ns on average, latest of 151 branches at 2.409 ns
    flow: cts: balanced 152 branches with 513 buffers, within -0.075 to +0.129 ns of their targets
    flow: cts:   clk_lite_root: 9 buffers, +0.044 ns
    flow: cts:   clk_lite_test: 3 buffers, +0.037 ns
    flow: cts:   clk_test_tap: 14 buffers, -0.002 ns
    flow: cts: slow corner: setup WNS -0.305 ns, TNS -0.52 ns, hold WNS 0.000 ns

One more trial was rejected at the stage. With ``-tree_buf sg13g2_buf_8`` for the whole H-tree the register tree's mean
arrival rose from 1.967 to 3.171 ns and the latest branch to 5.181 ns, and 139 tree nets had to be split to the fanout
limit.

At global route
---------------

The chosen trees were routed globally with the release 1.0 layer adjustments and with those of release 1.1 (Metal2 at
0.15 and Metal4 at 0.05, run record: Slack from clock tree to global route):

============================================  ====================  ====================
global route, slow corner                     release adjustments   release 1.1
============================================  ====================  ====================
setup WNS before repair                       -5.998 ns             -1.714 ns
setup TNS before repair                       -563.11 ns            -100.95 ns
hold WNS before repair, fast                  -0.325 ns             -0.110 ns
setup WNS after the setup repair              not run               -0.341 ns
setup WNS after all repair, TNS               not run               -0.281 ns, -0.28 ns
end of stage, setup / fast hold               not run               +0.099 ns / -0.008 ns
total wire length                             not run               8,555,140 um
============================================  ====================  ====================

The run with the release adjustments was stopped after its figures before repair, since those adjustments were
replaced. The worst path at the end of the stage is logic-bound (``u_store.apply_index[0]`` to
``u_store.write_record[47]``), and its launch clock arrives 0.27 ns after its capture clock (2.626 against 2.356 ns).

The route stage does not yet stop on the global routes' slack. At the end of the stage the slack less the global
route's median offset against sign-off (0.308 ns, run record: Slack correlation) is -0.209 ns, so such a gate would
have stopped this layout before detailed routing, as it would have stopped release 1.0's (-0.209 ns less 0.308 ns).
That offset was measured with the release 1.0 adjustments, and the shorter routes of release 1.1 may change it.

Not checked
-----------

The trials were judged at the tree stage and one at global route. Detailed routing, the ECO and sign-off of these trees
are the release 1.1 build's.
