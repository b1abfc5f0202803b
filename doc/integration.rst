============================
Hauyne-DPC integration notes
============================

Hauyne-DPC is a flat hard block in IHP SG13G2 with 16 SRAM macros, clocked at 117.6 MHz. It captures 16 x 16 pixel patches
around the defects of one sensor tap and sends them to the DMA engine. The chip carries four copies, one for each tap. The
copies are identical, have no connection between them, and each has its own pins, clocks, resets, supply taps and test
access port.

Release 1.3 is the current layout: release 1.2's RTL laid out again with antenna diodes at the SRAM macros (Antennas at
the SRAM macros). Its release run (``signoff run --release``) ended ``SIGNOFF PASS``, with a worst setup slack of +0.087
ns and a worst hold figure of +0.051 ns (run record: Release 1.3, build and sign-off). The block is not signed off: of
the project's own checks of the final results, the clock report fails, since ``clk_test`` in the scan shift mode has
0.673 ns of skew at the slow corner, over the specification's 0.6 ns (Clocks). The clock insertion table, the power and
drop table and the views check's result are release 1.3's and say so; every other figure in these notes comes from
release 1.2 (run record: Release 1.2, build and sign-off), that is from the final layout of its release build, its
hand-off views, its clock report and drop maps, and sign-off's release run on that layout, unless the text names
another source.

Outline
=======

The outline is frozen. It is an L in a bounding box of 2,900.16 x 3,008.88 um, with the north-east quarter notched out for
the sensor deserializer of the same tap, which owns that corner. The database gives the notch exactly:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value (um)
   * - Bounding box
     - (0, 0) to (2,900.16, 3,008.88)
   * - Notch
     - (1,450.08, 1,504.44) to (2,900.16, 3,008.88)
   * - Inner corner of the L
     - (1,450.08, 1,504.44)
   * - Area of the L
     - 6,544,674 um2

You place each copy unrotated, with its notch holding its deserializer. The abstract has no SYMMETRY statement, so a placer
takes it in that orientation only. Signals route on Metal1 to Metal5 inside the block, and its grid uses Metal5 and
TopMetal1. The block has no shape on TopMetal2, which is yours.

Pins
====

Every signal pin is a 0.26 um wide, 1.00 um deep rectangle that ends on the outline. The west-edge pins follow one another
at a 0.42 um pitch in the order of the table and alternate between Metal3 and Metal5, starting with ``clk_axil`` on Metal3.
The centres come from the final database, and the abstract gives the same rectangles with each pin's layer.

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 36

   * - Ports
     - Edge
     - Layer
     - Pin centres (um)
   * - ``clk_core``
     - South edge of the notch, facing north
     - Metal2
     - x = 1,452.00, y = 1,503.94
   * - ``pix_tdata[0]`` to ``[63]``, ``pix_tready``, ``pix_tuser``, ``pix_tvalid``
     - South edge of the notch, facing north
     - Metal2
     - x = 1,470.24 to 2,135.52 in steps of 10.08, in that order, y = 1,503.94
   * - ``patch_tdata[0]`` to ``[63]``, ``patch_tlast``, ``patch_tready``, ``patch_tuser``, ``patch_tvalid``
     - South
     - Metal2
     - x = 850.08 to 1,814.88 in steps of 14.40, in that order, y = 0.50
   * - ``clk_axil``, ``clk_test``, ``rst_axil_n``, ``rst_core_n``, ``rst_test_n``
     - West
     - Metal3, Metal5 alternately
     - y = 1,476.72 to 1,478.40, in that order, x = 0.50
   * - ``axil_araddr`` to ``axil_wvalid`` (every AXI4-Lite port, in name order, buses bit 0 first)
     - West
     - Metal5 from ``axil_araddr[0]``, then alternately
     - y = 1,478.82 to 1,522.92, x = 0.50
   * - ``tap_tdi``, ``tap_tdo``, ``tap_tms``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``,
       ``test_mode``
     - West
     - Metal5 from ``tap_tdi``, then alternately
     - y = 1,523.34 to 1,531.74, in that order, x = 0.50

The west group spans 1,476.59 to 1,531.87 um, at the mid-height corridor between the ring macros.

Supply
======

