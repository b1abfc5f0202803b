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

Congestion probes
-----------------

The global router was run again on placed databases with five congestion iterations, to find where the overflow lies
(OpenROAD ``global_route`` with the flow's layer adjustments, untimed, 7.2 um routing cells). The committed placement
overflowed by 2,838 in total. Binning the router's congestion report by 200 um showed two causes.

First, the placer packs the logic at its 0.60 target density into a blob east of the column at mid-height, where the
ring read buses meet the crop engine (509 of overflow in the 200 um square at x 800, y 1,200 alone). The cells fill
30.4% of the free core, so a density of 0.40 spreads them over most of it.

Second, the buses shared by all twelve ring macros (64 write data bits, BIST address, data and enables, 81 nets) reach
macro pins in every channel. The router joins the pins of two channels with a vertical trunk straight over the macros
between them, where neither Metal2 nor Metal4 has a free track (883 routing cells of zero capacity overflowed, every
one on such a net). The placement stage now gives each pair its own buffer on every such net after global placement,
fenced into the channel beside its pins. Buffers at the channel mouths instead moved the overflow to the mouths.

The grid rows change the power grid (see the power grid run record): wide TopMetal1 straps at half the pitch and Metal5
straps across the core.

======================================================  =======  =======  =======  =======  ========  ==========
placement                                               Metal2   Metal3   Metal4   Metal5   total     vertical
======================================================  =======  =======  =======  =======  ========  ==========
committed flow, density 0.60                            707      577      1,172    382      2,838     -
density 0.40                                            315      163      764      155      1,397     1,080
density 0.40, pair buffers beside the pins              286      160      691      169      1,306     978
as above, Metal5 straps and 10 um TopMetal1 straps      385      767      750      447      2,349     1,136
pair buffers at the channel mouths, same grid           264      1,174    113      788      2,339     377
Metal5 straps over the macro rows only, 16 um straps    727      2,781    555      750      4,813     1,279
Metal5 straps over the macro rows only, 4 um straps     1,114    1,859    1,029    671      4,673     2,141
======================================================  =======  =======  =======  =======  ========  ==========

Fifty congestion iterations took the placement with pair buffers and the first grid from 1,306 to 829 (10.6 minutes),
still not converged, and the placement with the Metal5 straps from 2,349 to 4,582 (16.4 minutes), so the straps make
the router diverge. With the Metal5 straps cut back to 945 um, east of the ring column, the probe gave 1,444, close to
the first grid, but the drop estimate rose to the first grid's again (power grid run record).

In every probe with the Metal5 straps the overflow lies at the east end of the ring column (x 600 to 800 um), where
each channel's buses turn out of the channel into the corridor. The flow keeps density 0.40, the pair buffers beside
the pins and the Metal5 straps, since the drop needs them. A derating of the channel regions by
``set_global_routing_region_adjustment`` was also tried and gave no usable result: the router then reported tens of
millions of routing resources on Metal2, Metal4 and Metal5 and overflowed more.

Channel mouths: Metal5 straps, Metal3 derating and pair buffers
---------------------------------------------------------------

The congestion report of the committed placement with the Metal5 straps (2,349 in the table above) was read again by
routing cell. Of the overflow west of x = 795 um (the column's east edge), 3,616 lay over the macros in routing cells
of zero capacity (Metal2 to Metal4 are blocked there, so every vertical crossing and every horizontal crossing that
the layer assignment put on Metal3 overflows), and 711 lay in the channels. The nets crossing x = 780 um were counted
by the mean y of their pins west of the line: 212 to 270 for each channel, as the plan's budget of about 240 expects.
Each mouth is 100 um, 238 tracks on each of Metal3 and Metal5; at a Metal3 adjustment of 0.5 and with two Metal5
straps of 4 um in every channel, about 300 tracks are left for them and the channel's own wiring.

The 21 nets that made the vertical crossings over the macros were listed from the report of the probe with Metal3 at
0.3 (1,103 of its 1,170): 20 were the nets that feed the six pair buffers of one shared bus, and one was a repair
buffer's net with loads in channels 0 and 1. A bus has the same pin x in every macro, so the pair buffers at the mean
pin x stood one above the other in all six channels, and the router joined them with a vertical trunk over the
macros.

Three changes followed, each tried on the same placement before the next (5 congestion iterations, 4 threads):

- The Metal5 spread straps are cut out of the six channels and the corridor as far as 105 um east of the column
  (``flow/grid.tcl``, setting ``spread_clear_east``). The straps over the macros and east of the cut stay.
- The Metal3 adjustment is 0.3 in place of 0.5.
- Each pair buffer stands 12 um east of its channel's mouth, and the channel's fence reaches 40 um east of the column,
  so the nets feeding a bus's buffers run along the column's east edge (settings ``pair_buffer_site``,
  ``pair_buffer_mouth_offset``, ``channel_mouth_extension``).

The first cut also removed the top via of every rail via stack inside the channels (4,290 vias in place of 463), which
leaves the channel rows fed through Metal1 alone. The cut now removes only vias as tall as a spread strap. The script
of the earlier cut back to 945 um is not kept, so whether it had the same fault is not known; its worst drops lay in
the bottom row of channel 0, where that fault would put them.

=============================================================  ======  ======  ======  ======  =====  ====================
probe (placement of the committed flow unless named)           Metal2  Metal3  Metal4  Metal5  total  over macros, cap. 0
=============================================================  ======  ======  ======  ======  =====  ====================
Metal5 straps across the channels, Metal3 0.5 (table above)    385     767     750     447     2,349  3,616
straps cut out of the channels, Metal3 0.5                     402     239     625     278     1,544  1,074
straps cut, Metal3 0.3                                         325     11      800     34      1,170  1,103
straps cut, Metal3 0.3, 50 iterations (6.5 minutes)            0       3       0       3       6      0
straps cut, Metal3 0.3, pair buffers at the mouths (new        3       26      8       94      131    2
placement)
=============================================================  ======  ======  ======  ======  =====  ====================

The Metal3 probe was run on the database with the faulty via cut; the via removed on Metal5 at the rail stacks frees a
little Metal5 in the channels, so its Metal5 figure may be a little low. The pair-buffer row is a new placement from the
cut grid (placed setup WNS 0.000 ns, hold WNS -0.381 ns before the tree).

The drop estimate with the straps cut (OpenROAD ``analyze_power_grid`` on the placed database, typical corner, input
activity 0.1, 66.5 mW) is 13.3 mV on VDD and 16.2 mV on VSS (1.11% and 1.35%), against 8.2 and 9.2 mV with the straps
across the channels and the limit of 19.2 mV at the simulated power (power grid run record). The flow takes all three
changes; its stage runs are in the first full pass run record.
