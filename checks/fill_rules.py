#!/usr/bin/env python3
# =============================================================================
# fill_rules.py: width and space of the filler shapes against the kit's
# filler rules that the sign-off's deck leaves to its extra rules
# =============================================================================

# Usage: fill_rules.py GDS [TOPCELL]
#
# The sign-off runs the kit's main deck, which checks filler against drawn
# shapes (AFil.c, GFil.d, MxFil.c) and density. Filler width and filler
# spacing are among the kit's extra rules, which a sign-off of this size
# leaves out; this script checks those on the filler datatype (22) of each
# layer, as the rules' own values below give them, and GFil.j, the end cap
# of GatPoly filler over Activ filler, which the deck checks as Activ filler
# enclosed by GatPoly filler. It fails on a GDS without filler on any of
# these layers.

import sys

import klayout.db as db

FILLER = 22
# (rule, layer, datatype, check, value in um), from the kit's rule deck
RULES = [
    ("AFil.a1 Min. Activ:filler width = 1.00", 1, "width", 1.00),
    ("AFil.b Min. Activ:filler space = 0.42", 1, "space", 0.42),
    ("GFil.b Min. GatPoly:filler width = 0.70", 5, "width", 0.70),
    ("GFil.c Min. GatPoly:filler space = 0.80", 5, "space", 0.80),
    ("GFil.j Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18", 1, "enclosed", 0.18),
] + [
    rule
    for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))
    for rule in ((f"M{name[-1]}Fil.a1 Min. {name}:filler width = 1.00", number, "width", 1.00),
                 (f"M{name[-1]}Fil.b Min. {name}:filler space = 0.42", number, "space", 0.42))
]


def main(path, top_name=None):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        sys.exit(f"FILL RULES FAIL: no top cell {top_name} in {path}")
    dbu = layout.dbu
    failures = 0
    for rule, number, kind, value in RULES:
        index = layout.find_layer(number, FILLER)
        shapes = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        if shapes.is_empty():
            print(f"FAIL {rule}: no filler shapes on {number}/{FILLER}")
            failures += 1
            continue
        shapes.merge()
        distance = int(round(value / dbu))
        if kind == "width":
            found = shapes.width_check(distance)
        elif kind == "enclosed":
            # Activ filler enclosed by GatPoly filler, as the deck's ext_enclosed
            poly_index = layout.find_layer(5, FILLER)
            poly = db.Region(top.begin_shapes_rec(poly_index)) if poly_index is not None else db.Region()
            poly.merge()
            found = shapes.enclosed_check(poly, distance)
        else:
            found = shapes.space_check(distance)
        count = found.count()
        if count:
            first = next(iter(found.each())).first
            print(f"FAIL {rule}: {count} markers among {shapes.count()} shapes, the first at "
                  f"({first.p1.x * dbu:.3f}, {first.p1.y * dbu:.3f}) um")
            failures += 1
        else:
            print(f"ok   {rule}: {shapes.count()} shapes")
    if failures:
        print(f"FILL RULES FAIL: {failures} of {len(RULES)} rules")
        sys.exit(1)
    print(f"FILL RULES PASS: {len(RULES)} rules on {path}")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: fill_rules.py GDS [TOPCELL]")
    main(*sys.argv[1:])
