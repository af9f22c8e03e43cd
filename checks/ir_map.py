#!/usr/bin/env python3
# =============================================================================
# ir_map.py: static IR drop map of one rail as a PNG
# =============================================================================
"""Reads the per-pin voltages that the sign-off's drop analysis writes
(NET.voltage.csv) and draws the drop over the die in bins, worst drop in
red. Prints the worst drop, its place and the percentage of the supply."""

import csv
import struct
import sys
import zlib

import numpy


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        print("IR MAP FAIL usage: ir_map.py NET.voltage.csv SUPPLY_V GROUND(0|1) DIE_UM OUT.png")
        return 1
    path, supply, ground, die, out = sys.argv[1], float(sys.argv[2]), sys.argv[3] == "1", float(sys.argv[4]), sys.argv[5]
    xs, ys, drops = [], [], []
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                voltage = float(row["Voltage"])
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                drops.append(voltage if ground else supply - voltage)
    except (OSError, KeyError, ValueError) as error:
        print(f"IR MAP FAIL cannot read {path}: {error}")
        return 1
    if not drops:
        print(f"IR MAP FAIL no pin voltages in {path}")
        return 1

    bins = 200
    grid = numpy.zeros((bins, bins))
    for x, y, drop in zip(xs, ys, drops):
        column = min(bins - 1, max(0, int(x / die * bins)))
        row = min(bins - 1, max(0, int((die - y) / die * bins)))
        grid[row, column] = max(grid[row, column], drop)

    worst = max(drops)
    index = drops.index(worst)
    scale = grid / worst if worst > 0 else grid
    rgb = numpy.zeros((bins, bins, 3))
    rgb[..., 0] = 255 * numpy.clip(2 * scale, 0, 1)
    rgb[..., 1] = 255 * numpy.clip(2 - 2 * scale, 0, 1) * (scale > 0)
    rgb[..., 2] = 40 * (scale == 0)
    rgb = numpy.kron(rgb, numpy.ones((2, 2, 1)))
    write_png(out, rgb)
    print(f"IR MAP {path}: worst drop {worst * 1e3:.3f} mV ({100 * worst / supply:.3f}% of {supply} V) "
          f"at ({xs[index]:.1f}, {ys[index]:.1f}) um, {len(drops)} pins, map {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
