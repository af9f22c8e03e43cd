#!/usr/bin/env python3
# =============================================================================
# patch_map.py: picture of the cells that the ECO added and removed
# =============================================================================
"""Draws the die of the ECO's final DEF in 2.5 um pixels: standard cells in
grey by density, SRAMs in dark blue, cells that release 1.0's DEF lacks in
red and cells that the ECO removed in cyan. Prints both counts."""

import importlib.util
import re
import sys
from pathlib import Path

import numpy

spec = importlib.util.spec_from_file_location("ir_map", Path(__file__).parent.parent / "checks" / "ir_map.py")
ir_map = importlib.util.module_from_spec(spec)
spec.loader.exec_module(ir_map)

PIXEL_UM = 2.5
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def components(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {name: (master, int(x) / units, int(y) / units) for name, master, x, y in COMPONENT.findall(body)}
    return cells, int(die.group(3)) / units


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text(errors="replace")
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    if len(sys.argv) < 4:
        print("PATCH MAP FAIL usage: patch_map.py START.def ECO.def OUT.png [SRAM.lef ...]")
        return 1
    start, _ = components(sys.argv[1])
    final, die = components(sys.argv[2])
    sizes = macro_sizes(sys.argv[4:])
    added = [cell for name, cell in final.items() if name not in start and not name.startswith("FILLER")]
    removed = [cell for name, cell in start.items() if name not in final and not name.startswith("FILLER")]
    if not added:
        print("PATCH MAP FAIL no cell added")
        return 1

    pixels = int(die / PIXEL_UM) + 1
    density = numpy.zeros((pixels, pixels))
    rgb = numpy.zeros((pixels, pixels, 3))
    for master, x, y in final.values():
        if master in sizes:
            width, height = sizes[master]
            rows = slice(max(0, int((die - y - height) / PIXEL_UM)), int((die - y) / PIXEL_UM))
            columns = slice(int(x / PIXEL_UM), int((x + width) / PIXEL_UM))
            rgb[rows, columns] = (20, 30, 90)
        elif master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_IOPad", "sg13g2_Filler")):
            density[min(pixels - 1, int((die - y) / PIXEL_UM)), int(x / PIXEL_UM)] += 1
    grey = 40 + 140 * numpy.clip(density / 4, 0, 1) * (density > 0)
    macro = rgb[..., 2] > 0
    for channel in range(3):
        rgb[..., channel] = numpy.where(macro, rgb[..., channel], grey)

    for cells, colour in ((removed, (0, 220, 255)), (added, (255, 30, 30))):
        for _, x, y in cells:
            row, column = int((die - y) / PIXEL_UM), int(x / PIXEL_UM)
            rgb[max(0, row - 2):row + 3, max(0, column - 2):column + 3] = colour

    ir_map.write_png(sys.argv[3], rgb)
    print(f"PATCH MAP {sys.argv[3]}: {len(added)} cells added (red), {len(removed)} removed (cyan)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
