#!/usr/bin/env python3
# =============================================================================
# tie_defs.py: bad DEF inputs for the tie cluster check
# =============================================================================

# tie_defs.py RULE GOOD.def FOLDER LEF...
#
# From a DEF that passes the check, writes far.def (one load of a tie net
# moved 80 um further from its tie), ninth.def (a ninth load added to a tie
# net of eight, taken from a neighbouring tie net), no_ties.def (tie cells
# renamed to buffers) and cut_short.def, and removes missing.def. Prints one
# line for each of the first two cases: the case, the tie net that must
# fail and the load pin that makes it fail.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from tie_clusters import DRIVERS, REVISION, SPARE, pin_point, read_def, read_lef, read_rule

MOVE_UM = 80


def tie_nets(design):
    """Checked tie nets: name -> (tie, driver pin, loads)"""
    components = design["components"]
    found = {}
    for net, pins in design["nets"].items():
        drivers = [(instance, pin) for instance, pin in pins
                   if instance in components and DRIVERS.get(components[instance]["cell"]) == pin]
        if len(drivers) != 1 or SPARE.match(drivers[0][0]) or REVISION.match(drivers[0][0]):
            continue
        found[net] = (drivers[0][0], drivers[0][1], [item for item in pins if item != drivers[0]])
    return found


def far_case(lines, design, cells, nets):
    """Moves one standard-cell load that sits on no other tie net 80 um
    further from its tie, inside the die"""
    units = design["units"]
    components = design["components"]
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", "\n".join(lines), re.M)
    if not die:
        sys.exit("tie_defs.py: no DIEAREA rectangle")
    die_x0, die_x1 = int(die.group(1)), int(die.group(3))
    tied = {}
    for net, (tie, driver, loads) in nets.items():
        for instance, pin in loads:
            tied[instance] = tied.get(instance, 0) + 1
    for net in sorted(nets):
        tie, driver, loads = nets[net]
        tie_x, tie_y = pin_point(components[tie], driver, cells, units)
        for instance, pin in loads:
            component = components.get(instance)
            if not component or tied[instance] != 1 or component["status"] != "PLACED" or component["cell"] not in cells:
                continue
            x, y = pin_point(component, pin, cells, units)
            step = MOVE_UM * units if x >= tie_x else -MOVE_UM * units
            width = cells[component["cell"]][0] * units
            if not die_x0 <= component["x"] + step <= die_x1 - width:
                continue
            pattern = re.compile(rf"^(\s*- {re.escape(instance)} \S+ .*\+ PLACED \( )(-?\d+)( -?\d+ \))")
            changed = [pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}", line)
                       for line in lines]
            if sum(1 for old, new in zip(lines, changed) if old != new) == 1:
                return changed, net, f"{instance}/{pin}"
    sys.exit("tie_defs.py: no load that could be moved alone")


def ninth_case(lines, design, cells, nets, fanout, distance):
    """Takes a load within reach from a neighbouring tie net of the same
    kind, which keeps at least one load, onto a tie net of eight"""
    units = design["units"]
    components = design["components"]
    for net in sorted(nets):
        tie, driver, loads = nets[net]
        if len(loads) != fanout:
            continue
        tie_x, tie_y = pin_point(components[tie], driver, cells, units)
        for donor in sorted(nets):
            donor_tie, donor_driver, donor_loads = nets[donor]
            if donor == net or len(donor_loads) < 2 or components[donor_tie]["cell"] != components[tie]["cell"]:
                continue
            for instance, pin in donor_loads:
                x, y = pin_point(components[instance], pin, cells, units)
                if (abs(x - tie_x) + abs(y - tie_y)) / units > distance:
                    continue
                connection = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*")
                head = re.compile(rf"^(\s*- {re.escape(net)})(\s|$)")
                changed = []
                moved = added = 0
                inside, current = False, None
                for line in lines:
                    text = line.strip()
                    if text.startswith("NETS "):
                        inside = True
                    elif text == "END NETS":
                        inside = False
                    if inside and text.startswith("- "):
                        current = text.split()[1]
                    if inside and current == donor:
                        line, count = connection.subn("", line)
                        moved += count
                    if inside and head.match(line):
                        line = head.sub(lambda match: f"{match.group(1)} ( {instance} {pin} ){match.group(2)}", line)
                        added += 1
                    changed.append(line)
                if moved == 1 and added == 1:
                    return changed, net, f"{instance}/{pin}"
    sys.exit(f"tie_defs.py: no tie net of {fanout} loads with a neighbour's load in reach")


def main(arguments):
    if len(arguments) < 4:
        sys.exit("usage: tie_defs.py RULE GOOD.def FOLDER LEF...")
    rule, good, folder, lefs = arguments[0], arguments[1], arguments[2], arguments[3:]
    fanout, distance = read_rule(rule)
    lines = open(good).read().split("\n")
    design = read_def(good)
    cells = read_lef(lefs)
    nets = tie_nets(design)

    def write(name, content):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(content))

    far, far_net, far_load = far_case(lines, design, cells, nets)
    write("far.def", far)
    ninth, ninth_net, ninth_load = ninth_case(lines, design, cells, nets, fanout, distance)
    write("ninth.def", ninth)
    write("no_ties.def", [re.sub(r"^(\s*- \S+ )sg13g2_tie(hi|lo)\b", r"\1sg13g2_buf_1", line) for line in lines])
    at = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    write("cut_short.def", lines[:at + 10])
    missing = os.path.join(folder, "missing.def")
    if os.path.exists(missing):
        os.remove(missing)
    print("far", far_net, far_load)
    print("ninth", ninth_net, ninth_load)


if __name__ == "__main__":
    main(sys.argv[1:])
