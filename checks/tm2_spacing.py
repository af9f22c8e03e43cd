#!/usr/bin/env python3
# =============================================================================
# tm2_spacing.py: TopMetal2 space beside wide lines, from the GDS
# =============================================================================

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
MIN_SPACE = 5.0
WIDE = 5.0
RUN = 50.0


def fail(message):
    print(f"TM2 spacing: FAIL, {message}")
    sys.exit(2)


if len(sys.argv) not in (2, 3):
    sys.exit("usage: tm2_spacing.py GDS [TOP_CELL]")

# =============================================================================
# Layer
# =============================================================================

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

if len(sys.argv) == 3:
    top = layout.cell(sys.argv[2])
    if top is None:
        fail(f"no cell {sys.argv[2]} in {sys.argv[1]}")
elif len(layout.top_cells()) == 1:
    top = layout.top_cells()[0]
else:
    fail(f"{len(layout.top_cells())} top cells in {sys.argv[1]}, name one")

index = layout.find_layer(*TOPMETAL2)
if index is None:
    fail(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {sys.argv[1]}")
metal = db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    fail(f"TopMetal2 of {top.name} is empty")

dbu = layout.dbu
half = int(round(WIDE / 2 / dbu))

# The parts of every line that are wider than 5 um survive shrinking by half
# that width. Growing them back restores their edges, which then lie on the
# edges of the merged metal.
wide = metal.sized(-half).sized(half)
wide_edges = wide.edges()

# =============================================================================
# Side-by-side runs
# =============================================================================


def run_length(edge, other):
    """Length of edge's projection onto other's line, within other."""
    direction = db.DVector(other.p2 - other.p1)
    length = direction.length()
    if length == 0:
        return 0.0
    direction = direction / length
    ends = sorted(db.DVector(point - other.p1).sprod(direction) for point in (edge.p1, edge.p2))
    return max(0.0, min(ends[1], length) - max(ends[0], 0.0))


# Every pair of facing edges closer than 5 um, measured square to the edges.
# Pairs from the same polygon (a notch) count too.
pairs = metal.space_check(int(round(MIN_SPACE / dbu)), metrics=db.Metrics.Projection)

violations = []
for pair in pairs.each():
    longest = 0.0
    for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
        for part in (db.Edges(edge) & wide_edges).each():
            longest = max(longest, run_length(part, other) * dbu)
    if longest > RUN:
        violations.append((pair, longest))

for pair, longest in violations:
    box = pair.bbox().to_dtype(dbu)
    print(f"VIOLATION ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) "
          f"space {pair.distance() * dbu:.3f} um, run {longest:.1f} um beside a line over {WIDE:g} um wide")

checked = f"{metal.count()} TopMetal2 polygons, {wide.count()} wide parts, {pairs.count()} pairs under {MIN_SPACE:g} um"
if violations:
    print(f"TM2 spacing: FAIL, {len(violations)} violations ({checked})")
    sys.exit(1)
print(f"TM2 spacing: PASS ({checked})")
