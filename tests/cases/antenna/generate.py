#!/usr/bin/env python3
import argparse

import klayout.db as db

# GDS LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0)}
VIA = {1: (19, 0), 2: (29, 0), 3: (49, 0)}
CUT = 0.19


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """Contact and vias from the diffusion or poly at (x, y) up to Metal top, with a landing on each metal."""
    box(cell, layout, CONT, x, y, x + 0.16, y + 0.16)
    for level in range(1, top + 1):
        box(cell, layout, METAL[level], x - 0.2, y - 0.2, x + 0.4, y + 0.4)
        if level < top:
            box(cell, layout, VIA[level], x, y, x + CUT, y + CUT)


def gate_with_plate(cell, layout, x0):
    """One transistor gate of 0.13 um2 whose poly reaches a Metal3 plate of 40 um2: a ratio of about 310."""
    box(cell, layout, ACTIV, x0, 0, x0 + 2, 1)
    box(cell, layout, GATPOLY, x0 + 0.9, -0.5, x0 + 1.03, 2.0)
    box(cell, layout, GATPOLY, x0 + 0.7, 1.5, x0 + 1.23, 2.0)
    stack(cell, layout, x0 + 0.88, 1.65, 3)
    box(cell, layout, METAL[3], x0 + 0.68, 1.45, x0 + 4.68, 11.45)


def diode(cell, layout, x0, join):
    """An n diffusion of 1 um2 beside the gate, joined to the plate on Metal join."""
    box(cell, layout, ACTIV, x0 + 6, 0, x0 + 7, 1)
    stack(cell, layout, x0 + 6.4, 0.4, join)
    if join == 1:
        box(cell, layout, METAL[1], x0 + 0.68, 0.2, x0 + 6.8, 0.8)
        box(cell, layout, METAL[1], x0 + 0.68, 0.2, x0 + 1.28, 2.05)
    else:
        # a Metal(join - 1) stub over the diode, a via up, and Metal join across to a via on the plate
        box(cell, layout, METAL[join - 1], x0 + 6.2, 0.2, x0 + 6.8, 3.0)
        box(cell, layout, VIA[join - 1], x0 + 6.4, 2.6, x0 + 6.4 + CUT, 2.6 + CUT)
        box(cell, layout, VIA[join - 1], x0 + 4.2, 2.6, x0 + 4.2 + CUT, 2.6 + CUT)
        box(cell, layout, METAL[join], x0 + 4.0, 2.4, x0 + 6.8, 3.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="twe_chip")
    args = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)

    # CASES
    # x = 0: no diode, which both decks flag. x = 100: a diode that only Metal4 joins, which the kit's deck passes
    # and the strict copy flags on Metal1 to Metal3. x = 200: a diode joined on Metal1, which neither flags.
    gate_with_plate(top, layout, 0)
    gate_with_plate(top, layout, 100)
    diode(top, layout, 100, 4)
    gate_with_plate(top, layout, 200)
    diode(top, layout, 200, 1)
    layout.write(args.out)


if __name__ == "__main__":
    main()
