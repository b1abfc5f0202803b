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
    sign-off's SPEF against 50 fF of wire in the platform's placement estimate: the router's detour round the macros is the larger part
    of that gap, which only global-route estimates see.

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
