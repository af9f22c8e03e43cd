#!/usr/bin/env python3
# =============================================================================
# fill.py: seal ring into the top cell, then density fill
# =============================================================================

import fnmatch
import multiprocessing
import os
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: fill.py SEALED.gds OUT.gds")
source, target = sys.argv[1:]
threads = int(os.environ.get("FILL_THREADS", "4"))

# The compact die (BRUBRU_FILL=dense) holds its cells closer together and
# gives a larger share of its area to the pad ring, so the standard fill
# leaves its global GatPoly and Metal2 densities and the Metal2 coverage of
# the lane windows just under their minimums. Its profile fills closer to the
# rules, as the constants below say.
#
# Revision B0 (BRUBRU_FILL=b0) has a smaller core in a pad ring of the same
# size, so the dense profile leaves its global GatPoly and Metal2 densities
# at 14.74% and 34.94%. Its profile is the dense one with wider GatPoly bars
# and a closer first Metal2 pass, as below.
profile = os.environ.get("BRUBRU_FILL", "standard")
if profile not in ("standard", "dense", "b0"):
    sys.exit(f"fill: unknown profile BRUBRU_FILL={profile}")
dense = profile in ("dense", "b0")
b0 = profile == "b0"
print(f"fill: profile {profile}")

# =============================================================================
# Layers and rules
# =============================================================================

ACTIV, GATPOLY, TRANS, EDGESEAL, NO_METAL_FILL = (1, 0), (5, 0), (26, 0), (39, 0), (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
VERTICAL = {"Metal2", "Metal4"}
FILL, PIN, NO_FILL = 22, 2, 23
CUTS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}

# Pad ring cells and SRAMs get no fill, and keep this margin to it.
BLOCK_CELLS = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad_*"]
BLOCK_MARGIN = 2.0
SEAL_MARGIN = 6.0

# Front-end fill stays clear of every cell outline by more than the 1.1 um
# that GatPoly and Activ filler must keep from the cells' Cont, GatPoly and
# NWell.
CELL_MARGIN = 1.2

# Every 800 um window needs 25% of each metal, and the lanes in the middle of
# the core leave little room between their wires. Metal fill therefore keeps
# only 0.45 um from wires and from other fill (the rules ask for 0.42) and
# goes down to the minimum width of 1 um.
METAL_MARGIN = 0.45
FILL_SPACE = 0.45

# Dense profile: the rules' own 0.42 um.
if dense:
    METAL_MARGIN = 0.42
    FILL_SPACE = 0.42

# Passes of (width, height, pitch x, pitch y, offset x, offset y) in um,
# largest first, for a horizontal layer. Open areas get 69% from the first
# pass, below the 75% limit. The strips after it follow the wires, offset by
# the 0.48 um track pitch.
METAL_PASSES = [
    (5.0, 5.0, 6.0, 6.0, 0.0, 0.0),
    (5.0, 2.0, 5.45, 2.45, 0.0, 0.0),
    (5.0, 1.0, 5.45, 1.45, 0.0, 0.0),
    (5.0, 1.0, 5.45, 1.45, 2.7, 0.48),
    (5.0, 1.0, 5.45, 1.45, 1.35, 0.96),
    (2.0, 1.0, 2.45, 1.45, 0.0, 0.0),
    (2.0, 1.0, 2.45, 1.45, 1.2, 0.48),
    (2.0, 1.0, 2.45, 1.45, 0.6, 0.96),
    (1.0, 1.0, 1.45, 1.45, 0.0, 0.0),
    (1.0, 1.0, 1.45, 1.45, 0.72, 0.72),
]

# Dense profile: four more passes of 1 um squares at other offsets find the
# gaps between the lanes' wires that the grids above miss.
if dense:
    METAL_PASSES += [
        (1.0, 1.0, 1.42, 1.42, 0.24, 0.36),
        (1.0, 1.0, 1.42, 1.42, 0.48, 0.96),
        (1.0, 1.0, 1.42, 1.42, 0.96, 0.24),
        (1.0, 1.0, 1.42, 1.42, 1.20, 0.84),
    ]

# Metal2 is only 28% inside the pads and thin in the core, so its open areas
# take 84% to reach the 35% global minimum.
FIRST_PASS = {"Metal2": (5.0, 5.0, 5.45, 5.45, 0.0, 0.0)}

