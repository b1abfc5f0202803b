Full pass at the frozen RTL
===========================

This record covers the first ``make signoff`` that built the design from a clean clone at the frozen RTL, from
synthesis through the ECO to the GDS, the hand-off views and the full sign-off run, and the flow faults that were found
on the development layout (first full pass run record) and fixed before it.

Faults found on the development layout
--------------------------------------

The development layout is the routed layout of the first full pass, whose netlist predates the frozen RTL. These faults
were read from it and fixed before the clean run; each figure below is from that layout.

The finishing stage timed the layout without wires
    ``extract_parasitics`` annotates no corner by itself: after it, ``report_parasitic_annotation`` found all 73,358
    drivers unannotated, in a session with one corner and with two. The finishing stage therefore reported the routed
    layout with pin loads only. On the path from ``u_ring.extract_read_2[3]`` to ``u_extract.capture_mask[7]`` it read
    5.35 ns of slack where sign-off reads -2.876 ns, with 16 fF on the start register's output against sign-off's
    205 fF. The first full pass run record blamed a difference in extraction rules; that was wrong, since the
    platform's rules file is a link to the kit's and the technology LEF carries the same cut resistances that sign-off
    sets. The stage now writes the SPEF and reads it back for each corner (``flow/finish.tcl``); the clock report does
    the same when it is given no SPEF.

The flow's wire model was light on Metal5
    ``scripts/fit_wire_rc.py`` fitted each routed net's wire capacitance in sign-off's slow SPEF (39,329 nets) to its
    routed length per layer. At the nominal extraction (sign-off writes the slow corner's SPEF with a capacitance
    unit of 1.12 pF and the fast corner's with 0.88 pF):

    ===========  ========================  ==========================
    layer        fitted (fF/um)            platform's model (fF/um)
    ===========  ========================  ==========================
    Metal2       0.148                     0.169
    Metal3       0.173                     0.183
    Metal4       0.175                     0.166
    Metal5       0.188                     0.086
    ===========  ========================  ==========================

    The median error of the fit over the nets is 10.7%. The platform's model also gives vias 2 ohm against the
    technology's 20 ohm (TopVia1 0.4 against 4, TopVia2 0.22 against 2.2), and has no corner factor. The flow now sets
    the fitted capacitance, the LEF's cut resistance and sign-off's corner factors for every estimate
    (``set_signoff_wire_rc`` in ``flow/lib.tcl``). The worst net of the development layout, the output of ``_127847_``
    (``sg13g2_nand4_1``), was routed for 994 um (572 um of it on Metal5) to reach one load, and carried 221 fF in
    sign-off's SPEF against 50 fF of wire in the platform's placement estimate: the router's detour round the macros is
    the larger part of that gap, which only global-route estimates see.

Doubled TopVia1 arrays (sign-off drc)
    Sign-off's drc on the development layout, which had not finished when the first full pass landed, found 2,710
    TV1.a, 10,744 TV1.b and 533 M5.b items in its back-end deck; its front-end and well decks and four of its six
    further decks found nothing (two had not finished). Where a rail via stack from Metal1 to TopMetal1 lands beside
    a Metal5 strap of its own net under a TopMetal1 strap, the stack's TopVia1 row overlaps the strap's own array off
    its grid, and the stack's Metal5 pads stand within Metal5 spacing of the strap's edge or jut out of it.

    A first fix removed every such TopVia1 row and Via4. It also took the macro straps' arrays and the only TopVia1
    rows of rails that run beside a strap along their whole length: sign-off's lvs on that layout found VDD in 24
    pieces and VSS in 14 (``signoff run --only drc,lvs,routing`` on a scratch copy of the configuration), and OpenROAD's
    ``check_power_grid`` failed on both nets. The finishing stage now removes a stack's TopVia1 row only where a strap's
    own array overlaps it, joins the stack's Via4 to the strap with Metal5, and joins any stack pad within Metal5
    spacing of a strap to it likewise (``mend_rail_stacks_at_straps`` in ``flow/finish.tcl``: 2,123 rows removed and
    557 patches on the development layout, 45 s), then runs ``check_power_grid`` on both nets, which passes there and
    failed on the first fix.

    On that layout sign-off's drc then read 8 TV1.a, 4 TV1.b and 256 M5.b items: rails whose stacks' Metal5 pads stand
    0.05 um from a strap of the other net that runs beside the rail along its whole length, so that no stack of the
    rail may go. The finishing stage now also narrows such straps along their length to keep 0.21 um
    (``narrow_straps_at_other_stacks``: 6 straps on the development layout, none by more than 0.21 um of its 4 um), and
    fails where a strap would lose more than a quarter of its width or a pad of the other net lies inside it. The cause
    is the spread straps' place: a strap centred on a rail of its own net would keep every pad of the neighbouring rails
    1.15 um away. Moving them is a grid change, left for the next rebuild.

Structure and crossings
    The AXI4-Lite response bits are tied to OKAY and the register map leaves address bits 1:0, write data bits 31:16
    and their strobes unread, as the port interface says: both are now listed under ``[[allow]]`` with that reason.
    The reset synchronizer releases its flip-flop ``release_n`` from a two-flop synchronous copy of the reset, so the
    raw reset reaches ``release_n`` only at its asynchronous clear; the crossings check's reset scheme reads that
    flip-flop as the first stage of a chain and fails it. It is now listed under scheme ``other`` with the reason
    (printed by sign-off as not verified), and the synchronous copy stays under the reset scheme. Sign-off's structure
    and crossings checks pass with both on the development layout (``signoff run --only structure,crossings``).

Clock slew at the TAP's falling-edge registers
    Synthesis clocks ``bist_start``, ``tap_tdo`` and the four instruction bits, which change on the falling edge of
    ``clk_test``, through an ``sg13g2_inv_1`` of its own, which drove the six registers 70 um apart with 165.7 ps of
    slew at the typical corner (limit 150 ps). The clock tree stage now sizes such inverters to ``sg13g2_inv_4``.

Hold in shift mode
    After the ECO on the development layout the ECO's own hold figure was +0.031 ns and sign-off read -0.007 ns in
    shift mode, on scan paths from the lite tree to the core tree (``cfg_line_number[6]`` to
    ``u_pixel_in.next_number[7]``), which ``clk_test`` drives in shift. The ECO repairs hold with an 80 ps margin.

Antennas
    One round of diodes after the detailed route left 7 nets over the antenna ratio after the ECO's route (the flow's
    ``check_antennas`` and sign-off's antenna check agree). The routing stage and the ECO now repair in up to three
    rounds.

Rebuffer chains
    After the clock tree stage's repair in the first try of the clean run (stopped, see below), the worst path (slow
    setup -0.352 ns) ran through eight ``sg13g2_buf_1`` rebuffer cells in series, about 0.9 ns. The global-route stage
    now removes the earlier stages' rebuffer cells before its repair, and its own after the setup repair before a second
    one, routing the merged nets again each time.

