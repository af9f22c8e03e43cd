#!/usr/bin/env python3
# =============================================================================
# pad_pitch.py: pad pitch and gaps of every edge of a DEF
# =============================================================================
"""Reads the pad cells (sg13g2_IOPad*) and pad fillers of a DEF, sorts each
edge's pads along it, and prints the smallest centre-to-centre pitch of each
edge against the pad cell's width. Fails on an edge whose pitch is under the
pad width, on a supply pad with no gap beside a neighbouring pad, on a DEF
without 60 pad cells, or on a DEF it cannot read.

Usage: pad_pitch.py DEF [--width UM]"""

import re
import sys

PAD = re.compile(r"^\s*-\s+(\S+)\s+(sg13g2_IOPad\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SUPPLY = re.compile(r"sg13g2_IOPad(IO)?V(dd|ss)$")


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def main(argv):
    if not argv or argv[0].startswith("-"):
        fail("usage: pad_pitch.py DEF [--width UM]")
    path = argv[0]
    width = 80.0
    if "--width" in argv:
        width = float(argv[argv.index("--width") + 1])
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M)
    if not units or not die or "\nCOMPONENTS" not in text or "\nEND COMPONENTS" not in text:
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    unit = float(units.group(1))
    x0, y0, x1, y1 = (float(v) / unit for v in die.groups())
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    pads = []
    for line in body.split("\n"):
        match = PAD.match(line)
        if match:
            name, cell, x, y, orient = match.groups()
            pads.append((name, cell, float(x) / unit, float(y) / unit, orient))
    if len(pads) != 60:
        fail(f"{len(pads)} pad cells in {path}, expected 60")
    # Edge of each pad by the nearest die edge of its origin; position along
    # the edge and the span it takes there (a pad is width wide along it)
    edges = {"north": [], "east": [], "south": [], "west": []}
    for name, cell, x, y, orient in pads:
        distance = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
        edge = min(distance, key=distance.get)
        along = x if edge in ("north", "south") else y
        edges[edge].append((along, name, cell))
    failed = 0
    for edge in ("north", "east", "south", "west"):
        row = sorted(edges[edge])
        if len(row) < 2:
            print(f"FAIL {edge} edge holds {len(row)} pads")
            failed += 1
            continue
        pitches = [b[0] - a[0] for a, b in zip(row, row[1:])]
        smallest = min(pitches)
        where = row[pitches.index(smallest)][1]
        verdict = "ok  " if smallest >= width - 1e-6 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {edge} edge: {len(row)} pads, smallest pitch {smallest:.2f} um after {where} "
              f"(pad width {width:.2f} um, gap {smallest - width:.2f} um)")
        for (a_pos, a_name, a_cell), (b_pos, b_name, b_cell) in zip(row, row[1:]):
            if b_pos - a_pos <= width + 1e-6 and (SUPPLY.search(a_cell) or SUPPLY.search(b_cell)):
                print(f"FAIL {edge} edge: {a_name} and {b_name} abut, one a supply pad")
                failed += 1
    if failed:
        print(f"CHECK FAIL: {failed}")
        sys.exit(1)
    print("CHECK PASS every edge's pads at least a pad width apart, no supply pad abutting")


if __name__ == "__main__":
    main(sys.argv[1:])