Each rail has six tap pins, 10 x 10 um squares on TopMetal1, three on the south edge and three on a TopMetal1 strap along
the west edge. You connect them with TopVia2 from the chip's TopMetal2 ring. Sign-off fed the block's grid at these points
and nowhere else.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Rail
     - Edge
     - Centre x (um)
     - Centre y (um)
   * - VDD
     - South
     - 492.08, 1,452.08, 2,412.08
     - 5.00
   * - VDD
     - West
     - 12.08
     - 501.58, 1,504.44, 2,507.30
   * - VSS
     - South
     - 466.08, 1,466.08, 2,426.08
     - 5.00
   * - VSS
     - West
     - 26.08
     - 501.58, 1,504.44, 2,507.30

The block holds its own static drop, from the tap pins inward, to 2% per rail at 1.25 times the power-virus power (1.6% at
the simulated power). The drop in your ring and grid up to the tap pins adds to it, so the chip's IR budget must leave the
block its share.

Clocks
======

``clk_core`` (8.5 ns) clocks the pixel input and the patch output. ``clk_axil`` (17.0 ns) clocks the AXI4-Lite slave, and
the AXI4-Lite ports are timed against ``clk_axil`` at the block pin. ``clk_test`` (40 ns) is TCK and the scan shift clock,
asynchronous to the other two.

``clk_axil`` must arrive at its pin in phase with ``clk_core``, every rising edge of ``clk_axil`` with every other rising
edge of ``clk_core``. The block times the paths between the two as synchronous and balances its ``clk_axil`` tree to the
``clk_core`` tree, so any difference in arrival between the two pins adds directly to the skew of those paths.

The insertion delays below are release 1.3's, from the pin to the registers and macro clock pins, with the 5% OCV
derates (earliest early arrival to latest late arrival), in the functional mode unless stated. Use them to balance the chip's tree at each pin.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Clock
     - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
     - Skew, slow and fast (ns)
   * - ``clk_core``
     - 12,297
     - 1.773 to 2.486
     - 0.754 to 1.137
     - 0.521 and 0.302
   * - ``clk_axil``
     - 116
     - 2.210 to 2.714
     - 0.958 to 1.190
     - 0.265 and 0.129
   * - ``clk_test``
     - 67
     - 2.485 to 2.821
     - 1.055 to 1.207
     - 0.075 and 0.041
   * - ``clk_test``, scan shift mode
     - 12,480
     - 2.076 to 2.973
     - 0.895 to 1.302
     - 0.673 and 0.312

Each clock is within the specification's limits of 3.0 ns insertion and 0.6 ns skew in the functional and BIST modes at
both corners, and within 3.0 ns insertion in the scan shift mode. In the scan shift mode at the slow corner ``clk_test``
has 2.973 ns insertion and 0.673 ns skew, over the 0.6 ns limit, and its latest sink is ``u_regs.ar_word[5]``, 2.714 ns
in the functional mode and 2.973 ns behind the shift mode's clock mux. Three ``clk_axil`` registers of the register
block (``u_regs.ar_word[5]``, ``u_regs.lite_active``, ``u_regs.w_full``) lie about 700 um east of their leaf driver,
and the buffer that the ECO gave them to keep them within the clock slew limit, behind that driver, made
``u_regs.ar_word[5]`` the latest sink, in release 1.2 (0.677 ns) and 1.3 alike. A build of the main line whose ECO
feeds that buffer from the level above meets the target (0.594 ns) but is no release (run record: Build with the
split clock buffer beside its driver). Sign-off's hold and removal checks pass in
the shift mode at both corners (+0.051 ns at worst, the removal check of ``u_lite_reset.release_n`` at the fast corner),
and the shift clock runs at 40 ns. The BIST mode gives the functional mode's figures. Against release 1.2,
``clk_core``'s latest arrival at the slow corner is 0.022 ns later and ``clk_axil``'s 0.006 ns earlier, so a chip tree
balanced to release 1.2's latencies should be checked again. Release 1.3's Liberty views carry the same trees without
derates as clock tree path arcs, for example ``clk_core`` at 1.851 to 2.348 ns (slow), 1.169 to 1.542 ns (typical) and
0.788 to 1.077 ns (fast) for a rising edge.

