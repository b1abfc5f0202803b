"""Probe layouts for the strict antenna check (make antenna-check-bad).

Builds a GDS at run time from the kit's standard-cell GDS (read in place,
nothing of it is copied into the repository). Each probe is an sg13g2_inv_1
whose input pin (gate area 0.2418 um2 in the cell's LEF) carries a Metal1
plate:

  probe_over   plate for a ratio of about 360, no diode: breaks the rule
  probe_stand  plate for a ratio of about 210: over the limit of 200, inside
               the 220 that may stand
  probe_diode  the plate of probe_over with an sg13g2_antennanp on it

Usage: python antenna_probe.py OUT.gds [over|stand|diode ...]
"""
import os
import sys

import klayout.db as db

GATE_AREA = 0.2418
PIN = (0.31, 1.52, 0.625, 1.85)  # sg13g2_inv_1 A on Metal1 (LEF)
DIODE_PIN = (0.38, 1.13, 0.63, 2.68)  # sg13g2_antennanp A on Metal1 (LEF)
METAL1 = (8, 0)


def plate_for(ratio):
    """Metal1 plate width (um) of a 10 um tall plate west of the pin that,
    with the pin strap, gives RATIO."""
    strap = (PIN[0] - (-20.0)) * (PIN[3] - PIN[1]) + (PIN[2] - PIN[0]) * (PIN[3] - PIN[1])
    return (ratio * GATE_AREA - strap) / 10.0


def main():
    out = sys.argv[1]
    kinds = sys.argv[2:] or ["over", "stand", "diode"]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(kit)
    top = layout.create_cell("antenna_probe")
    metal1 = layout.layer(*METAL1)
    inv = layout.cell("sg13g2_inv_1").cell_index()
    diode = layout.cell("sg13g2_antennanp").cell_index()
    for row, kind in enumerate(kinds):
        cell = layout.create_cell("probe_" + kind)
        ratio = 210.0 if kind == "stand" else 360.0
        width = plate_for(ratio)
        cell.insert(db.DCellInstArray(inv, db.DTrans(0, 0)))
        # strap from the pin west to x = -20, then the plate
        cell.shapes(metal1).insert(db.DBox(-20.0, PIN[1], PIN[2], PIN[3]))
        cell.shapes(metal1).insert(db.DBox(-20.0 - width, PIN[1] - 5.0, -20.0, PIN[1] + 5.0))
        if kind == "diode":
            # the diode's pin overlaps the strap 10 um west of the inverter
            x = -10.0 - DIODE_PIN[0]
            y = PIN[1] - DIODE_PIN[1]
            cell.insert(db.DCellInstArray(diode, db.DTrans(db.DVector(x, y))))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(100.0, 40.0 * row))))
    # keep only the probes and the cells they use
    keep = set([top.cell_index()])
    keep.update(top.called_cells())
    for index in [c.cell_index() for c in layout.each_cell() if c.cell_index() not in keep]:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    layout.write(out)
    print("antenna_probe: wrote %s with %s" % (out, ", ".join("probe_" + k for k in kinds)))


if __name__ == "__main__":
    main()
