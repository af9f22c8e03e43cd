#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py: cell power by unit, class and clock gate
# =============================================================================

# Usage: power_breakdown.py NETLIST INSTANCES
#
# A report: INSTANCES is instance_power.tcl's file for one run of NETLIST.
# Named cells take their unit from their names. A synthesized cell with no
# name of its own takes the unit of the cells that its output drives, or
# failing that of the cells that drive it, repeated until no more labels
# move; the rest is "unnamed". Flops and clock tree cells are given to the
# clock gate whose output net their clock net or name ends with.
#
# Exits 1 on a missing file, an unparsed line or an instance that is not in
# the netlist.

import collections
import re
import sys

CLASSES = ["clock tree", "clock gate", "flop", "logic", "hold buffer", "tie", "SRAM", "pad"]


def cell_class(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAM"
    if master.startswith("sg13g2_IO") or master.startswith("sg13g2_Corner") or "Filler" in master:
        return "pad"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    if "lgcp" in master:
        return "clock gate"
    if re.match(r"sg13g2_s?df|sg13g2_dl[hl]", master):
        return "flop"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if master.startswith("sg13g2_dlygate") or name.startswith("hold"):
        return "hold buffer"
    return "logic"


def unit_of_name(name):
    name = name.replace("\\", "")
    if name.startswith("spare_g"):
        return "spares"
    found = re.match(r"u_core\.gen_lane\[\d\]\.u_lane\.(u_early|u_prompt|u_late)\b", name)
    if found:
        return "lane correlators"
    if re.match(r"u_core\.gen_lane\[\d\]\.u_lane\.(u_carrier_nco|u_code_nco|u_gold_code)\b", name):
        return "lane oscillators and code"
    if re.match(r"u_core\.gen_lane\[\d\]\.u_lane\.", name):
        return "lane control and stamps"
    found = re.match(r"u_core\.(u_\w+)", name)
    if found:
        return found.group(1)
    found = re.match(r"(u_pad\w*|u_\w+)", name)
    if found:
        return "pads" if found.group(1).startswith("u_pad") else found.group(1)
    return None


def parse_netlist(text):
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).replace("\\", "").strip()
        cells[name.replace("\\", "")] = (master, pins)
    return cells


