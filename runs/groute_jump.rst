Slack from clock tree to global route
=====================================

The clock tree stage repairs setup on placement parasitics, and the global-route stage repairs it again on the global
routes. On the release build's clock tree database (stages of c450d1c, run record: Release 1.0) the two estimates lie
4.55 ns apart at the slow corner, so the repair that counts is the global route's. This record finds the nets behind
that jump and changes the global router's layer adjustments, which release 1.1 takes.

How the figures were made
-------------------------

Probe sessions outside the repository opened the release build's ``cts.odb`` with the flow's settings and
constraints at 4 threads. One ran the global-route stage's commands up to its repair (``set_route_layers`` and the
same ``global_route`` call) and timed the database both ways. It reproduces the stage exactly:

::

    flow: groute_probe: placement estimate, slow corner: setup WNS -0.243 ns, TNS -0.48 ns, hold WNS 0.000 ns
    [INFO GRT-0018] Total wirelength: 9316260 um
    flow: groute_probe: global routes, slow corner: setup WNS -4.797 ns, TNS -462.16 ns, hold WNS -0.499 ns
    flow: groute_probe: global routes, fast corner: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS -0.358 ns

A second session listed the 50 worst setup endpoints at slow on each estimate. It timed each global-route path again
on the placement estimate through the same pins, and charged the difference of each stage (cell arc and wire) to the
net that the stage drives. For the nets on those paths it took the routed length by layer and by region (the channels,
over the ring macros, the corridor, a 100 um strip east of the column) from the stored guides. A guide counts its long
side less its short side, so these lengths are approximate.

Where the slack goes
--------------------

The placement estimate's 50 worst endpoints are logic-bound paths in the region store, the AXI4-Lite counters and the
label table. On the global routes every one of them is negative (worst -0.834 ns, ``u_store.accumulator[10]``), but
none of them is among the 50 worst there. Those 50 are paths that run beside the ring column:

================================================  =========  ===========================  ==========================
group on the global routes                        endpoints  worst on the global routes   same path, placement
================================================  =========  ===========================  ==========================
extractor capture from the ring read registers    9          -4.797 ns                    2.078 ns
``scan_en`` to crop and ring scan enables          36         -3.020 ns                    1.586 ns
ring macro address pins                           5          -3.081 ns                    0.398 ns
================================================  =========  ===========================  ==========================

Most of each loss sits on one or two nets. The largest, by the delay that the global routes add to the net's stage:

===============  ====  ============  ==========  ======================================  ===========  =========
net              pins  half-perim.   routed      where the route goes                    wire (pF),   added
                                                                                         est./routed  delay
===============  ====  ============  ==========  ======================================  ===========  =========
``_047728_``     2     228 um        1,944 um    channel 2, west die edge, corridor      0.044/0.373  4.457 ns
``_034848_``     2     1,235 um      2,542 um    stairs east past x 1,590 um             0.238/0.494  3.103 ns
``_021203_``     2     761 um        1,771 um    east of the column                      0.147/0.340  2.414 ns
``_047190_``     2     470 um        1,397 um    east of the column                      0.091/0.280  2.414 ns
``net11650``     6     610 um        2,088 um    835 um in channels, 788 um over macros  0.118/0.399  1.581 ns
===============  ====  ============  ==========  ======================================  ===========  =========

``_047728_`` joins two extractor cells at x 821 and 837 um, just east of the column. Its guides run west along
channel 2 on Metal3 to x 7 um, north on Metal2 in the 10 um strip between the die edge and the macros, and back east
along the corridor on Metal3. The ring address nets and the ``scan_en`` fanout nets go around in the same way, east or
through the channels. Of the 100 nets over 50 um on the 50 worst paths, 19 were routed over twice their
half-perimeter.

The cause is the vertical capacity east of the column. With the flow's adjustments (0.65 on Metal2, 0.15 on Metal4) a
7.2 um routing cell has 5.25 Metal2 and 12.75 Metal4 tracks. Guide counts in the lower arm (y 300 to 1,540 um) put
Metal2 at capacity in 53 to 69% of the cells, across the arm. Metal4 is at capacity in 27% of the cells of the 50 um
band beside the column and in 8% or less beyond x 1,000 um. The router needed 20 extra congestion iterations to reach
zero overflow, and it got there by detours. The other suspects were checked as follows:

Wire parasitics per layer
    The placement estimate uses 0.172 fF/um and 2.07 ohm/um. Weighted by the guides' length per layer, the routed
    signal wire has 0.171 fF/um and 1.35 ohm/um, so the placement estimate is the pessimistic one. With every layer set
    to the placement estimate's RC on the same routes, the global routes read -5.482 ns (-5.385 ns without via
    resistance). A placement wire RC that matched the routed layers would therefore widen the jump, and it is not
    proposed.