The port list, the protocols, the register map and the port budgets are in the port interface. The budgets count from
the mean clock arrival at the block's registers, and the view SDC names, for each clock, the register whose arrival is
nearest that mean (``-reference_pin``). Your side of each interface must fit in the input and output delays given there:
3.4 ns of the 8.5 ns for the pixel input from the adjacent deserializer, 4.25 ns for the patch output to the DMA engine
across the die, 7.6 ns of the 17.0 ns for AXI4-Lite, and 10 ns of the 40 ns for the TAP and scan ports.

Resets
======

The resets are asynchronous active-low inputs, and each resets its own domain only. Hold each asserted for at least:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Minimum length
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (68 ns)
   * - ``rst_axil_n``
     - 4 ``clk_axil`` cycles (68 ns)
   * - ``rst_test_n``
     - 4 ``clk_test`` cycles (160 ns), ``clk_test`` need not run

The reasons for each length and the behaviour of the other domains during a reset are in the port interface.

Test across the four copies
===========================

Each copy has its own IEEE 1149.1 TAP (``clk_test``, ``rst_test_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``), and all four
return the IDCODE 0x1000_0DC3. You can chain them, with ``tap_tdo`` of one copy into ``tap_tdi`` of the next and the other
pins shared, or select one copy at a time at chip level. With the TAPs chained, put the copies that you do not address in
BYPASS.

Memory BIST of each copy is started with the MBIST_CTRL instruction and read with MBIST_STATUS through its own TAP. A BIST
holds that copy's datapath (``pix_tready`` low) and takes at most 40,000 ``clk_core`` cycles (340 us) plus the patches that
it lets finish, so you stop the tap's pixel stream for that time. The copies' BISTs are independent and can run at once. The
power of a BIST was not simulated.

The flow stitches 8 scan chains in each copy, of 1,547 or 1,548 registers, from ``scan_in[7:0]`` to ``scan_out[7:0]``.
Shift runs on ``clk_test`` with ``test_mode`` and ``scan_en`` at 1, and the tester drives and samples every pin with 10 ns
each way. The copies' chains can be shifted in parallel or one copy at a time.

Power and IR drop
=================

Sign-off's power and ir checks on release 1.3's final layout (``make drop-maps``), at the typical corner (1.20 V), with
the activity of the testbench's two workloads on the final netlist:

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Workload
     - Power
     - VDD worst drop
     - VSS worst drop
   * - Power virus
     - 91.20 mW (release 1.0: 108.31 mW)
     - 7.93 mV (0.66%)
     - 8.39 mV (0.70%)
   * - Sustained
     - 89.29 mW (release 1.0: 106.50 mW)
     - 7.61 mV (0.63%)
     - 8.02 mV (0.67%)

The worst points lie in the east half of the lower arm, at x 1,968 um, y 1,338 um on VDD and x 2,081 um, y 133 um on
VSS (beside run buffer 0), for both workloads. At 1.25 times the virus power the block's own drop becomes about 0.83% on
VDD and 0.87% on VSS, against its 2% limit.

The drop maps (``make drop-maps``) mark a hot spot where the drop is over 75% of the 1.6% limit, or over 50% of it and
1.92 mV above the tiles 60 to 150 um around. They find none on either map. The earlier layout's hot spots over the record
macros, and the grid change that cleared them, are in the run record IR hot spots under the power virus.

.. figure:: drop_virus.png
   :width: 100%

   Static drop of the power-virus workload, VDD and VSS.

.. figure:: drop_sustained.png
   :width: 100%

   Static drop of the sustained workload, VDD and VSS.

Hand-off views
==============

``make views`` writes the views of the final database into ``build/flow/views``, the timing views one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents and use
   * - GDS (``dpc.gds``)
     - Layout with the SRAM macros, for chip assembly, DRC and LVS
   * - LEF (``dpc.lef``)
     - Abstract for placement and routing: the pins above, the supply taps and the obstructions of the L on Metal1 to
       Metal5 and TopMetal1. Its SIZE is the bounding box, and the notch is open on every layer, so you can route over it
       and into the pins on its south edge.
   * - Netlist (``dpc.v``)
     - Gate-level netlist after scan insertion and the ECO, without fill and decap cells and without supply ports
   * - SPEF (``dpc_slow.spef``, ``dpc_typ.spef``, ``dpc_fast.spef``)
     - Parasitics of the routed block, the kit's extraction with the capacitance scaled by 1.12, 1.00 and 0.88 and the
       resistance nominal, as sign-off scales it
   * - SDC (``dpc_func.sdc``, ``dpc_shift.sdc``, ``dpc_bist.sdc``)
     - Constraints of each mode as the timer holds them. The written reasons of the exceptions are in the block's own
       constraint files.
   * - Liberty (``dpc_slow.lib``, ``dpc_typ.lib``, ``dpc_fast.lib``)
     - Timing model of the ports in the functional mode, for planning. Supply pins are plain inputs there.

