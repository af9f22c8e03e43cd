#!/usr/bin/env python3
# =============================================================================
# drc_classes.py: DRC markers counted by rule and cell or pair
# =============================================================================

# Usage: drc_classes.py GDS LYRDB... [--top CELL] [--places FILE] [--reference PLACES...]
#
# A marker that the deck reports inside a cell (deep mode) belongs to that
# cell. A marker in the top cell is placed against the top cell's instances:
# the kit cells whose boxes it touches name it (one cell, or a pair where two
# cells abut), and one that touches none belongs to the top cell's own
# wiring, fill and seal ring ("brubru"). Via cells count as wiring.
#
# Each marker is also taken into the frame of its cell (of the first cell of
# a pair), so that a reference layout of the same cells shows the same place.
# --places writes those places, --reference reads the places of reference
# runs and names the reference that holds every place of a row.
#
# Exits 1 on an unreadable file, a cell the GDS lacks, or a marker that
# touches no cell and no shape of the top cell.

import argparse
import collections
import pathlib
import sys

import klayout.db as db
import klayout.rdb as rdb

# A marker over more cells than this (a density window) is counted, not named
MANY = 3


def marker_box(value):
    for test, get in ((value.is_polygon, value.polygon), (value.is_edge_pair, value.edge_pair),
                      (value.is_edge, value.edge), (value.is_box, value.box), (value.is_path, value.path)):
        if test():
            return get().bbox()
    return None


def own_shapes_touch(layout, top, box):
    for index in layout.layer_indexes():
        for _ in top.shapes(index).each_touching(box):
            return True
    return False


def locate(layout, top, cell, box):
    """Where a marker lies and its box in that cell's frame (dbu)."""
    if cell.cell_index() != top.cell_index():
        return cell.name, box
    wiring = False
    kit = []
    for inst in top.each_touching_inst(box):
        if inst.cell.name.lower().startswith("via"):
            wiring = True
        else:
            kit.append(inst)
    if kit:
        names = sorted({inst.cell.name for inst in kit})
        if len(names) > MANY:
            return f"{len(kit)} instances of {len(names)} cells", box
        first = min(kit, key=lambda inst: (inst.cell.name, inst.trans.disp.x, inst.trans.disp.y))
        return " + ".join(names), first.cplx_trans.inverted() * box
    if wiring or own_shapes_touch(layout, top, box):
        return top.name, box
    return None, box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lyrdb", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--places")
    parser.add_argument("--reference", nargs="*", default=[])
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        sys.exit(f"DRC CLASSES FAIL: cannot read {args.gds}: {error}")
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"DRC CLASSES FAIL: no top cell {args.top or ''} in {args.gds}")
    dbu = layout.dbu

    # Reference places
    known = collections.defaultdict(set)
    for path in args.reference:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            sys.exit(f"DRC CLASSES FAIL: cannot read {path}: {error}")
        for line in lines:
            rule, where, place = line.split("\t")
            known[(rule, where)].add((place, pathlib.Path(path).stem))

    # Markers
    counts = collections.Counter()
    places = collections.defaultdict(set)
    unassigned = []
    for path in args.lyrdb:
        report = rdb.ReportDatabase("")
        try:
            report.load(path)
        except Exception as error:
            sys.exit(f"DRC CLASSES FAIL: cannot read {path}: {error}")
        for item in report.each_item():
            rule = report.category_by_id(item.category_id()).name()
            cell_name = report.cell_by_id(item.cell_id()).name()
            # The kit's runner renames a cell to NAME:org where it merges the
            # reports of a cell that also has variants.
            cell_name = cell_name.removesuffix(":org")
            cell = layout.cell(cell_name)
            boxes = [marker_box(value) for value in item.each_value()]
            boxes = [box.to_itype(dbu) for box in boxes if box is not None]
            if cell is None or not boxes:
                unassigned.append((rule, cell_name, boxes))
                continue
            box = db.Box()
            for part in boxes:
                box += part
            where, local = locate(layout, top, cell, box)
            if where is None:
                unassigned.append((rule, cell_name, [box]))
                continue
            counts[(rule, where)] += 1
            places[(rule, where)].add(" ".join(f"{value * dbu:.3f}" for value in
                                               (local.left, local.bottom, local.right, local.top)))

    # Table
    print(f"{'Rule':<22} {'Count':>7} {'Places':>6}  {'Where':<48} Reference")
    for (rule, where), count in sorted(counts.items()):
        found = known.get((rule, where), set())
        names = sorted(name for name in {name for _, name in found}
                       if all((place, name) in found for place in places[(rule, where)]))
        shown = ", ".join(names) if names else "-"
        # A row whose places lie in different references, each place in one
        if not names and found and all(any(place == held for held, _ in found) for place in places[(rule, where)]):
            shown = " + ".join(sorted({name for held, name in found if held in places[(rule, where)]}))
        print(f"{rule:<22} {count:>7} {len(places[(rule, where)]):>6}  {where:<48} {shown}")
    print(f"{sum(counts.values())} markers in {len(counts)} rows from {len(args.lyrdb)} reports")

    if args.places:
        with open(args.places, "w") as output:
            for (rule, where), found in sorted(places.items()):
                for place in sorted(found):
                    output.write(f"{rule}\t{where}\t{place}\n")

    if unassigned:
        for rule, cell_name, boxes in unassigned[:10]:
            where = ", ".join(str(box.to_dtype(dbu)) for box in boxes) or "no geometry"
            print(f"unassigned: {rule} in cell {cell_name} at {where}")
        sys.exit(f"DRC CLASSES FAIL: {len(unassigned)} markers not assigned to a cell of {args.gds}")
    print(f"DRC CLASSES PASS: every marker assigned to a cell of {args.gds}")


if __name__ == "__main__":
    main()
