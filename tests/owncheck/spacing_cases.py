"""Writes the small layouts on which the own spacing check is seen to pass and fail.

Usage: $PYTHON_EXE tests/owncheck/spacing_cases.py OUT_DIR

Each layout has one cell, "top", with 18 nm wide wires on M1, M2 and M3
(GDS 19/0, 20/0 and 30/0) on a 36 nm pitch:
  spacing_good.gds     every gap is 18 nm or more, line ends included
  spacing_end.gds      an M3 line end (an 18 nm edge) 10 nm from another M3
                       wire's side, a gap that the sign-off deck's M3.S.1 does
                       not report, since it touches an edge of 36 nm or less
  spacing_notch.gds    two tabs under an M2 wire, 12 nm apart, a notch in
                       one polygon
"""

import os
import sys

import klayout.db as db


def wire(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.Box(x1, y1, x2, y2))


def write(path, damage):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("top")
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    m3 = layout.layer(30, 0)
    # two M1 and two M2 wires, horizontal, 18 nm apart
    wire(cell, m1, 0, 0, 1000, 18)
    wire(cell, m1, 0, 36, 1000, 54)
    wire(cell, m2, 0, 0, 1000, 18)
    wire(cell, m2, 0, 36, 1000, 54)
    # M3, vertical: two wires 18 nm apart, and a third wire whose line end
    # stops 18 nm below a horizontal M3 bar
    wire(cell, m3, 0, 0, 18, 1000)
    wire(cell, m3, 36, 0, 54, 1000)
    wire(cell, m3, 100, 1100, 600, 1118)
    wire(cell, m3, 200, 0, 218, 1082)
    if damage == "end":
        # the line end moves up to 10 nm below the bar
        cell.shapes(m3).insert(db.Box(200, 1082, 218, 1090))
    if damage == "notch":
        # two tabs under the lower M2 wire leave a 12 nm notch in the same
        # polygon
        wire(cell, m2, 400, -30, 418, 0)
        wire(cell, m2, 430, -30, 448, 0)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "spacing_good.gds"), None)
    write(os.path.join(out, "spacing_end.gds"), "end")
    write(os.path.join(out, "spacing_notch.gds"), "notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
