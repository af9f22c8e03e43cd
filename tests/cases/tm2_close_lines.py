#!/usr/bin/env python3
# =============================================================================
# tm2_close_lines.py: bad TopMetal2 inputs for the spacing check
# =============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: tm2_close_lines.py CLOSE.gds NO_TM2.gds")

# Lines as (left, bottom, right, top) in um. The first two groups break the
# rule, the others stop just short of it.
CLOSE_LINES = {
    "wide strap, narrow line 4 um away for 100 um": [(0, 0, 10, 200), (14, 0, 16, 100)],
    "two wide straps 3 um apart for 60 um": [(100, 0, 108, 200), (111, 0, 119, 60)],
    "4 um away for only 40 um": [(200, 0, 210, 200), (214, 0, 216, 40)],
    "exactly 5 um away": [(300, 0, 310, 200), (315, 0, 317, 100)],
    "lines of exactly 5 um": [(400, 0, 405, 200), (409, 0, 414, 100)],
    "narrow lines 3 um apart": [(500, 0, 503, 200), (506, 0, 509, 200)],
}


def write(path, layer, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    shapes = cell.shapes(layout.layer(*layer))
    for box in boxes:
        shapes.insert(db.DBox(*box))
    layout.write(path)


write(sys.argv[1], (134, 0), [box for boxes in CLOSE_LINES.values() for box in boxes])
write(sys.argv[2], (8, 0), [(0, 0, 10, 200)])
