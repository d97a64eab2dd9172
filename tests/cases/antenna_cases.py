#!/usr/bin/env python3
"""Write two small layouts for the strict antenna deck's own test.

Generator of the test inputs of make check-antenna-deck-bad; the GDS files
it writes go to the folder given, never into the repository.

Both hold one gate (GatPoly over Activ, 0.13 x 0.50 um) whose net carries
a 20 x 20 um Metal3 plate, 3,000 times the gate area, and an n-diffusion
diode of 1 um2 (Activ without pSD). In late.gds the diode is joined only
through Metal4, so Metal3 counts against the gate while the diode is not
yet joined: the strict deck must report Ant.b, and the kit's deck, which
counts the diode from any metal, does not. In early.gds the diode is
joined on Metal1 beside the gate, so every metal above counts as
protected and the strict deck must report nothing.

Usage: antenna_cases.py OUTDIR
"""

import sys
from pathlib import Path

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0),
}


def box(cell, layout, name, x1, y1, x2, y2):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """A contact-free via stack at (x, y) from Metal1 up to the metal named top."""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
    for name in order[:order.index(top) + 1]:
        size = 0.19 if name.startswith("Via") else 0.5
        box(cell, layout, name, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def write(path, diode_on):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # The gate: poly across Activ, poly extended to a contact on field.
    box(top, layout, "Activ", 0.0, 0.0, 1.0, 0.5)
    box(top, layout, "GatPoly", 0.435, -0.2, 0.565, 1.5)
    box(top, layout, "GatPoly", 0.3, 1.0, 0.7, 1.5)
    box(top, layout, "Cont", 0.41, 1.16, 0.59, 1.34)
    box(top, layout, "Metal1", 0.3, 1.05, 0.7, 1.45)
    # The gate's net: up to a Metal3 plate.
    stack(top, layout, 0.5, 1.25, "Metal3")
    box(top, layout, "Metal3", 0.25, 1.0, 20.25, 21.0)
    # The diode: n-diffusion with one contact, 10 um to the side.
    box(top, layout, "Activ", 10.0, -3.0, 11.0, -2.0)
    box(top, layout, "Cont", 10.41, -2.59, 10.59, -2.41)
    box(top, layout, "Metal1", 10.3, -2.7, 10.7, -2.3)
    if diode_on == "Metal1":
        box(top, layout, "Metal1", 0.3, -2.7, 10.7, 1.45)
    else:
        # Up to Metal4 at the diode, across on Metal4, down to the plate.
        stack(top, layout, 10.5, -2.5, "Metal4")
        box(top, layout, "Metal4", 10.25, -2.75, 10.75, 10.75)
        box(top, layout, "Via3", 10.405, 10.405, 10.595, 10.595)
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "late.gds", "Metal4")
    write(out / "early.gds", "Metal1")


if __name__ == "__main__":
    main()
