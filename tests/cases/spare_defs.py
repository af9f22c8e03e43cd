#!/usr/bin/env python3
# =============================================================================
# spare_defs.py: bad DEF inputs for the spare distance check
# =============================================================================

# spare_defs.py PLACED.def FOLDER LEF...
#
# Writes corner.def (the group nearest the south-west core corner removed),
# no_spares.def, unknown_section.def and cut_short.def, and prints the
# removed group and its centre in um.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from spare_distance import SPARE, read_def, read_lef, spare_groups


def without(lines, names):
    """The DEF's lines without the components named, and the count fixed"""
    kept = []
    inside = False
    removed = 0
    for line in lines:
        text = line.strip()
        if text.startswith("COMPONENTS "):
            inside = True
        elif text == "END COMPONENTS":
            inside = False
        if inside and text.startswith("- ") and text.split()[1] in names:
            removed += 1
            continue
        kept.append(line)
    return [re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", line)
            for line in kept]


def distance_cases(placed, folder, lefs):
    lines = open(placed).read().split("\n")
    design = read_def(placed)
    cells, sites = read_lef(lefs)
    groups = spare_groups(design, cells)
    units = design["units"]
    core_x = min(row[1] for row in design["rows"])
    core_y = min(row[2] for row in design["rows"])
    corner = min(groups, key=lambda name: (groups[name][0] - core_x) ** 2 + (groups[name][1] - core_y) ** 2)
    members = {component["name"] for component in design["components"]
               if SPARE.match(component["name"]) and component["name"].startswith(corner + "_")}
    spares = {component["name"] for component in design["components"] if SPARE.match(component["name"])}

    def write(name, content):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(content))

    write("corner.def", without(lines, members))
    write("no_spares.def", without(lines, spares))
    at = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    write("unknown_section.def", lines[:at] + ["SHAPES 1 ;", "- unknown ;", "END SHAPES"] + lines[at:])
    write("cut_short.def", lines[:at + 10])
    missing = os.path.join(folder, "missing.def")
    if os.path.exists(missing):
        os.remove(missing)
    print(corner, f"{groups[corner][0] / units:.2f}", f"{groups[corner][1] / units:.2f}")


if len(sys.argv) < 4:
    sys.exit("usage: spare_defs.py PLACED.def FOLDER LEF...")
distance_cases(sys.argv[1], sys.argv[2], sys.argv[3:])
