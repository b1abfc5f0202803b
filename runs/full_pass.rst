First full pass: routing, GDS and sign-off
==========================================

This record covers the first runs of the flow past global routing, the first sign-off runs on a routed layout, and the
first ``make signoff`` from a clean clone. None of them is a sign-off: the last section lists what is still open.

Flow runs
---------

The development build (``build/flow``) ran the flow from the grid stage to the GDS on the synthesized netlist that it
already held, ``make -o build/flow/synth.v gds``. That netlist was written before the last RTL change (the crop
engine's line-end drop, commit f89c9d9), so **this layout is not at the frozen RTL**; its figures show what the flow
does, and the sign-off items that compare with the RTL do not count for the frozen design.

=========================================  ======================================================================
stage                                      result (development build, 8 threads)
=========================================  ======================================================================
grid, placement                            spread straps cut out of the channels (routing run record); placed
                                           setup WNS 0.000 ns, hold WNS -0.381 ns before the tree
clock tree                                 setup and hold met at both corners after repair; 341 hold cells,
                                           5,568 um2 (0.4% of 1,354,479 um2)
global route                               zero overflow at congestion iteration 16 (2 min 52 s)
repair on the global routes                slow setup -2.625 ns (TNS -309.90) before, -0.350 ns (TNS -0.52)
                                           after; hold met; 409 cells added
antenna repair on the global routes        612 violations at the first pass, 0 after 7 passes; the stage's own
                                           report then read slow setup -0.552 ns, hold -0.069 ns
detailed route                             0 violations, 15 min 16 s (cpu 1 h 53 min)
finish (fill, extraction by the flow)      slow setup WNS 0.000 ns, hold WNS -0.757 ns; fast hold -0.312 ns
GDS                                        ``flow/gds.py``: 0 empty and 0 orphan cells
=========================================  ======================================================================

Three stage faults were found and fixed on the way: the pair buffers' dont_touch nets stopped antenna repair
(ODB-0373), the channel fences left no site for 12 diodes (DPL-0036), and resized channel registers fixed in place
overlapped their neighbours (DPL-0033). The detailed router no longer takes layer flags (DRT-0509).

Sign-off on the development build's layout
------------------------------------------

``signoff run signoff/dpc.toml --only slack,clocks,electrical,parasitics`` and ``--only
routing,antenna,placement,macros,grid`` on that layout, then ``signoff run signoff/dpc.toml -j 6`` in full (running
when this record was written; the figures below are from the checks that had finished; drc had not). Tool lines, shortened:

::

    FAIL  slack        58 of 63 items passed
        fail setup/func/slow_1p08V_125C: -2.8762 ns (at least 0), u_ring.extract_read_2[3]$_DFF_PN0_/Q to
             u_extract.capture_mask[7]$_DFF_PN0_/D; 168 of 25302 endpoints miss, by 130.2 ns in all
        fail hold/func/fast_1p32V_m40C: -0.01834 ns; 5 of 25247 endpoints miss
        fail hold/shift/fast_1p32V_m40C: -0.019061 ns; 13 of 26375 endpoints miss
        fail setup/bist/slow_1p08V_125C: -2.8762 ns; 152 of 25307 endpoints miss
        fail hold/bist/fast_1p32V_m40C: -0.019054 ns; 10 of 25252 endpoints miss
    FAIL  electrical   10 of 28 items passed
        fail slew/func/slow_1p08V_125C: 349 pins over; worst _138042_/C1 4.54 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 128 pins over; worst u_ring.bank[6].u_bank.rdata[57]$_DFF_PN0_/Q
             533.4 fF (at most 300)
    FAIL  antenna      0 of 1 items passed
        fail nets: 90 nets break an antenna rule: net28174 on Metal4 at _123007_/A (ratio 272.27, at most 200.00)
    FAIL  routing      5 of 6 items passed
        fail shorts: 1 shorts: VDD to VSS on Metal5 at 826.080 389.495 um
    FAIL  clocks       24 of 27 items passed
        fail slew/func/typ_1p20V_25C: 165.73 ps (at most 150), bist_start$_DFFE_NN0P_/CLK; 6 of 12064 pins over
    FAIL  structure    4 of 6 items passed
        fail constant_output: axil_bresp[0], axil_bresp[1], axil_rresp[0], axil_rresp[1]
        fail unread_input: 22 unread inputs: axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], ...
    FAIL  crossings    9 of 10 items passed
        fail reset/rst_core_n: stage 1 of 2 (u_lite_reset.release_n) must feed one flip-flop of its own clock and
             nothing else, and feeds axil_bvalid, axil_rdata[0], ... (likewise u_core_reset.release_n)
    FAIL  lvs          11 of 12 items passed
        fail shorts: 1 shorts: VDD [_099248_/VDD (1129.68, 1408.05)] with VSS [_099248_/VSS (1129.68, 1408.05)]
    FAIL  gatesim      22 of 24 items passed
        fail synth/test=drops: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 616739 ns (cycle
             72558): unexpected patch header cx 77 cy 127 count 2 peak 214 height 1 (likewise final/test=drops)
    FAIL  rtl          4 of 6 items passed
        fail registers: 3972 of 12018 registers' next states differ from the RTL
        fail macros: 98 of 4332 macro inputs differ from the RTL
    PASS  lock, design, size, equiv, bench, placement, parasitics, corners, coverage, grid, exceptions,
          constrained, sdc, macros, power, ir, mutants