The clean build
---------------

``make signoff`` started at 23:43 UTC from a clean clone of commit b6bbc38, 8 threads a stage. Its stages up to the
clock tree ran once and were kept; the later ones were taken up again after each fault below, in the same clone, from
the stage that had changed. Stage figures (slow corner unless given):

=========================================  ======================================================================
stage                                      result
=========================================  ======================================================================
synthesis                                  111,783 cells, 52,588 of them neither buffers nor ties, 12,064 registers
floorplan                                  outline 2,900.16 x 3,008.88 um, 52,562 cells of 946,469 um2, macros
                                           2,092,739 um2
scan                                       11,970 registers on 8 chains; 88 TAP and 6 falling-edge registers off
placement                                  setup WNS -0.476 ns, TNS -0.66 ns, hold WNS -0.245 ns (ideal clocks)
clock tree                                 setup WNS -0.352 ns, TNS -0.94 ns after repair, hold met at both
                                           corners; 286 hold cells, 4,670 um2 (0.3% of 1,359,512 um2)
global route, before repair                setup WNS -6.509 ns, TNS -427.65 ns, hold WNS -0.424 ns (fitted wire
                                           model)
global route, after repair                 setup WNS -1.682 ns, TNS -6.37 ns, hold met at both corners; 558 cells
                                           added; worst endpoints ``u_extract.capture_mask[*]``
=========================================  ======================================================================

The first clean build's ``make signoff`` ended after 4,523 s in its gds part (``build/signoff_times.txt``, every later
part failed for want of a layout): the detailed router refused the global routes at once.

::

    [ERROR DRT-0352] Input route guides are congested.

Repair and antenna repair reroute their nets incrementally without the stage's ``-allow_congestion``, and so mark
those nets' guides congested (41,139 of 778,899). Three ways out were tried:

- A full global route at the end of the stage, with 50 congestion iterations: no overflow, but every route changed,
  and slow setup on the global routes fell from -1.682 to -3.366 ns, hold to -0.411 ns (slow) and -0.342 ns (fast).
  Not kept.
- The same stage with one rebuffer removal in place of two: in its try the stage's overflow check stopped it, since
  the router wrote its congestion report file although the final report showed no overflow. An earlier try of the
  two-removal stage had run 20 minutes in the second removal's incremental route (FastRoute maze routing inside
  ``remove_buffers``) and was stopped. Not kept.