# B0 profile: the first Metal2 pass at the rules' 0.42 um space.
if b0:
    FIRST_PASS = {"Metal2": (5.0, 5.0, 5.42, 5.42, 0.0, 0.0)}

# Front-end unit: one Activ filler square crossed by two GatPoly filler bars
# with 0.2 um end caps, as the kit's filler rules allow. Offsets from the
# unit's lower left corner, in um.
UNIT_PITCH = (5.9, 5.4)
UNIT_ACTIV = (0.2, 0.0, 4.6, 4.6)
UNIT_POLY = [(0.0, 0.45, 4.8, 1.85), (0.0, 2.75, 4.8, 4.15)]

# Dense profile: bars of 1.575 um 0.85 um apart (the rules ask for 0.8), 12.5%
# more GatPoly in each unit.
if dense:
    UNIT_POLY = [(0.0, 0.30, 4.8, 1.875), (0.0, 2.725, 4.8, 4.30)]

# B0 profile: bars of 1.72 um 0.8 um apart (the rules' 0.8), 0.18 um inside
# the Activ square's upper and lower edges, 9.2% more GatPoly in each unit
# than the dense profile. Bars flush with those edges break GFil.j (end cap
# of 0.18 um), which the kit's extra rules and checks/fill_rules.py hold.
if b0:
    UNIT_POLY = [(0.0, 0.18, 4.8, 1.9), (0.0, 2.7, 4.8, 4.42)]
UNIT_SIZE = (4.8, 4.6)
UNIT_SPACE = 1.0

# The die is filled in tiles, each with its own grids. A tile's fill stays
# the fill space short of its upper and right edges, so that no tile needs to
# see its neighbours' fill.
TILE = 99.2

# =============================================================================
# Layout and seal ring
# =============================================================================

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"fill: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(pair):
    return layout.layer(pair[0], pair[1])


# sealring.py places its ring as a cell under the top. Its shapes move into
# the top cell, so that the top holds no cell that the database lacks.
seals = [inst for inst in top.each_inst() if inst.cell.name.startswith("sealring")]
if len(seals) != 1:
    sys.exit(f"fill: expected one seal ring instance, found {len(seals)}")
seal_cell = seals[0].cell_index
seals[0].flatten()
layout.delete_cell(seal_cell)

# =============================================================================
# Vias of the stream
# =============================================================================

cut_count = {name: 0 for name in CUTS}
for inst in top.each_inst():
    for name, number in CUTS.items():
        if not inst.cell.shapes(layer((number, 0))).is_empty():
            cut_count[name] += inst.size()
print("fill: via instances in the top cell " + ", ".join(f"{name} {count}" for name, count in cut_count.items()))
missing = [name for name, count in cut_count.items() if count == 0]
if missing:
    sys.exit(f"fill: the stream has no {', '.join(missing)}: check the LEF paths of the .lyt")

# =============================================================================
# Keep-outs
# =============================================================================

blocks = db.Region()
for inst in top.each_inst():
    if any(fnmatch.fnmatch(inst.cell.name, pattern) for pattern in BLOCK_CELLS):
        blocks.insert(inst.bbox())

seal = db.Region(top.begin_shapes_rec(layer(EDGESEAL)))
inside = seal.holes().sized(-um(SEAL_MARGIN))
if inside.is_empty():
    sys.exit("fill: no EdgeSeal ring found")
frame = db.Region(top.bbox().enlarged(um(10.0), um(10.0))) - inside
frame += blocks.sized(um(BLOCK_MARGIN))
frame += db.Region(top.begin_shapes_rec(layer(TRANS))).sized(um(1.1))
frame.merge()


def drawn(pair, reach):
    """Shapes of a layer near a tile, outside the pad ring cells and SRAMs."""
    shapes = top.begin_shapes_rec_touching(layer(pair), reach)
    for pattern in BLOCK_CELLS:
        shapes.unselect_cells(pattern)
    return db.Region(shapes)


def front_keep_out(reach):
    keep_out = db.Region()
    for inst in top.each_overlapping_inst(reach):
        if not inst.cell.name.startswith("VIA_"):
            keep_out.insert(inst.bbox())
    keep_out = keep_out.sized(um(CELL_MARGIN))
    for pair in (ACTIV, GATPOLY):
        keep_out += db.Region(top.begin_shapes_rec_touching(layer((pair[0], NO_FILL)), reach))
    return keep_out


