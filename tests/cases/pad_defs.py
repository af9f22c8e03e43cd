#!/usr/bin/env python3
# =============================================================================
# pad_defs.py: bad pad rings for the pad pitch check
# =============================================================================
"""Writes two bad copies of a DEF into a folder: abut.def, with the south
edge's VDD pad moved west onto its neighbour, and one_missing.def, with the
first pad cell's component line left out.

Usage: pad_defs.py DEF DIR"""

import os
import re
import sys

PLACED = re.compile(r"^(\s*-\s+(\S+)\s+(sg13g2_IOPad\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")


def main(path, folder):
    lines = open(path).read().split("\n")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:200]), re.M).group(1))
    pads = {}
    for index, line in enumerate(lines):
        match = PLACED.match(line)
        if match:
            pads[match.group(2)] = (index, int(match.group(4)))
    if "u_pad_vdd_south" not in pads:
        sys.exit("pad_defs: no u_pad_vdd_south in " + path)
    index, x = pads["u_pad_vdd_south"]
    # The neighbour to the west: the pad on the same row with the largest x below
    row_y = PLACED.match(lines[index]).group(5).split()[0]
    west = max((px for name, (i, px) in pads.items()
                if px < x and PLACED.match(lines[i]).group(5).split()[0] == row_y), default=None)
    if west is None:
        sys.exit("pad_defs: no pad west of u_pad_vdd_south")
    width = int(80 * units)
    os.makedirs(folder, exist_ok=True)
    bad = list(lines)
    match = PLACED.match(bad[index])
    bad[index] = f"{match.group(1)}{west + width}{match.group(5)}"
    open(os.path.join(folder, "abut.def"), "w").write("\n".join(bad))
    first = min(i for i, _ in pads.values())
    open(os.path.join(folder, "one_missing.def"), "w").write("\n".join(lines[:first] + lines[first + 1:]))
    print(f"u_pad_vdd_south moved from {x / units:.2f} to {(west + width) / units:.2f} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