def output_pin(master, pin):
    if master.startswith("RM_IHPSG13"):
        return pin.startswith("A_DOUT") or pin.startswith("B_DOUT")
    return pin in ("Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_breakdown.py NETLIST INSTANCES")
    try:
        text = open(sys.argv[1]).read()
        lines = open(sys.argv[2]).read().splitlines()
    except OSError as error:
        sys.exit(f"POWER BREAKDOWN FAIL: {error}")

    cells = parse_netlist(text)
    power = {}
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"POWER BREAKDOWN FAIL: unparsed line: {line}")
        name = fields[0].replace("\\", "")
        internal, switching, total = (float(value) for value in fields[2:5])
        power[name] = (fields[1], internal, switching, total - internal - switching, total)
    missing = [name for name in power if name not in cells and not power[name][0].startswith("sg13g2_IO")
               and not power[name][0].startswith("sg13g2_Corner") and "Filler" not in power[name][0]]
    if missing:
        sys.exit(f"POWER BREAKDOWN FAIL: {len(missing)} instances not in the netlist, such as {missing[0]}")

    # Clock gates by output net
    gate_of_net = {}
    for name, (master, pins) in cells.items():
        if "lgcp" in master and "GCLK" in pins:
            gate_of_net[pins["GCLK"]] = re.sub(r"gen_lane\[\d\]", "gen_lane[*]", name)

    def gate_of(net_or_name):
        best = max((net for net in gate_of_net if net_or_name.endswith(net)), key=len, default=None)
        return gate_of_net[best] if best else "core_clk (no gate)"

    # Units of named cells and nets, then of unnamed cells by their neighbours
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if output_pin(master, pin):
                drivers[net] = name
            else:
                loads[net].append(name)
    unit = {}
    for name, (master, pins) in cells.items():
        label = unit_of_name(name)
        if label is None:
            for pin, net in pins.items():
                if output_pin(master, pin):
                    label = unit_of_name(net)
        if label is not None:
            unit[name] = label
    for _ in range(50):
        moved = 0
        for name, (master, pins) in cells.items():
            if name in unit:
                continue
            votes = collections.Counter()
            for pin, net in pins.items():
                if output_pin(master, pin):
                    votes.update(unit[load] for load in loads.get(net, []) if load in unit)
            if not votes:
                for pin, net in pins.items():
                    if not output_pin(master, pin) and drivers.get(net) in unit:
                        votes[unit[drivers[net]]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                moved += 1
        if not moved:
            break

    # Sums
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    tree = collections.defaultdict(lambda: [0, 0.0])
    flops = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        kind = cell_class(name, master)
        row = by_class[kind]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        label = unit.get(name, "unnamed")
        if kind == "pad":
            label = "pads"
        if kind == "clock tree":
            label = "clock tree"
        by_unit[label][kind] += total
        by_unit[label]["leakage"] += leakage
        if kind == "clock tree":
            level = "leaves" if name.startswith("clkbuf_leaf_") else "above"
            tree[(gate_of(name), level)][0] += 1
            tree[(gate_of(name), level)][1] += total
        if kind == "flop":
            clock = cells[name][1].get("CLK", "")
            flops[gate_of(clock)][0] += 1
            flops[gate_of(clock)][1] += total

    everything = sum(row[4] for row in by_class.values())
    print(f"{'Class':<16} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total mW':>9} {'Share':>6}")
    for kind in CLASSES:
        if kind in by_class:
            count, internal, switching, leakage, total = by_class[kind]
            print(f"{kind:<16} {count:>7} {internal / 1e3:>9.4f} {switching / 1e3:>9.4f} {leakage / 1e3:>9.4f} "
                  f"{total / 1e3:>9.4f} {100 * total / everything:>5.1f}%")
    print(f"{'all':<16} {sum(row[0] for row in by_class.values()):>7} {'':>9} {'':>9} "
          f"{sum(row[3] for row in by_class.values()) / 1e3:>9.4f} {everything / 1e3:>9.4f}")
    print()

    shown = ["clock gate", "flop", "logic", "hold buffer", "tie", "SRAM", "pad"]
    print(f"{'Unit (mW)':<28} " + " ".join(f"{kind[:10]:>10}" for kind in shown) + f" {'leakage':>9} {'total':>9}")
    for label, row in sorted(by_unit.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "leakage")):
        total = sum(value for kind, value in row.items() if kind != "leakage")
        if label == "clock tree":
            cells_text = " ".join(f"{'':>10}" for _ in shown)
        else:
            cells_text = " ".join(f"{row.get(kind, 0.0) / 1e3:>10.4f}" for kind in shown)
        print(f"{label:<28} {cells_text} {row['leakage'] / 1e3:>9.4f} {total / 1e3:>9.4f}")
    print()

    print(f"{'Clock tree by gate':<58} {'Level':<7} {'Cells':>6} {'mW':>8}")
    for (gate, level), (count, total) in sorted(tree.items(), key=lambda item: -item[1][1]):
        if total >= 1.0:
            print(f"{gate:<58} {level:<7} {count:>6} {total / 1e3:>8.4f}")
    print(f"{'all':<58} {'':<7} {sum(v[0] for v in tree.values()):>6} {sum(v[1] for v in tree.values()) / 1e3:>8.4f}")
    print()

    print(f"{'Flops by the gate that clocks them':<58} {'':<7} {'Flops':>6} {'mW':>8}")
    for gate, (count, total) in sorted(flops.items(), key=lambda item: -item[1][1]):
        print(f"{gate:<58} {'':<7} {count:>6} {total / 1e3:>8.4f}")
    print(f"{'all':<58} {'':<7} {sum(v[0] for v in flops.values()):>6} {sum(v[1] for v in flops.values()) / 1e3:>8.4f}")


if __name__ == "__main__":
    main()