def metal_keep_out(number, reach):
    keep_out = (drawn((number, 0), reach) + drawn((number, PIN), reach)).sized(um(METAL_MARGIN))
    keep_out += db.Region(top.begin_shapes_rec_touching(layer((number, NO_FILL)), reach))
    keep_out += db.Region(top.begin_shapes_rec_touching(layer(NO_METAL_FILL), reach))
    return keep_out


# =============================================================================
# Tiles
# =============================================================================


def grid(width, height, pitch_x, pitch_y, offset_x, offset_y):
    """One tile's worth of candidate boxes, from the tile's corner."""
    candidates = db.Region()
    x = um(offset_x)
    while x + um(width) <= um(TILE):
        y = um(offset_y)
        while y + um(height) <= um(TILE):
            candidates.insert(db.Box(x, y, x + um(width), y + um(height)))
            y += um(pitch_y)
        x += um(pitch_x)
    return candidates


# Candidate grids of the layer in work. Pool workers are forked after they
# are set, because a Region can't be passed to them.
grids = []


def fill_tile(job):
    """Fill boxes of one tile, as tuples, for the keep-out of one layer."""
    corner, kind, number, space = job
    area = inside.bbox()
    tile = db.Box(corner[0], corner[1], min(corner[0] + um(TILE), area.right), min(corner[1] + um(TILE), area.top))
    reach = tile.enlarged(um(CELL_MARGIN + 0.1), um(CELL_MARGIN + 0.1))
    keep_out = front_keep_out(reach) if kind == "front" else metal_keep_out(number, reach)
    keep_out = (keep_out + (frame & db.Region(reach))).merged()
    if (db.Region(tile) - keep_out).is_empty():
        return []
    usable = db.Region(db.Box(tile.left, tile.bottom, tile.right - um(space), tile.top - um(space)))
    placed = []
    for candidates in grids:
        shapes = candidates.moved(corner[0], corner[1]).inside(usable).not_interacting(keep_out)
        if shapes.is_empty():
            continue
        placed.extend((box.left, box.bottom, box.right, box.top) for box in (shape.bbox() for shape in shapes.each()))
        keep_out += shapes.sized(um(space))
    return placed


def fill_layer(kind, number, passes, space):
    area = inside.bbox()
    corners = [(x, y) for x in range(area.left, area.right, um(TILE)) for y in range(area.bottom, area.top, um(TILE))]
    grids[:] = [grid(*fill_pass) for fill_pass in passes]
    jobs = [(corner, kind, number, space) for corner in corners]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        tiles = pool.map(fill_tile, jobs, chunksize=4)
    placed = db.Region()
    for boxes in tiles:
        for box in boxes:
            placed.insert(db.Box(*box))
    return placed


# =============================================================================
# Activ and GatPoly fill
# =============================================================================

units = fill_layer("front", None, [UNIT_SIZE + UNIT_PITCH + (0.0, 0.0)], UNIT_SPACE)
activ_fill = db.Region()
poly_fill = db.Region()
for unit in units.each():
    move = db.Trans(db.Vector(unit.bbox().left, unit.bbox().bottom))
    activ_fill.insert(db.Box(*(um(value) for value in UNIT_ACTIV)).transformed(move))
    for bar in UNIT_POLY:
        poly_fill.insert(db.Box(*(um(value) for value in bar)).transformed(move))
top.shapes(layer((ACTIV[0], FILL))).insert(activ_fill)
top.shapes(layer((GATPOLY[0], FILL))).insert(poly_fill)
print(f"fill: Activ {activ_fill.count()} squares, {activ_fill.area() * dbu * dbu:.0f} um2; "
      f"GatPoly {poly_fill.count()} bars, {poly_fill.area() * dbu * dbu:.0f} um2", flush=True)

# =============================================================================
# Metal1 to Metal5 fill
# =============================================================================

for name, number in METALS.items():
    passes = [FIRST_PASS.get(name, METAL_PASSES[0])] + METAL_PASSES[1:]
    if name in VERTICAL:
        passes = [(height, width, pitch_y, pitch_x, offset_y, offset_x)
                  for width, height, pitch_x, pitch_y, offset_x, offset_y in passes]
    metal_fill = fill_layer("metal", number, passes, FILL_SPACE)
    top.shapes(layer((number, FILL))).insert(metal_fill)
    print(f"fill: {name} {metal_fill.count()} shapes, {metal_fill.area() * dbu * dbu:.0f} um2", flush=True)

layout.write(target)
print(f"fill: wrote {target}, top cell {top.name}")
