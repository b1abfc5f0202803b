Layout of the repaired RTL
==========================

The RTL repairs of the link deadline, short lines, the crop engine's rows, the BIST start, abort and status, and the
LINE_NUMBER readback were taken through the release 1.1 flow to see what they cost in the layout. The first runs were
trials to global route in clones at 4 threads. The flow of 3dd6cce then ran ``make gds`` from an empty build folder at
the flow's 8 threads. Its detailed route ended with 0 violations. The first antenna round added 237 diodes on 156 nets
and routed clean again, as did the second (26 diodes on 13 nets). The third (3 diodes on 3 nets) was still routing when
the run was stopped, so it gives no finishing, extraction or GDS figures. No ECO or sign-off run was made on the repaired RTL.

Flow faults
-----------

The crop engine's netlist stopped the placement stage at ``check_placement`` (DPL-0033). ``repair_design`` had upsized a
packed ring-read register (``u_ring.bank[9].u_bank.rdata[5]``, ``sg13g2_sdfrbpq_1`` to ``_2``), and its channel row piece
holds the packed width alone, so the register and its FIRM neighbour overlapped. The placement stage now gives each packed
register its packed master back before every legalization after a repair. It restored 1 register on that netlist, and the
stage passed.

The full netlist stopped the tree stage with ODB-1200. Hoisting had moved late gated branches onto the core tree's own
net, and a gate there counted both as a branch and as a root of the register tree, so its clock pin was buffered twice.
The register roots now leave out the branch pins.

Trials to global route
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (slow corner)
     - RTL of release 1.0, flow of cb9b00a
     - Repaired RTL, 27c7c19
     - Repaired RTL, 3dd6cce
     - Crop rows placed, 347374f
   * - Cells after synthesis (buffers and ties aside), registers
     - 52,588, 12,064
     - 53,815, 12,215
     - 54,707, 12,223
     - 54,648, 12,251
   * - Placement, setup WNS (ideal clocks)
     - -0.439 ns
     - -0.100 ns
     - 0.000 ns
     - 0.000 ns
   * - Tree: latest gated branch against the registers' mean
     - 2.409 against 1.963 ns, 7 hoisted
     - 2.979 against 2.186 ns, 30 hoisted
     - 2.473 against 1.944 ns, 8 hoisted
     - 2.845 against 2.216 ns, 26 hoisted
   * - Tree stage, setup WNS after repair, hold cells
     - -0.305 ns, 0.4%
     - -0.158 ns, 0.9%
     - 0.000 ns, 0.6%
     - 0.000 ns, 0.9%
   * - Global route, setup WNS after repair
     - -0.281 ns
     - -0.600 ns
     - -0.467 ns
     - 0.000 ns (worst path +0.030 ns)
   * - Global route, total wire length, overflow
     - 8,555,140 um, 0
     - 8,593,581 um, 0
     - 8,682,436 um, 0
     - 8,555,148 um, 0

The worst paths of both repaired netlists at global route run from the head request's ``req_cy`` into the crop engine's
row generator (``u_crop.row_lane``, ``u_crop.early_lane``):

::

    Startpoint: req_cy[3]$_DFFE_PN0P_
    Endpoint: u_crop.row_lane[1]$_DFFE_PN0P_
                                        -0.467   slack (VIOLATED)
    Startpoint: u_link.step_label[1]$_DFF_PN0_
    Endpoint: u_link.u_table.update_top[1]$_DFF_PN0_
                                         0.305   slack (MET)

The path is a 16-bit subtraction of ``req_cy`` from the batch line's number, compares on it, and the lane of the first row
as that distance modulo 3, about 45 cells and 8.4 ns of logic on 27c7c19. There the setup repair also strung 17
``rebuffer`` cells (2.0 ns) on it. A final setup repair without buffering (``-skip_buffering``) made it worse (-0.845 ns),
so the flow was left as it was. Commit c929938 then works out the rows' placement from the low six bits of the distance
with a carry-free test of the upper ten, and the lane modulo 3 from its parts. A synthesis of the whole block timed with
ideal wires put ``req_cy`` to the crop engine at 5.25 ns, from 9.85 ns. Its trial to global route met setup at the slow
corner, with the linker's label table (``u_link.step_other`` into ``u_link.u_table.update_top``) as its worst path at
+0.030 ns.

On 27c7c19 the line table's registers of the pixel input spread over 1,090 um in y (756 um on release 1.0's RTL), and
their gated branches arrived 0.8 ns after the registers' mean, so the tree stage delayed the whole core tree toward
3.0 ns. On 3dd6cce they spread as far (1,100 um), yet their branches were early enough to take delay cells, and the
latest branch was a record macro's root. On 347374f they were late again (2.845 ns against 2.216 ns). The cause, the placer's gates at one end of their
registers, and the tree stage's change that moves each clock gate to its registers' center are in the run record
Sign-off of the repaired RTL.
