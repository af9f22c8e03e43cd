#!/usr/bin/env python3
# =============================================================================
# fill_close_shapes.py: bad filler for the filler rule check
# =============================================================================

# Writes one GDS with filler on every layer that the check reads. Three rules
# break: two Metal2 filler squares 0.30 um apart (M2Fil.b asks 0.42), a
# GatPoly filler bar 0.50 um wide (GFil.b asks 0.70), and a GatPoly filler
# bar across an Activ filler square whose edge it meets flush (GFil.j asks an
# end cap of 0.18). Every other layer's filler keeps its rules exactly (1.00
# um wide, 0.42 or 0.80 um apart).

import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: fill_close_shapes.py OUT.gds")

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("fill_case")


def boxes(number, items):
    shapes = cell.shapes(layout.layer(number, 22))
    for left, bottom, right, top in items:
        shapes.insert(db.DBox(left, bottom, right, top))


boxes(1, [(0, 0, 1.0, 1.0), (1.42, 0, 2.42, 1.0), (10.2, 40, 14.8, 44.6)])
boxes(5, [(0, 10, 4.8, 10.5), (0, 11.3, 4.8, 12.3), (10.0, 40, 14.8, 41.9)])
boxes(10, [(0, 20, 1.0, 21.0), (1.30, 20, 2.30, 21.0)])
for number in (8, 30, 50, 67):
    boxes(number, [(0, 30, 1.0, 31.0), (1.42, 30, 2.42, 31.0)])
layout.write(sys.argv[1])