Diagnosis, as far as it was read:

- The flow's own timing after extraction met setup, where sign-off misses by 2.88 ns. Sign-off extracts with the
  kit's OpenRCX rules and the kit's cut resistances; the flow extracts with the platform's rules, and its repair
  estimates wires with the platform's layer RC. The worst paths are the ring read buses from channel 0 to the
  extractor and reset fan-out trees (an ``a21o_1`` driving 300 fF with a 1.89 ns slew). The flow's wire model has to
  be brought to sign-off's before repair can close.
  Correction (frozen pass run record): the rules file and the cut resistances are the same in both. The flow's
  finishing stage had timed the layout with no parasitics annotated at all, and its placement and global-route
  estimates gave Metal5 less than half of sign-off's capacitance.
- The VDD-to-VSS short is one net pair: pdngen put 1,818 rail via stacks under Metal5 spread straps of the other net
  (9,090 vias in all), since the two grids are built apart. ``flow/grid.tcl`` now removes those stacks
  (``remove_shorted_via_stacks`` in ``flow/lib.tcl``); the finishing stage runs it too for a database built before.
- The 90 antenna nets were broken by the detailed route, after the repair on the global routes. The routing stage
  and the ECO now repair antennas after the detailed route and route the diodes in the same session.
- The gatesim and rtl misses are those of the older netlist: the drops run fails on both netlists with the lone header
  that the crop engine's line-end fix removed (bench line end run record), and the rtl check finds the netlist unequal
  to the frozen RTL. They say nothing of the flow, and show that this layout must be rebuilt at the frozen RTL.
- The structure and crossings items were not read further in this session.

ECO on the routed layout
------------------------

``flow/eco.tcl`` reads sign-off's SPEF of each corner (the parasitics check's own files), repairs slew, capacitance,
setup and hold, legalizes only the new and resized cells, and routes every signal net again on the kept global routes
(an incremental detailed route stopped on wires read back as non-orthogonal, DRT-1010). On the development build:

::

    flow: eco: before the ECO, slow corner: setup WNS -2.876 ns, TNS -130.23 ns, hold WNS 0.000 ns (sign-off parasitics)
    flow: eco: before the ECO, fast corner: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS -0.019 ns (sign-off parasitics)
    repair_design: 126 slew, 25 fanout, 114 capacitance violations; 33 resized, 80 buffers
    repair_timing -setup: final WNS -2.331 ns, 11 endpoints left (makeBufferedNet failed on the ring read buses)
    repair_timing -hold: 48 hold buffers, WNS 0.031 ns
    flow: eco: 0 routing violations left

Sign-off's timing, electrical and antenna checks on the ECO's layout (``signoff run build/eco/dpc_eco.toml --only
slack,electrical,antenna``, a scratch copy of the configuration with the ECO's files; the finishing stage removed the
9,090 shorted vias there):

::

    FAIL  slack        60 of 63 items passed
        fail setup/func/slow_1p08V_125C: -2.221 ns (at least 0), u_ring.bank[0].u_bank.rdata[62]$_DFF_PN0_/Q to
             u_extract.capture_mask[7]$_DFF_PN0_/D; 14 of 25306 endpoints miss, by 11.19 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.007455 ns (at least 0); 2 of 26375 endpoints miss
        fail setup/bist/slow_1p08V_125C: -2.221 ns (at least 0); 14 of 25311 endpoints miss
    FAIL  electrical   10 of 28 items passed
        fail slew/func/slow_1p08V_125C: 203 pins over; worst _138042_/C1 4.324 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 85 pins over; worst place32388/X 731.4 fF (at most 600)
    FAIL  antenna      0 of 1 items passed
        fail nets: 7 nets break an antenna rule: net32557 on Metal3 at wire40211/A (ratio 270.70, at most 200.00),
             axil_wdata[5] on Metal3 at input39785/A (ratio 895.35, at most 200.00) and 5 more

So the ECO took the setup misses from 168 endpoints (TNS -130.23 ns) to 14 (-11.19 ns) and func hold to none, but the
worst path, a ring read bus from channel 0 to the extractor, is still 2.2 ns short: the bus needs buffering along its
route or a register stage at the mouth, which repair does not find on the routed wires (makeBufferedNet failed).

make signoff from a clean clone
-------------------------------

``make signoff`` ran once from a clean clone of commit 1be9f2b (76 minutes). Its flow stopped in the global routing
stage, after repair and antenna repair, where the final timing report found no global routes to estimate from:

::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
    Error: groute.tcl, 109 EST-0005

So no layout was built, and every later part failed for want of one (``build/signoff_times.txt``: gds fail 4,236 s,
signoff-run fail 286 s, xcheck pass 17 s, check-floorplan pass 6 s, total 4,549 s). The clean build's synthesis gave
259 shared ring nets and 518 pair buffers, against 183 and 366 in the development build, whose netlist is the older
one. The stage now reports that case and goes on; that fix, the grid's short removal, the antenna repair after the
detailed route and the ECO stage have not yet been through a clean ``make signoff``.
