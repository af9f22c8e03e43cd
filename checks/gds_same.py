#!/usr/bin/env python3
# =============================================================================
# gds_same.py: whether two GDS files hold the same layout
# =============================================================================

# Usage: gds_same.py A.gds B.gds
#
# KLayout's layout comparison of cells, layers, shapes, instances and texts.
# Stream time stamps do not count, so two streams of one layout compare equal
# where their checksums differ. Exits 1 when the layouts differ.

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_same.py A.gds B.gds")
layouts = []
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
same = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.NoTextOrientation)
print(f"{sys.argv[1]} and {sys.argv[2]}: {'same layout' if same else 'DIFFERENT layouts'}")
sys.exit(0 if same else 1)