Placement density at the channel mouths
    Cell utilization in the 50 um bands east of the column is 28 to 37%, against 42 to 47% farther east. The mouths
    are already sparser than the rest of the arm, so padding there was not tried.

Timing-driven routing
    ``-critical_nets_percentage 10`` gave the same routes (9,316,260 um) and the same -4.797 ns, since 10% is
    the router's default.

Routability-driven placement
    Not tried. The placement stage leaves it off because the placer's model counts the ring column as overflowed
    throughout.

Trial of the layer adjustments
------------------------------

The same session routed the release build's ``cts.odb`` with lower adjustments on the two vertical layers, through
an override of ``flow/settings.tcl``. Metal3 and Metal5 kept 0.3 and 0.15. The placement estimate is -0.243 ns in
every column, since the database is the same.

=========================================  ==============  ============  ============  ============
Metal2 and Metal4 adjustment               0.65, 0.15      0.45, 0.05    0.30, 0.05    0.15, 0.05
                                           (release)
=========================================  ==============  ============  ============  ============
setup WNS before repair, slow              -4.797 ns       -2.339 ns     -2.116 ns     -1.403 ns
setup TNS before repair, slow              -462.16 ns      -123.09 ns    -113.03 ns    -95.67 ns
hold WNS before repair, slow and fast      -0.499,         -0.267,       0.000,        -0.029,
                                           -0.358 ns       -0.232 ns     -0.062 ns     -0.106 ns
same routes, every layer at the placement  -5.482 ns       -2.618 ns     -2.356 ns     -1.708 ns
wire RC
total wirelength                           9,316,260 um    8,781,523 um  8,648,172 um  8,553,600 um
extra congestion iterations                20              11            6             7
Metal2 and Metal4 usage                    52.4%, 30.2%    44.1%, 20.5%  39.9%, 16.8%  36.3%, 13.8%
overflow                                   0               0             0             0
path nets over 50 um routed over twice     19 of 100       6 of 133      8 of 78       3 of 55
their half-perimeter (largest ratio)       (8.5)           (2.7)         (2.6)         (2.6)
=========================================  ==============  ============  ============  ============

At 0.15 and 0.05 the global routes read -1.403 ns before repair, 1.16 ns below the clock tree stage. The 50 worst
endpoints are then four extractor captures (``capture_mask[2]`` worst) and 46 logic-bound paths at -0.53 to
-0.82 ns. The ``scan_en`` and ring address paths leave the 50 worst. ``flow/groute.tcl`` itself,
run on a copy of ``cts.odb`` with the same override, reads the same figure before its repair:

::

    flow: groute: before repair, slow corner: setup WNS -1.403 ns, TNS -95.67 ns, hold WNS -0.029 ns
    flow: groute: before repair, fast corner: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS -0.106 ns

The change sets ``route_adjustment(Metal2)`` to 0.15 and ``route_adjustment(Metal4)`` to 0.05 in
``flow/settings.tcl``, from release 1.1 on.

In the release 1.1 build
------------------------

On the trees of release 1.1 the clock tree stage reads -0.305 ns, and the global routes -1.714 ns before repair, a jump
of 1.41 ns against 4.55 ns. With the release 1.0 adjustments the same trees read -5.998 ns (run record: Clock trees for
power). After repair the stage reads -0.281 ns (TNS -0.28 ns), and +0.099 ns at its end. The stage took 8 minutes. The
router needed 6 extra congestion iterations to reach no overflow, and Metal2 and Metal4 ended at 36.45% and 13.73% of
their derated capacity.

The detailed router pays for the fuller Metal2. It started from 59,426 violations, against 29,870 in release 1.0, and
needed 13 iterations to reach none, against 7. Its antenna repair took three rounds (141, 19 and 0 nets over the rule,
against 76 nets in one round), and the route stage ended after 69 minutes, beside another build for its first 36. It
ended clean:

::

    flow: route: 0 nets break an antenna rule after the detailed route
    flow: route: 0 routing violations left

What stays open
---------------

- The jump is 1.41 ns on the release 1.1 trees, above the aim of about 1 ns.
- The logic-bound paths lose 0.3 to 1.0 ns between the two estimates with no detour. On the counter path
  ``u_regs.counter[5][1]`` to ``[5][6]`` the data arrival grows from 10.590 to 11.713 ns over about 40 short nets of
  up to 0.045 ns each. The global routes give such nets 1.5 to 3 times the placement estimate's wire capacitance
  (``_011343_``, 6 um: 0.0012 against 0.0034 pF). These endpoints stay near -0.8 ns at every adjustment, and which
  estimate sign-off agrees with on them was not checked here.
- Three 2-pin extractor nets of about 210 um half-perimeter are still routed at 2.5 times that (``_049567_``,
  ``_061673_``, ``_049789_``), and they set the worst slack of the trial.
- Only the slow corner was analyzed net by net, and only the release build's clock tree database was routed. No
  placement trial was run.
