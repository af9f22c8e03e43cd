#!/usr/bin/env python3
# =============================================================================
# tree_power.py: clock tree and spare flop power by root gate
# =============================================================================

# Usage: tree_power.py NETLIST INSTANCES SPARE_CLOCKS
#
# A report, not a check. INSTANCES is instance_power.tcl's file, NETLIST
# the routed netlist it was made from, SPARE_CLOCKS the layout's
# spare_clocks.rpt. The clock tree's cells (clkbuf_*) are named after the
# gated net that they carry; each is given to the clock gate that drives
# that net (the longest net name that ends the cell's name), else to
# core_clk, and split into leaves (clkbuf_leaf_*) and the levels above. The
# lanes' eight gates are summed as one. The spare flops are summed by the
# root gate that spare_clocks.rpt gives their group.
#
# Exits 1 on a missing file or when no tree cell or spare flop is found.

import collections
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tree_power.py NETLIST INSTANCES SPARE_CLOCKS")
    try:
        text = open(sys.argv[1]).read()
        lines = open(sys.argv[2]).read().splitlines()
        spare_lines = open(sys.argv[3]).read().splitlines()
    except OSError as error:
        sys.exit(f"TREE POWER FAIL: {error}")

    gate_of = {}
    for match in re.finditer(r"(sg13g2_\w*lgcp_\d+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        gclk = re.search(r"\.GCLK\(([^)]*)\)", match.group(3))
        if gclk:
            gate_of[gclk.group(1).strip()] = match.group(2).replace("\\", "")

    def unit(gate):
        return re.sub(r"gen_lane\[\d\]", "gen_lane[*]", gate)

    group_gate = {}
    for line in spare_lines:
        found = re.match(r"(spare_g\d+): \d+ flops on \S+ \((\S+)\)", line)
        if found:
            group_gate[found.group(1)] = unit(found.group(2).replace("\\", ""))

    tree = collections.defaultdict(lambda: [0, 0.0])
    spares = collections.defaultdict(lambda: [0, 0.0])
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"TREE POWER FAIL: unparsed line: {line}")
        name, master, total = fields[0], fields[1], float(fields[4])
        if name.startswith("clkbuf"):
            best = max((net for net in gate_of if name.endswith(net)), key=len, default=None)
            gate = unit(gate_of[best]) if best else "core_clk (no gate)"
            level = "leaves" if name.startswith("clkbuf_leaf_") else "above"
            tree[(gate, level)][0] += 1
            tree[(gate, level)][1] += total
        found = re.match(r"(spare_g\d+)_", name)
        if found and "sdf" in master:
            gate = group_gate.get(found.group(1), "no gate in the report")
            spares[gate][0] += 1
            spares[gate][1] += total
    if not tree or not spares:
        sys.exit("TREE POWER FAIL: no clock tree cell or no spare flop found")

    print(f"{'Clock tree by gate':<58} {'Level':<7} {'Cells':>6} {'mW':>8}")
    for (gate, level), (count, power) in sorted(tree.items(), key=lambda item: -item[1][1]):
        print(f"{gate:<58} {level:<7} {count:>6} {power / 1000:>8.4f}")
    print(f"{'all':<58} {'':<7} {sum(v[0] for v in tree.values()):>6} "
          f"{sum(v[1] for v in tree.values()) / 1000:>8.4f}")
    print()
    print(f"{'Spare flops by gate':<58} {'':<7} {'Flops':>6} {'mW':>8}")
    for gate, (count, power) in sorted(spares.items(), key=lambda item: -item[1][1]):
        print(f"{gate:<58} {'':<7} {count:>6} {power / 1000:>8.4f}")


if __name__ == "__main__":
    main()
