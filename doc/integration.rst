============================
Hauyne-DPC integration notes
============================

Hauyne-DPC is a flat hard block in IHP SG13G2 with 16 SRAM macros, clocked at 117.6 MHz. It captures 16 x 16 pixel patches
around the defects of one sensor tap and sends them to the DMA engine. The chip carries four copies, one for each tap. The
copies are identical, have no connection between them, and each has its own pins, clocks, resets, supply taps and test
access port.

Placement
=========

The outline is L-shaped: a rectangle W x H (about 2.4 mm x 3.0 mm, planning estimate until RTL freeze) with its north-east
quarter notched out. The notch is left for the sensor deserializer of the same tap, which owns that corner. You place each
copy so that its notch holds its deserializer.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Ports
     - Side
   * - ``pix_*``
     - Inner north-facing edge below the notch, next to the deserializer
   * - ``clk_core``
     - Inner edge at the notch corner
   * - ``patch_*``
     - South edge, toward the DMA engine
   * - ``axil_*``, ``tap_*``, ``scan_*``, ``test_mode``, ``clk_axil``, ``clk_test``, ``rst_*``
     - West edge, at the mid-height corridor

Signals route on Metal1 to Metal5 inside the block. TopMetal1 carries the block's supply straps, and TopMetal2 is yours.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - What you provide
   * - ``clk_core``
     - 8.5 ns
     - Core clock, also the clock of the pixel input and the patch output
   * - ``clk_axil``
     - 17.0 ns
     - Divided by 2 from ``clk_core``, with its rising edges aligned with every other rising edge of ``clk_core`` at the
       block pins
   * - ``clk_test``
     - 40 ns
     - TCK and scan shift clock, asynchronous to the other two

The paths between ``clk_core`` and ``clk_axil`` are timed inside the block as synchronous paths, and its ``clk_axil`` tree is
balanced to the ``clk_core`` insertion delay. Any difference in arrival between the two clock pins adds directly to the skew
of those paths, so you deliver them aligned. The resets are asynchronous active-low inputs with the minimum lengths given in
the port interface, and each resets its own domain only.

Supply
======

Each rail has six tap pins on TopMetal1: three on the south edge centred at W/6, W/2 and 5W/6, and three on a TopMetal1 strap
along the west edge centred at H/6, H/2 and 5H/6. You connect them with TopVia2 from the chip's TopMetal2 ring. The block
holds its own static drop, from the tap pins inward, to 2% per rail at 1.25 times the power-virus power. The drop in your
ring up to the tap pins adds to it, so the chip's IR budget must leave that share to the block.

Interfaces
==========

The port list, the protocols, the register map and the port timing budgets are in the Hauyne-DPC port interface. The budgets
count from the mean clock arrival at the block's registers. Your side of each interface must fit in the input and output
delays given there: 3.4 ns of the 8.5 ns for the pixel input from the adjacent deserializer, 4.25 ns for the patch output to
the DMA engine across the die, 7.6 ns of the 17.0 ns for AXI4-Lite, and 10 ns of the 40 ns for the TAP and scan ports.

The four TAPs return the same IDCODE. You can chain them or select them at chip level. Memory BIST of each copy is started
and read through its own TAP. The flow stitches 8 scan chains in each copy.

Hand-off views
==============

``make views`` builds the views from the routed database of the block into ``build/flow/views``. They have not been
built yet from a layout at the frozen RTL (first full pass run record).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout with the SRAM macros, for chip assembly and DRC
   * - LEF
     - Abstract with the pins, the TopMetal1 supply taps and the routing blockages (``dpc.lef``). The abstract is written
       as a rectangle whose obstructions cover the notch on every layer, so you must cut the notch out of it before you
       place cells there.
   * - Liberty
     - Timing model of the ports at the slow, typical and fast corners (``dpc_slow.lib``, ``dpc_typ.lib``,
       ``dpc_fast.lib``), written one corner a session. Supply pins are plain inputs there.
   * - Netlist
     - Verilog gate-level netlist after scan insertion and ECOs, without fill cells (``dpc.v``)
   * - SPEF
     - Extracted parasitics of the routed block at each corner (``dpc_CORNER.spef``)
   * - SDC
     - Constraints for the ``func``, ``shift`` and ``bist`` modes (``dpc_MODE.sdc``). The written reasons of the
       exceptions are in the block's own constraint files.

The Liberty model is for planning. For chip sign-off you time the block flat from its netlist and SPEF, because an abstract
clock-to-output figure can hide hold misses at the boundary.
