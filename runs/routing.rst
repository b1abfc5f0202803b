Global routing of the first clock tree
======================================

The global routing stage (``flow/groute.tcl``) routes the clock tree stage's database on Metal2 to Metal5 with the
flow's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above), then repairs antennas with
``sg13g2_antennanp`` diodes and reports timing on the global routes at both corners. The routing stage after it runs
the detailed router, the finishing stage places fill cells (no decap cells), writes ``final.odb``, ``final.def`` and
``final.v`` and reports extracted timing, and ``flow/gds.py`` streams ``final.gds`` with the kit's layer map and the
kit's cell and SRAM layouts.

The first global route of the 2,901.12 um outline did not converge. The router found overflow after its first pass
and then ran its 30 extra congestion iterations five times over in 70 minutes without reaching an end, so no overflow
figure, antenna count or routed timing exists yet. A second try on the 2,907.84 um outline with 5 extra iterations
cycled in the same way and was stopped after 5 minutes.

::

    Metal2     Vertical      1132625        377216          66.70%
    Metal3     Horizontal    1443255        690588          52.15%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/30

The floorplan trial, with the same channels and adjustments, routed with no overflow, so the cause is likely in the
logic. The placed picture shows the cells packed at the placer's 0.60 density into one region at mid-height east of
the column, with the upper arm nearly empty. Lower placement density, routability-driven placement, or a congestion
report after a shortened run are the next steps.

The detailed routing, fill and GDS stages have not been run on the design. ``flow/gds.py`` was run once on a DEF of the
2,907.84 um clock tree database, where it merged every cell's layout (no empty or unplaced cell).
