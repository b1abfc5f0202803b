Release 1.0
===========

Release 1.0 is the flow of commit cbd85fa at the frozen RTL. Later commits add only records, documents and the routed
picture. The release run is ``make signoff`` in one clean clone, on 15 cores with the flow pinned to 8 threads, in three
invocations:

1. At cb6e5ad, synthesis to the clock tree ran, and the global-route stage stopped on EST-0104 (run record: IR hot spots
   under the power virus, section The global-route crash).
2. At c450d1c, which changes only ``flow/groute.tcl``, make kept the stages through the clock tree, since their inputs
   are the same, and rebuilt everything from global route on. Every part passed but the sign-off run, which failed its
   drc on the carried straps' TopVia1 arrays alone (same record, section Supply vias beside the macro stacks), with
   27 checks passed.
3. At cbd85fa, which adds the supply via repair after the ECO, make kept everything through the ECO and ran the via
   repair, the views, the views check, the sign-off run and the project's checks again.

The third invocation's sign-off verdict:

::

    SIGNOFF PASS dpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and its parts:

==================  =======  =========================
part                result   seconds
==================  =======  =========================
gds                 pass     1 (kept)
eco                 pass     0 (kept)
vias                pass     83
views               pass     399
views-check         pass     205
scan-check-final    pass     121
xcheck              pass     20
xcheck-final        pass     16
check-floorplan     pass     7
clock-report        pass     393
hold-buffers        pass     3
drop-maps           pass     954
signoff-run         pass     2,925 (beside the checks)
total               pass     3,613
==================  =======  =========================

The earlier parts took 1,130 s from synthesis to the clock tree in the first invocation, and 5,307 s from global route
to the GDS and 2,227 s for the ECO (the clock trim, one repair round, then closed) in the second. Then
``signoff run signoff/dpc.toml --release`` on the same results, with nothing pending, ended:

::

    SIGNOFF PASS dpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

============================================  ==============================  ==========================================
figure                                        limit                           release run
============================================  ==============================  ==========================================
setup, worst over modes and corners           met                             +0.265 ns (func and bist, slow)
hold, worst over modes and corners            met                             +0.019 ns (shift, fast)
clock insertion and skew, slow corner         3.0 ns, 0.6 ns                  clk_core 2.784 and 0.495 ns, clk_axil
                                                                              2.901 and 0.091 ns, clk_test (shift)
                                                                              2.861 and 0.524 ns
static drop at the virus power                1.6%                            0.848% VDD, 0.863% VSS
hot spots on the power-virus map              none                            none
hold buffers                                  under 10%                       1.06%
views against the layout                      5 ps                            2.16 ps
die area                                      8,727,000 um2                   8,726,233 um2
============================================  ==============================  ==========================================

The hand-off views are in ``build/flow/views/`` of the release run: ``dpc.gds`` (a link to ``final.gds``), ``dpc.lef``,
``dpc.v``, ``dpc_{slow,typ,fast}.lib`` and ``.spef``, ``dpc_{func,shift,bist}.sdc``, with the drop maps in
``doc/drop_virus.png`` and ``doc/drop_sustained.png``. ``make signoff`` rebuilds them from the committed files.

The earlier candidate, the flow of 19278f8, passed sign-off but had six hot spots on its power-virus map, so it was not
released. Its figures are in the run record Closure by ECO rounds.

Not run or not checked
----------------------

- The release run is three invocations of ``make signoff`` in one clone, as listed above. A single invocation at
  cbd85fa from an empty build folder was not run.
- The first invocation's stage times were not kept apart from its stopped global route, and the 1,130 s come from the
  databases' times.
- The release run's drc notes that the kit's extra rules were not run, since the block has over 10,000 cells. The drc of
  the sign-off run of ``make signoff`` passed 3 of 3 items in 2,914 s and notes that density was not checked.
- Both sign-off runs read ``lock`` as not applicable, because the clone has no locked copy beside it. ``signoff lock``
  passes in the project's own checkout and in CI.
