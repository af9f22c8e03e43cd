#!/usr/bin/env python3
# =============================================================================
# derive_patch.py: functional ECO patch from two gate netlists
# =============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Cells whose outputs end a fan-in cone: flops, latches, clock gates, pads,
# bond pads and SRAMs
BOUNDARY_MASTERS = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllrq", "sg13g2_dlhq", "sg13g2_slgcp",
                    "sg13g2_lgcp", "sg13g2_IOPad", "bondpad", "RM_IHPSG13")
REGISTER_MASTERS = ("sg13g2_dfrbp", "sg13g2_sdfrbp")

# Flop pins that stay on the clock and reset nets of a neighbouring register
ANCHORED_PINS = ("CLK", "RESET_B")


class Netlist:
    """Flat structural Verilog as written by synthesis or by the layout tool."""

    def __init__(self, path):
        self.path = path
        self.cells = {}                   # instance -> master
        self.pins = defaultdict(dict)     # instance -> {pin: net}
        self.loads = defaultdict(list)    # net -> [(instance, pin)]
        self.ports = set()
        self.escaped = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                self.ports.add(name.strip())
        body = re.split(r"\bendmodule\b", text)[0]
        statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;",
                               re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        for master, name, ports in statement.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            if name.startswith("\\"):
                self.escaped.add(unescape(name))
            name = unescape(name)
            self.cells[name] = master
            for pin, net in connection.findall(ports):
                if net.startswith("\\"):
                    self.escaped.add(unescape(net))
                net = unescape(net)
                if net:
                    self.pins[name][pin] = net

    def index(self, directions):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if directions.get((self.cells[name], pin)) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(net)


def database_name(name, escaped):
    """An escaped Verilog name keeps its brackets escaped in the database."""
    if name in escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
    return directions


def is_boundary(master):
    return master.startswith(BOUNDARY_MASTERS)


def is_register(master):
    return master.startswith(REGISTER_MASTERS)


def fail(message):
    print(f"derive_patch: FAIL: {message}")
    sys.exit(1)


# =============================================================================
# Registers of the change
# =============================================================================

