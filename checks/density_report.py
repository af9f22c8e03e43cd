#!/usr/bin/env python3
# =============================================================================
# density_report.py: global density and the sparsest 800 um window of each
# filled layer of a GDS
# =============================================================================

# Usage: density_report.py GDS
#
# A report, not a check: the sign-off's deck judges density. Drawn shapes
# and filler (datatypes 0 and 22) count together, over the die, and over
# 800 x 800 um windows stepped by 400 um from the die's lower left corner,
# as the kit's deck steps them. Only whole windows are read: the deck's
# handling of windows cut by the die edge is not modelled. Fails on a GDS
# without one of the layers.

import sys

import klayout.db as db

LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
WINDOW, STEP = 800.0, 400.0


def main(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    die_area = die.width() * die.height() * dbu * dbu
    print(f"density of {path}, die {die.width() * dbu:.0f} x {die.height() * dbu:.0f} um")
    for name, number in LAYERS.items():
        region = db.Region()
        for datatype in (0, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            sys.exit(f"density_report: FAIL, no {name} in {path}")
        region.merge()
        total = region.area() * dbu * dbu / die_area
        worst = (2.0, None)
        size = int(WINDOW / dbu)
        x = die.left
        while x + size <= die.right:
            y = die.bottom
            while y + size <= die.top:
                box = db.Box(x, y, x + size, y + size)
                share = (region & db.Region(box)).area() / (box.width() * box.height())
                if share < worst[0]:
                    worst = (share, (x * dbu, y * dbu))
                y += int(STEP / dbu)
            x += int(STEP / dbu)
        print(f"{name:8s} global {100 * total:6.2f}%, sparsest window {100 * worst[0]:6.2f}% "
              f"at ({worst[1][0]:.0f}, {worst[1][1]:.0f}) um")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: density_report.py GDS")
    main(sys.argv[1])
