Placed timing and the 52% outline
=================================

The placement stage now repairs setup after electrical repair, and the floorplan sizes the width so that the placed
design fills 52% of the L. The RTL is the full design at ``LABELS`` 96. It changed once during this work, from 52,280
to 52,700 cells after the synthesis buffers are stripped (the crop engine's read lane), which moved the width from
2,898.24 to 2,901.12 um. The figures are the placement stage's own estimate at the slow corner, with the
flow's constraints (scan cells, 5% derates and 0.25 ns setup uncertainty in), ideal clocks and placement parasitics.

Timing repair
-------------

Without timing repair the placed design missed setup by 1.36 ns on the 2,400 um outline, mostly on the run linker's
label loop (``u_link.current_label``). The stage now runs ``repair_timing -setup`` with a 0.05 ns margin on the legal
placement, fences every new buffer whose loads lie in one channel into that channel, and legalizes.

On the first run at the new outline that left three endpoints at up to -0.82 ns. The repair had strung 121
``rebuffer`` cells along the accumulator paths of the region store, and legalization spread them out:

::

    u_store.accumulator[12]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.89    8.71   -0.82 (VIOLATED)

The stage now removes the rebuffer cells after the first legalization and repairs once more, which inserted 3 buffers
and met every endpoint on that RTL. On the current RTL the first round made no rebuffer cells:

::

    flow: place: removed 0 rebuffer cells
    flow: place: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS -0.405 ns (slow corner, ideal clocks)

The worst paths of each group, setup and hold, are printed in full at the end of ``place.log``.

Outline
-------

The floorplan stage measures the cell area of the netlist, adds the area that scan replacement will add (every
register with a scan twin) and an allowance for repair (``placement_growth``), and takes the width at which cells and
macros fill 52% of the L. The height stays at the ring column's 3,008.88 um, and the notch stays at the north-east
quarter. Sizing from the synthesis netlist alone gives 2,608 um, at which the placed design would fill about 58%,
because scan adds 175,082 um2 and repair another 11% of the cell area. Repair added 10.8% on the first run at 12%, so
the allowance was set to 11%.

::

    flow: floorplan: expected placed area 3338801 um2 (scan +175111 um2, repair 11%)
    flow: floorplan: outline 2901.12 x 3008.88 um (width at 52% utilization: 2901 um)
    check_floorplan: pass: utilization over the L 52.0% (target 52%, 3336026 um2 of 6420842 um2)

``check_floorplan`` now holds the placed design within one point of 52% on either side. The south supply pins moved
with the width, to x = 492.08, 1,452.08 and 2,412.08 um for VDD and 8 um east of each for VSS, and the sign-off
sources follow them.

Results
-------

================================================  ==============  ========  ========  =========  ===========  ==========
run                                               outline (um)    WNS (ns)  TNS (ns)  hold (ns)  utilization  area (um2)
================================================  ==============  ========  ========  =========  ===========  ==========
no timing repair                                  2,400 x 3,009   -1.36     -178.00   -0.36      62.9%        3,335,781
setup repair, 12% allowance                       2,907 x 3,009   0.00      0.00      -0.26      51.8%        3,333,321
setup repair, one round                           2,898 x 3,009   -0.82     -2.01     -0.27 (1)  -            -
rebuffer cells removed, second round              2,898 x 3,009   0.00      0.00      -0.27 (1)  52.0%        3,332,941
current RTL, the flow as kept                     2,901 x 3,009   0.00      0.00      -0.41      52.0%        3,336,026
================================================  ==============  ========  ========  =========  ===========  ==========

(1) The stage's summary then took hold from the timer's running worst slack, which lagged behind repair and
legalization: on the current RTL it read -0.27 ns where the path report and a fresh session read -0.405 ns. The stage
now searches the worst paths afresh for its summary, and these two figures are not corrected.

The worst hold path is the record macros' write data against their 0.89 ns hold requirement with ideal clocks. The
clock tree stage's hold repair meets it at both corners (see the clock tree record).

Not checked
-----------

The placed design still has 129 slew violations after legalization on the current RTL (132 on the previous one), most
of them on long wires that legalization stretched. The fast corner, the shift and bist modes and the clock tree are not
in these figures. The utilization is that of the placed design, and the clock tree and its repair add about
200,000 um2 more. The new lower bound of the utilization check fails on a stored outline a fifth wider (43.2%, one of
the floorplan check's bad inputs).
