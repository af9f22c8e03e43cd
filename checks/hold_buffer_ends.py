#!/usr/bin/env python3
# =============================================================================
# hold_buffer_ends.py: where the hold buffers of a routed netlist end
# =============================================================================

# Usage: hold_buffer_ends.py NETLIST.v
#
# A report, not a check. The flow names its hold buffers hold<N>; each
# buffer's output loads that are not hold buffers themselves are the ends of
# its chain, counted here by kind of pin: scan flop inputs (D, SCD), lockup
# latches, SRAM pins, pads or logic by cell kind. Fails on a netlist without
# hold buffers.

import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: hold_buffer_ends.py NETLIST.v")

text = open(sys.argv[1]).read()
instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
loads = collections.defaultdict(list)
hold_out = {}
for cell, name, body in instance.findall(text):
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        net = net.strip()
        if not net:
            continue
        if name.startswith("hold") and pin == "X":
            hold_out[name] = net
        elif pin not in outputs:
            loads[net].append((name, pin, cell))
if not hold_out:
    sys.exit(f"hold_buffer_ends: FAIL, no hold buffers in {sys.argv[1]}")

ends = collections.Counter()
for name, net in hold_out.items():
    for load, pin, cell in loads[net]:
        if load.startswith("hold"):
            continue
        if cell.startswith("RM_"):
            kind = "SRAM " + re.sub(r"\[\d+\]", "", pin)
        elif cell.startswith("sg13g2_sdf"):
            kind = "scan flop " + pin
        elif cell.startswith("sg13g2_dllrq"):
            kind = "lockup latch " + pin
        elif cell.startswith("sg13g2_IOPad"):
            kind = "pad " + pin
        else:
            kind = "logic " + cell.split("_")[1]
        ends[kind] += 1
print(f"{sys.argv[1]}: {len(hold_out)} hold buffers, {sum(ends.values())} chain ends")
for kind, count in ends.most_common():
    print(f"  {count:5d} {kind}")
