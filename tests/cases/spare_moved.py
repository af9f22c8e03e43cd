#!/usr/bin/env python3
# =============================================================================
# spare_moved.py: a final DEF with one spare cell moved
# =============================================================================

# spare_moved.py FINAL.def OUT.def
#
# Writes the final DEF with spare_g00_inv_1_0 one site (0.48 um) east.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spare_moved.py FINAL.def OUT.def")

pattern = re.compile(r"^(\s*- spare_g00_inv_1_0 \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( )")
moved = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        match = pattern.match(line)
        if match:
            line = pattern.sub(lambda found: f"{found.group(1)}{int(found.group(2)) + 480}{found.group(3)}", line)
            moved += 1
        target.write(line)
if moved != 1:
    sys.exit(f"spare_moved.py: spare_g00_inv_1_0 found {moved} times in {sys.argv[1]}")
