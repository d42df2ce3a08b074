"""Writes the antenna fault case for scripts/antenna_strict.sh (generated at run time, not committed).

One gate (GatPoly 0.13 um wide across a 0.8 um Activ strip, 0.104 um2) with
a 12 x 12 um Metal1 plate on its poly: a Metal1 ratio of about 1,380, six
times the check's allowance of 220, and no diode. A second gate 30 um to the
east has a 1 x 1 um plate (ratio about 10) and must raise nothing.

usage: $PYTHON_EXE tests/cases/antenna_strict_fault/make_gds.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


def gate_with_plate(layout, cell, x0, plate):
    um = lambda v: int(round(v * 1000))
    box = lambda x1, y1, x2, y2: db.Box(um(x0 + x1), um(y1), um(x0 + x2), um(y2))
    cell.shapes(layout.layer(*ACTIV)).insert(box(0.0, 0.0, 0.5, 0.8))
    # Poly crosses the active strip upright and runs on to a contact pad
    cell.shapes(layout.layer(*GATPOLY)).insert(box(0.185, -0.2, 0.315, 1.6))
    cell.shapes(layout.layer(*GATPOLY)).insert(box(0.1, 1.2, 0.4, 1.6))
    cell.shapes(layout.layer(*CONT)).insert(box(0.17, 1.33, 0.33, 1.49))
    cell.shapes(layout.layer(*METAL1)).insert(box(0.1, 1.25, 0.1 + plate, 1.25 + plate))


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ANTENNA_FAULT")
    gate_with_plate(layout, top, 0.0, 12.0)
    gate_with_plate(layout, top, 30.0, 1.0)
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