- The congestion mark cleared: the stage writes the marked guides again without it, as ``-allow_congestion`` itself
  leaves them. This is the stage's last step now (``flow/groute.tcl``). It was applied to the database that the first
  clean build's stage had saved (commit b6bbc38's stage, with two removals), and the flow went on from the detailed
  route with ``make -o build/flow/groute.odb gds``.

From the detailed route on, the clean build ran once:

=========================================  ======================================================================
stage                                      result
=========================================  ======================================================================
detailed route                             0 violations; antenna repair in three rounds (94 nets before the
                                           first, 2 before the third), 1 net left by the flow's check
finish                                     6 straps narrowed, 2,125 stack TopVia1 rows removed, 556 Metal5
                                           patches, ``check_power_grid`` passes on both nets; the flow's own
                                           extracted timing (nominal parasitics at both corners): slow setup WNS
                                           -1.492 ns, TNS -4.73 ns, hold met at both corners
GDS                                        0 empty and 0 orphan cells
=========================================  ======================================================================

The parts of ``make signoff`` after the GDS were then run side by side in the same clone (a script that calls the
same make targets with the flow's results kept, and ``signoff run signoff/dpc.toml -j 10``), so that they ended within
the session; the ECO part (``make eco``) was left out, so the layout below is the routing stage's, not the ECO's.

Sign-off on the layout at the frozen RTL
----------------------------------------

``signoff run signoff/dpc.toml -j 10`` on that layout (commit 2493adc). Tool lines, shortened:

::

    PASS  design, size, structure, placement, crossings, equiv, bench, coverage, grid, parasitics, corners,
          constrained, exceptions, sdc, macros, power, gatesim, rtl, mutants, lvs (items pass; the pending rows
          of gatesim, rtl, lvs and routing found nothing left to fail and are removed)
    N/A   lock (the clone has no locked files beside it; ``signoff lock`` in the working tree: LOCK PASS),
          frozen, rebuilt
    OPEN  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net31943 on Metal2 at place31942/A (ratio 210.40, at most 200.00)
    OPEN  electrical   10 of 28 items passed
        fail slew/func/slow_1p08V_125C: 77 pins over; worst ANTENNA_186/A 4.251 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 47 pins over; worst place35658/X 597.8 fF (at most 300)
        fail slew/func/typ_1p20V_25C: 2 pins over; worst u_ring.bank[3].u_bank.u_sram.u_macro/A_DIN[53] 0.5739 ns
             (at most 0.476)
        (likewise in shift and bist, and 3 to 9 capacitance pins at the typical and fast corners)
    OPEN  slack        60 of 63 items passed
        fail setup/func/slow_1p08V_125C: -2.3386 ns (at least 0), u_ring.extract_read_2[2]$_DFF_PN0_/Q to
             u_extract.capture_mask[5]$_DFF_PN0_/D; 19 of 25290 endpoints miss, by 12.49 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.019477 ns (at least 0), u_ring.bank[8].u_bank.bist_fail$_DFFE_PN0P_/Q
             to u_tap.fail_sync[8].u_sync.stage1$_DFF_PN0_/D; 3 of 26375 endpoints miss
        fail setup/bist/slow_1p08V_125C: -2.3386 ns; 19 of 25295 endpoints miss
    OPEN  clocks       24 of 27 items passed
        fail slew/func/typ_1p20V_25C: 154.55 ps (at most 150), u_crop.row_buffer[0].word[2].data[33]$_DFF_PN0_/CLK;
             8 of 12064 pins over (likewise in shift and bist)
    FAIL  ir           0 of 2 items passed
        fail drop/VSS: 6.9715 % (at most 1.6), 83.7 mV at place34062 (2515.64, 1470.21)
        fail drop/VDD: 9.2147 % (at most 1.6), 111 mV at ANTENNA_702 (2747.76, 937.44)
    PASS  mutants      2 of 2 items passed
        note: survivor 8 (all): rtl/dpc_close.sv:282: u_close.ev_batch_drop is never reset

Against the development layout (first full pass run record): setup from -2.876 ns on 168 endpoints to -2.339 ns on 19,
slew and capacitance pins at the slow corner from 349 and 128 to 77 and 47, antenna nets from 90 to 1, the VDD-to-VSS
short and the structure, crossings, gatesim and rtl misses gone. The IR drop rose from 13.9 mV to 111 mV on VDD, over
the whole south-east quarter (x 1,800 to 2,750 um, y 200 to 1,000 um, 90 to 111 mV in every 200 um square there); the
grid stage's removal of the shorted stacks and the finishing stage's mending both came in between. The routed database
with fill alone, before the mending (a scratch copy of the configuration, ``--only power,ir``), reads the same 9.2152%
and 6.972%, so the mending is not the cause. The drop map shows the drop along whole rails of the lower arm, rising
toward its east end. The grid stage's removal of the 1,818 stacks whose Metal5 pads touched the other net's straps takes
every stack of a rail that runs along such a strap, and is the remaining difference from the development layout; that it
is the cause is not yet shown by a run. Narrowing or notching the other net's strap in the grid stage, or centring each
strap on a rail of its own net, would keep those stacks.

The project's own checks on the final layout
--------------------------------------------

Run side by side with the sign-off run, in the same clone (``build/parts/times.txt`` there):

================================  ========  ====================================================================
part                              result    figures
================================  ========  ====================================================================
``scan-check-final``              pass      8 chains, 1,496 to 1,497 registers, a pattern in and out of each
``xcheck-final``                  pass      no control output unknown after reset (four-state run, final netlist)
``views``                         built     hand-off views of the final layout
``hold-buffers``                  pass      473 hold cells, 7,998 um2, 0.58% of 1,378,360 um2
``clock-report``                  fail      slow corner: clk_core insertion 3.142 ns, skew 0.725 ns; clk_axil
                                            3.108 ns; clk_test (shift) 3.074 ns, 0.725 ns; the fast corner
                                            within both (clk_core 1.377 ns, 0.386 ns)
``drop-maps``                     fail      virus 108.42 mW: VDD 110.6 mV (9.21%), VSS 83.7 mV (6.97%);
                                            sustained 106.62 mW: VDD 111.1 mV (9.26%), VSS 85.0 mV (7.09%); the
                                            maximum at the east end of the lower arm on both rails
================================  ========  ====================================================================

``doc/drop_virus.png`` and ``doc/drop_sustained.png`` are the two drop maps (``scripts/drop_map.py``), and
``doc/layout_routed.png`` the routed layout (``scripts/routed_picture.py``), all from this layout. The clock report
scales the extracted resistance as well as the capacitance by the corner's factor, where sign-off scales only the
capacitance, so its slow-corner figures lean pessimistic; by how much was not measured.

The drc check ended last (3,288 s into the run): every item passes on this layout, and its one failing item is the
pending row that had nothing left to fail (density is not checked by sign-off). The run's verdict line:

::

    SIGNOFF FAIL dpc (not signed off): 18 passed; failed: gatesim, rtl, routing, ir, drc, lvs; open: antenna,
    slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Of the failed checks, gatesim, rtl, routing, drc and lvs failed only on their pending rows, which found nothing left
to fail and are now removed; ir failed on the drop and is now listed in ``signoff/pending``. The record check is open
because ``runs/signoff.csv`` has no row yet.

The worst setup path (``build/signoff/dpc/timing/func/slow_1p08V_125C/setup.rpt``, clock tree lines left out): two
single-strength gates of the ring read mux drive long routes, 164 fF with 2.33 ns and 146 fF with 3.18 ns.

::

    Startpoint: u_ring.extract_read_2[2]$_DFF_PN0_    Endpoint: u_extract.capture_mask[5]$_DFF_PN0_
    Fanout       Cap      Slew     Delay      Time   Description
                        0.0374    0.0006    2.8076 ^ u_ring.extract_read_2[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   39.5682    0.2173    0.4840    3.2915 v u_ring.extract_read_2[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8  176.3520    0.2434    0.3576    3.6491 v fanout37930/X (sg13g2_buf_4)
         7   33.8149    0.1090    0.3283    3.9774 v place35626/X (sg13g2_buf_2)
         1    5.9382    0.0680    0.0970    4.0744 ^ _140759_/Y (sg13g2_nand2_1)
         1  163.9492    2.9094    2.3345    6.4089 v _140764_/Y (sg13g2_nand4_1)
         1  145.8992    2.8590    3.1784    9.5873 ^ _140766_/Y (sg13g2_a221oi_1)
         1    8.3507    0.5146    0.6908   10.2782 v _140772_/Y (sg13g2_nand3_1)
         ...
                        0.1248    0.0006   12.7800 v u_extract.capture_mask[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           10.4414   data required time (capture clock at 10.9674 ns)
                                           -2.3386   slack (VIOLATED)

Still open from this pass
-------------------------

- The IR drop, most likely from the grid stage's removal of the shorted rail stacks: fix it in the grid stage and
  measure.
- The ring read path: the ECO on sign-off's parasitics (``make eco``) was not run on this layout; the two weak gates
  above are its first targets. If buffering cannot close it, moving the threshold compare after the capture register
  is an RTL change, which needs this report as its reason.
- The clock trees at the slow corner (insertion 3.142 ns, skew 0.725 ns), the clock slew of one gated leaf, the hold
  miss in shift on three BIST status paths, the slew and capacitance pins, one antenna net.
- A single ``make signoff`` from start to end, and ``runs/signoff.csv`` (``signoff run --record``).