For chip sign-off you time the block flat, from ``dpc.v`` and the SPEF of each corner with the kit's cell and SRAM Liberty
of that corner and the block's SDC of each mode, one corner at a time. Use the Liberty only to plan, for these reasons:

- It has no derates, while flat timing with the constraints' 5% OCV needs up to 282 ps more at the slow corner
  (``axil_awready`` clock to output) and 108 ps more at the fast corner.
- It gives each output its latest clock-to-output only. The earliest change comes up to 1.28 ns sooner at the slow corner
  and 0.50 ns at the fast corner (``pix_tready`` at both), which a hold check against the model does not see.
- Its setup and hold values leave out the block's clock uncertainty, and it has no arc of the scan shift mode, since it is
  written from the functional constraints alone.
- Its clock-to-output tables count the net from the block's output buffer to the pin only through the output pin's
  capacitance. On release 1.0's views that net was up to 0.244 pF on the west-edge outputs, and a
  timer that leaves an output pin's capacitance out of the load was up to 1.07 ns optimistic there. OpenSTA adds it.

``dpc.gds`` is a link to ``final.gds``, the layout that sign-off checked.

Views check
===========

``make views-check`` reads the views back. In one session it holds the abstract to the final database: the outline and
SIZE, every pin's name, direction, use, layer and rectangle, the supply taps against the flow's supply sites, and the
obstructions, under which every wire, strap and macro shape of the block must lie. In one session for each of the slow and
fast corners it holds every arc of the Liberty view (setup and hold of each input against each clock edge, clock to output
at the budget's load, clock insertion) to flat timing of ``dpc.v`` with that corner's SPEF and cells, under the functional
SDC without the port delays, driving cells and derates that the model leaves out. It fails on any arc more than 5 ps from
flat timing. That tolerance covers the linear interpolation of the model's load tables, which accounts for up to 2.26 ps on
these views, and a fault such as a model of the wrong corner or a driving cell counted into the arcs lies well above it.
``make views-check-bad`` runs the check on a copy with one pin moved and one arc changed, and expects it to fail on both.

On release 1.3's views the check ends ``VIEWS CHECK PASS`` after 263 s, with 2.16 ps at most (slow, ``axil_*``). The
table below is release 1.2's run (``VIEWS CHECK PASS`` after 209 s). The largest difference
between the model and flat timing in each port group:

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Group
     - Arcs
     - Slow corner (ps)
     - Fast corner (ps)
   * - ``axil_*``
     - 246
     - 2.26 (``axil_rdata[3]`` clock to output)
     - 2.11
   * - ``patch_*``
     - 138
     - 0.36
     - 0.24
   * - ``pix_*``
     - 266
     - 0.30
     - 0.13
   * - ``rst_*``
     - 8
     - 0.00
     - 0.00
   * - ``scan_*``
     - 32
     - 2.17 (``scan_out[5]`` clock to output)
     - 2.02
   * - ``tap_*``
     - 10
     - 1.75
     - 1.27
   * - ``clk_*`` (insertion)
     - 16
     - 0.01
     - 0.00
   * - ``test_mode``
     - 0
     - no arc, none in flat timing (held by case analysis)
     - no arc

It found no fault. What it notes, and what these views still lack:

- The obstructions of the L reach into every signal pin, which stays open from the outline for at least 0.50 um on
  Metal5, 0.84 um on Metal2 (on the south edge and on the south edge of the notch alike) and 0.96 um on Metal3.
- The twelve supply taps lie inside the abstract's TopMetal1 obstruction, under which the block's own straps run. You
  reach them with TopVia2 from above. Whether your router accepts a via onto a pin inside an obstruction of its own layer
  was not tried.
- The abstract has no outline of the L. Its SIZE is the bounding box and the notch is simply left open, since the
  database's notch obstructions are for the block's own tools, so a placer that checks overlaps against SIZE counts the
  notch as part of the block. You allow the deserializer's overlap of the block's box yourself.
- The Liberty files have one attribute (``area``) without its semicolon, which OpenSTA reads and a strict Liberty reader
  may refuse.
- The check compares the Liberty without derates and at the latest clock-to-output, so it does not fail on the limits of
  the model for planning that are listed under Hand-off views.

Defects of release 1.0
======================

The RTL of release 1.0 has the defects below. Release 1.1 mends each of them without a change at the ports, and its
testbench holds a test for each that fails on release 1.0's RTL. A chip built from release 1.0 shows them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Input
     - Effect in release 1.0
   * - Line times shorter than 512 cycles, such as lines that end early, several in a row
     - The link deadline cuts lines late or not at all (LINK_DROP too low, requests dropped as LATE). After some such
       sequences no patch comes out until ``rst_core_n``.
   * - ``clk_test`` stopped while a BIST start or a BIST is under way
     - The start request stays up: no later start is taken, and the next ``rst_core_n`` starts a BIST that nobody asked for.
   * - A line that ends early
     - Its runs take the missing pixels from the line that used the ring slot before, so patches come out of old data.
   * - ``rst_test_n`` while a BIST waits for the patch on the output
     - The datapath goes on without the restart (old numbering, regions, queue and line).
   * - LINE_NUMBER writes that break the numbering
     - A patch that runs into line time y+8 sends its row of line y-16 as 0 and counts it in STALE. Patches can take more
       than 33 cycles with ``patch_tready`` high, and a first header can come late.
   * - A request dropped as LATE while the output is stalled
     - STALE counts one row more than was sent.
   * - MBIST_STATUS captured as a BIST ends
     - It can read busy 0 and done 0 after a passing BIST.
   * - ``rst_core_n`` asserted close to a ``clk_axil`` edge just after a line start
     - LINE_NUMBER can read a mix of the line number and 0 for two or three cycles.

Antennas at the SRAM macros
===========================

From release 1.3 each SRAM input has an antenna diode (``sg13g2_antennanp``) beside its pin, and so has each gate that
an SRAM output drives: 3,141 pins in all. Inputs driven by a tie cell have none, since the tie cell beside the pin is
itself a diffusion on the net. Sign-off's antenna check reads the routed wires against the macros' LEF pins and does
not see the metal and gates inside the macros; the project's strict antenna check reads the final GDS with them (run
record: Release 1.3, build and sign-off).

