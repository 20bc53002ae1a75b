#!/usr/bin/env python3
# ============================================================================
# bad_gate.py    A small layout that breaks the antenna rules, for the fault
#                case of the stricter antenna check
# ============================================================================
#
# One transistor gate of 0.13 x 1.0 um with a Metal1 line of 300 x 2 um on
# it, and no diode: the Metal1 ratio is over 4,000, against the kit's limit
# of 200. Writes the GDS named on the command line, top cell bad_gate.

import sys

import klayout.db as kdb

# GDS layers of the kit: (layer, datatype)
ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bad_gate.py OUTPUT.gds")
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("bad_gate")
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.935, -0.5, 1.065, 2.0)
    box(cell, layout, GATPOLY, 0.80, 1.5, 1.20, 2.0)
    box(cell, layout, CONT, 0.92, 1.67, 1.08, 1.83)
    box(cell, layout, METAL1, 0.80, 1.5, 300.0, 3.5)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