def read_register_list(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("new", "changed"):
            fail(f"{path}:{number}: expected 'new PATTERN' or 'changed PATTERN'")
        entries.append((words[0], words[1]))
    return entries


def select_registers(entries, new, old):
    selected = {}
    for kind, pattern in entries:
        matches = [name for name, master in new.cells.items()
                   if is_register(master) and fnmatch.fnmatchcase(name, pattern)]
        if not matches:
            fail(f"no register of {new.path} matches '{pattern}' ({kind})")
        for name in matches:
            if kind == "new" and name in old.cells:
                fail(f"{name} is listed as new but {old.path} already has it")
            if kind == "changed" and name not in old.cells:
                fail(f"{name} is listed as changed but {old.path} lacks it")
            selected[name] = kind
    missing = [name for name, master in new.cells.items()
               if is_register(master) and name not in old.cells and name not in selected]
    if missing:
        fail(f"{len(missing)} registers of {new.path} are neither in {old.path} nor listed, such as {missing[0]}")
    return selected


# =============================================================================
# Cones
# =============================================================================

def fan_in_cone(new, start_nets, stop):
    """Combinational cells behind start_nets, up to cone boundaries."""
    cone, boundary, pending = set(), set(), list(start_nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = new.driver.get(net)
        if source is None:
            if net not in new.ports:
                fail(f"net {net} of {new.path} has no driver")
            boundary.add(net)
            continue
        name, _ = source
        if stop(name):
            boundary.add(net)
            continue
        cone.add(name)
        pending.extend(new.inputs[name])
    return cone, boundary


def main():
    parser = argparse.ArgumentParser(description="Write the layout patch of a functional change.")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument("--registers", required=True, help="new and changed registers, one pattern a line")
    parser.add_argument("--tcl", required=True, help="patch for eco/apply_patch.tcl")
    parser.add_argument("--max-fanout", type=int, default=8)
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lef)
    new = Netlist(arguments.new)
    old = Netlist(arguments.old)
    for netlist in (new, old):
        unknown = sorted({master for master in netlist.cells.values()
                          if not any(key[0] == master for key in directions)})
        if unknown:
            fail(f"no LEF gives the pins of {', '.join(unknown[:5])} in {netlist.path}")
        netlist.index(directions)

    selected = select_registers(read_register_list(arguments.registers), new, old)

    # data pins of the selected registers, anchored pins of the new ones
    data_nets, anchored = {}, []
    for register in sorted(selected):
        for pin, net in new.pins[register].items():
            if directions.get((new.cells[register], pin)) == "OUTPUT":
                continue
            if pin in ANCHORED_PINS:
                if selected[register] == "new":
                    anchored.append((register, pin, net))
            else:
                data_nets[(register, pin)] = net

    def stop(name):
        return is_boundary(new.cells[name])

    cone, boundary = fan_in_cone(new, set(data_nets.values()), stop)

    # -------------------------------------------------------------------------
    # Nets: boundary nets map to the start database, the rest are created
    # -------------------------------------------------------------------------

    old_net_names = {net for pins in old.pins.values() for net in pins.values()} | old.ports
    net_map, created = {}, []

    def new_net_name(net):
        if net not in old_net_names and re.match(r"^u_core\.", net):
            return net
        return f"eco_net_{len(created)}"

    for net in sorted(boundary):
        source = new.driver.get(net)
        if source is None:
            net_map[net] = ("old", net)
            continue
        name, pin = source
        if name in selected and selected[name] == "new":
            continue
        if name not in old.pins or pin not in old.pins[name]:
            fail(f"cone input {name}/{pin} of {new.path} has no counterpart in {old.path}")
        net_map[net] = ("old", old.pins[name][pin])

    # outputs of the new registers and of the cone's cells
    for name in sorted(cone) + sorted(n for n, kind in selected.items() if kind == "new"):
        for pin, net in new.pins[name].items():
            if directions.get((new.cells[name], pin)) == "OUTPUT" and net not in net_map:
                created_name = new_net_name(net)
                created.append(created_name)
                net_map[net] = ("new", created_name)

    unmapped = [net for net in boundary if net not in net_map]
    if unmapped:
        fail(f"cone inputs without a net: {unmapped[:3]}")

    # -------------------------------------------------------------------------
    # Clock and reset of new registers: the net of a neighbour's same pin
    # -------------------------------------------------------------------------

    # A reset net with room takes the new pin. Otherwise the register goes on
    # a new buffer or inverter, a copy of the neighbour's driver fed from the
    # same parent net, so that it sits at the same depth of its tree.
    old_loads = defaultdict(int)
    for net, loads in old.loads.items():
        old_loads[net] = len(loads)
    anchor_of, buffers, created_loads = [], [], {}
    tree = defaultdict(list)
    for name, pins in new.pins.items():
        for pin, net in pins.items():
            if pin in ANCHORED_PINS and is_register(new.cells[name]):
                tree[(pin, tree_root(new, net))].append(name)
    for register, pin, net in anchored:
        net = tree_root(new, net)
        candidates = [name for name in tree[(pin, net)]
                      if selected.get(name) != "new" and name in old.pins and pin in old.pins[name]]
        if not candidates:
            fail(f"no register of the start database shares {register}/{pin}")

        def prefix(name):
            return len(_common_prefix(name, register))

        # A new flop goes on the clock leaf of a register that feeds it, so
        # that it is placed and clocked beside that register; failing that,
        # on a clock leaf of its own, so that no unrelated leaf is slowed.
        # Its reset takes the net of a feeding register too where that has
        # room, so that the reset wire stays local.
        roomy = [name for name in candidates if old_loads[old.pins[name][pin]] < arguments.max_fanout]
        _, feeding = fan_in_cone(new, {new.pins[register]["D"]}, stop)
        feeders = {new.driver[feed][0] for feed in feeding if feed in new.driver}
        if pin == "CLK":
            roomy = [name for name in roomy if name in feeders]
        if roomy:
            chosen = min(roomy, key=lambda name: (name not in feeders, -prefix(name),
                                                  old_loads[old.pins[name][pin]], name))
            old_net = old.pins[chosen][pin]
            old_loads[old_net] += 1
            anchor_of.append((register, pin, old_net, chosen))
            continue
        spare = [(buffer_net, neighbour) for buffer_net, neighbour, buffer_pin in created_loads
                 if buffer_pin == (pin, net) and created_loads[(buffer_net, neighbour, buffer_pin)] < arguments.max_fanout]
        if spare:
            buffer_net, neighbour = spare[0]
            created_loads[(buffer_net, neighbour, (pin, net))] += 1
            anchor_of.append((register, pin, buffer_net, neighbour))
            continue
        for neighbour in sorted(candidates, key=lambda name: (-prefix(name), name)):
            leaf = old.pins[neighbour][pin]
            driver, _ = old.driver.get(leaf, (None, None))
            if driver is None or not old.cells[driver].startswith(("sg13g2_buf_", "sg13g2_inv_")):
                continue
            parent = old.pins[driver]["A"]
            if old_loads[parent] >= arguments.max_fanout:
                continue
            old_loads[parent] += 1
            buffer_net = f"eco_{'clock' if pin == 'CLK' else 'reset'}_{len(buffers)}"
            output = "Y" if old.cells[driver].startswith("sg13g2_inv_") else "X"
            kind = "clock_leaf" if pin == "CLK" else "reset_buffer"
            buffers.append((f"eco_{kind}_{len(buffers)}", old.cells[driver], parent, buffer_net,
                            "CLOCK" if pin == "CLK" else "SIGNAL", output))
            created_loads[(buffer_net, neighbour, (pin, net))] = 1
            anchor_of.append((register, pin, buffer_net, neighbour))
            break
        else:
            fail(f"every net that could take {register}/{pin} is full, and so are their parents")

    # -------------------------------------------------------------------------
    # Patch
    # -------------------------------------------------------------------------

    cells = [(f"eco_cell_{number}", new.cells[name], name) for number, name in enumerate(sorted(cone))]
    cell_name = {name: eco for eco, _, name in cells}
    for name, kind in sorted(selected.items()):
        if kind == "new":
            cell_name[name] = name
            cells.append((name, new.cells[name], name))

    connections = []
    for eco, master, name in cells:
        for pin, net in sorted(new.pins[name].items()):
            if selected.get(name) == "new" and pin in ANCHORED_PINS:
                continue
            if name in selected and directions.get((master, pin)) != "OUTPUT":
                connections.append((eco, pin, net_map[data_nets[(name, pin)]][1]))
            else:
                connections.append((eco, pin, net_map[net][1]))
    for register, pin, old_net, chosen in anchor_of:
        connections.append((register, pin, old_net))
    for name, master, parent, buffer_net, kind, output in buffers:
        cells.append((name, master, None))
        connections.append((name, "A", parent))
        connections.append((name, output, buffer_net))
    reconnections = [(register, pin, net_map[net][1]) for (register, pin), net in sorted(data_nets.items())
                     if selected[register] == "changed"]

    escaped = new.escaped | old.escaped

    def name(text):
        return database_name(text, escaped)

    nets = [(net, "SIGNAL") for net in created] + [(b[3], b[4]) for b in buffers]
    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by eco/derive_patch.py from {arguments.new} and {arguments.old}\n\n")
        out.write("set eco_nets {\n" + "".join(f"  {{{{{name(net)}}} {kind}}}\n" for net, kind in nets) + "}\n\n")
        out.write("set eco_cells {\n" + "".join(f"  {{{{{name(eco)}}} {master}}}\n" for eco, master, _ in cells) + "}\n\n")
        out.write("set eco_connections {\n" +
                  "".join(f"  {{{{{name(inst)}}} {pin} {{{name(net)}}}}}\n" for inst, pin, net in connections) + "}\n\n")
        out.write("set eco_beside {\n" +
                  "".join(f"  {{{{{name(register)}}} {{{name(chosen)}}}}}\n"
                          for register, pin, old_net, chosen in anchor_of
                          if pin == "CLK" and old_net in old.loads) + "}\n\n")
        out.write("set eco_reconnections {\n" +
                  "".join(f"  {{{{{name(inst)}}} {pin} {{{name(net)}}}}}\n" for inst, pin, net in reconnections) + "}\n")

    new_registers = sum(1 for kind in selected.values() if kind == "new")
    print(f"derive_patch: {len(selected)} registers ({new_registers} new, {len(selected) - new_registers} changed), "
          f"{len(cone)} cone cells, {len(boundary)} cone inputs, {len(created)} new nets, "
          f"{len(reconnections)} data pins moved, {len(buffers)} clock or reset buffers added")
    for register, pin, old_net, chosen in anchor_of:
        print(f"derive_patch: {register}/{pin} on {old_net}, beside {chosen}")
    masters = defaultdict(int)
    for _, master, _ in cells:
        masters[master] += 1
    print("derive_patch: cells by master: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))


def tree_root(netlist, net):
    """The net ahead of any buffers that drive this one."""
    while net in netlist.driver:
        name, _ = netlist.driver[net]
        if not netlist.cells[name].startswith("sg13g2_buf_"):
            break
        net = netlist.pins[name]["A"]
    return net


def _common_prefix(a, b):
    length = 0
    for x, y in zip(a, b):
        if x != y:
            break
        length += 1
    return a[:length]


if __name__ == "__main__":
    main()