Defects of release 1.1
======================

The RTL of release 1.1 has the defects below. Release 1.2 mends them without a change at the ports, and its testbench
holds a test for each that fails on release 1.1's RTL. A chip built from release 1.1 shows them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Input
     - Effect in release 1.1
   * - A heavy line followed by lines of a few cycles each, such as one-beat lines, so that 128 or more lines start while
       the extractor still reads the cut heavy line or the linker takes the line ends behind it
     - LINK_DROP misses the runs of the lines refiled while the extractor is 128 or more line starts behind, the cuts
       stop, and 256 lines are neither cut nor counted: with three virus lines and 300 one-beat lines of four runs,
       LINK_DROP rose by 900 of 1,583 runs, where at most 644 can be linked.
   * - Full lines of more than 128 runs followed by line times shorter than 512 cycles, so that the extractor never reads
       a line before the pixel input reuses its line-table entry
     - RUN_DROP misses that line's runs past the 128th: with three lines of 1,024 one-pixel runs and ten one-beat lines
       after them, it rose by 896 where the port interface gives 2,688.

Estimates
=========

These figures rest on estimates rather than on the kit's sign-off data:

- The parasitics of the slow and fast corners, which scale the capacitance of the kit's nominal extraction by 1.12 and
  0.88.
- The fast corner pairs the cells' -40 C view with the SRAM macros' -55 C view.
- The Liberty views, which time the inputs with an ideal transition at the pin and no derates.
- The drop figures, which are static, fed at the tap pins alone, and leave out your ring and grid.
- The clock insertion delays, which assume the SDC's ``sg13g2_buf_8`` driving each clock pin.
