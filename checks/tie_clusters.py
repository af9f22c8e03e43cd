#!/usr/bin/env python3
# =============================================================================
# tie_clusters.py: fanout and load distance of every tie net
# =============================================================================
"""Reads the components and nets of a placed or final DEF, and the cell
sizes and pin shapes from LEF files. A tie net is a net that an
sg13g2_tiehi L_HI or sg13g2_tielo L_LO pin drives. Every tie net must have
at least one load and at most the rule's fanout, and every load pin must
lie within the rule's distance of the tie's output pin, measured in
Manhattan distance between the centres of the pins' shapes as placed. The
ties of the spare groups (spare_gNN_*) and of the revision register
(u_core.u_reg_file.*metal*) are listed apart and not checked. A DEF does
not say which nets are held, so any other held tie is checked like the
rest. The rule's tie_fanout and tie_distance come from flow/b0/tie_rule.tcl
unless --rule names another file.

Usage: tie_clusters.py [--rule FILE] DEF LEF..."""

import os
import re
import sys

RULE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "b0", "tie_rule.tcl")
DRIVERS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
SPARE = re.compile(r"^spare_g\d+_")
REVISION = re.compile(r"^u_core\.u_reg_file\..*metal")

# DEF sections read here, and sections and statements passed over whole
READ = {"COMPONENTS", "NETS"}
PASSED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
          "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "SLOTS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
              "GCELLGRID", "DIEAREA", "ROW"}
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO", "WEIGHT",
                  "REGION", "EEQMASTER", "MASKSHIFT", "PROPERTY"}


class Unreadable(Exception):
    pass


# =============================================================================
# Rule
# =============================================================================

def read_rule(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    settings = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^set\s+(\w+)\s+(\S+)$", text)
        if not match:
            raise Unreadable(f"{path} line {number}: unparsed line: {text[:60]}")
        settings[match.group(1)] = match.group(2)
    try:
        fanout = int(settings["tie_fanout"])
        distance = float(settings["tie_distance"])
    except KeyError as error:
        raise Unreadable(f"{path} sets no {error.args[0]}")
    except ValueError:
        raise Unreadable(f"{path}: tie_fanout or tie_distance is not a number")
    if fanout < 1 or distance <= 0:
        raise Unreadable(f"{path}: tie_fanout {fanout} or tie_distance {distance} out of range")
    return fanout, distance


# =============================================================================
# LEF: cell sizes and pin boxes
# =============================================================================

def read_lef(paths):
    """Cell name -> (width, height, {pin: (x0, y0, x1, y1)}), in um from the
    cell's lower-left corner"""
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        size = origin = None
        pins = {}
        block = None
        for number, line in enumerate(lines, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            words = text.split()
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro, size, origin, pins = words[1], None, (0.0, 0.0), {}
                continue
            if words == ["END", macro]:
                if size is None:
                    raise Unreadable(f"{path}: MACRO {macro} has no SIZE")
                cells[macro] = (size[0], size[1],
                                {name: (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])
                                 for name, box in pins.items()})
                macro = None
            elif words[0] == "SIZE":
                match = re.match(r"^SIZE ([\d.]+) BY ([\d.]+) ;$", text)
                if not match:
                    raise Unreadable(f"{path} line {number}: unparsed size: {text}")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "ORIGIN" and pin is None:
                match = re.match(r"^ORIGIN (-?[\d.]+) (-?[\d.]+) ;$", text)
                if not match:
                    raise Unreadable(f"{path} line {number}: unparsed origin: {text}")
                origin = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN" and len(words) == 2 and pin is None:
                pin = words[1]
            elif pin is not None and words == ["END", pin]:
                pin = None
            elif words[0] in ("PORT", "OBS") and len(words) == 1:
                block = words[0]
            elif words == ["END"]:
                block = None
            elif block == "PORT" and words[0] in ("RECT", "POLYGON"):
                numbers = words[1:]
                if numbers[:1] == ["MASK"]:
                    numbers = numbers[2:]
                if numbers[-1:] != [";"] or len(numbers) < 5 or len(numbers) % 2 == 0:
                    raise Unreadable(f"{path} line {number}: unparsed pin shape: {text}")
                try:
                    values = [float(value) for value in numbers[:-1]]
                except ValueError:
                    raise Unreadable(f"{path} line {number}: unparsed pin shape: {text}")
                xs, ys = values[0::2], values[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                if pin in pins:
                    old = pins[pin]
                    box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
                pins[pin] = box
        if macro is not None:
            raise Unreadable(f"{path}: MACRO {macro} has no END")
    return cells


# =============================================================================
# DEF: components and net connections
# =============================================================================

def statements(lines, start, end_keyword):
    """The statements '- ... ;' of a section up to END end_keyword, each as
    (line number, text), and the index after the END line"""
    found = []
    current = None
    index = start
    while index < len(lines):
        text = lines[index].strip()
        index += 1
        if not text or text.startswith("#"):
            continue
        if current is None:
            if text == f"END {end_keyword}":
                return found, index
            if not text.startswith("- "):
                raise Unreadable(f"line {index}: unparsed line in {end_keyword}: {text[:60]}")
            current = (index, [])
        current[1].append(text)
        if text.endswith(";"):
            found.append((current[0], " ".join(current[1])))
            current = None
    raise Unreadable(f"{end_keyword} has no END")


def parse_component(number, text):
    match = re.match(r"^- (\S+) (\S+)\s*(.*);$", text)
    if not match:
        raise Unreadable(f"line {number}: unparsed component: {text[:60]}")
    name, cell, rest = match.groups()
    component = {"name": name, "cell": cell, "status": "UNPLACED"}
    for part in filter(None, (part.strip() for part in rest.split("+"))):
        key = part.split()[0]
        if key not in COMPONENT_KEYS:
            raise Unreadable(f"line {number}: unknown component field {key} of {name}")
        placed = re.match(r"^(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)$", part)
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)), y=int(placed.group(3)),
                             orient=placed.group(4))
        elif key in ("PLACED", "FIXED", "COVER"):
            raise Unreadable(f"line {number}: unparsed placement of {name}: {part}")
    return component


def parse_net(number, text):
    match = re.match(r"^- (\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)(.*);$", text)
    if not match:
        raise Unreadable(f"line {number}: unparsed net: {text[:60]}")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)", match.group(2))
    return match.group(1), pins


def skip_section(lines, index, keyword):
    while index < len(lines):
        index += 1
        if lines[index - 1].strip() == f"END {keyword}":
            return index
    raise Unreadable(f"{keyword} has no END")


def read_def(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    design = {"units": None, "components": None, "nets": None}
    ended = False
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        index += 1
        if not text or text.startswith("#"):
            continue
        keyword = text.split()[0]
        if text == "END DESIGN":
            ended = True
            break
        if keyword == "UNITS":
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
            if not match:
                raise Unreadable(f"line {index}: unparsed units: {text}")
            design["units"] = int(match.group(1))
        elif keyword in STATEMENTS:
            while not lines[index - 1].rstrip().endswith(";"):
                if index >= len(lines):
                    raise Unreadable(f"{keyword} statement has no end")
                index += 1
        elif keyword in READ:
            match = re.match(rf"^{keyword} (\d+) ;$", text)
            if not match:
                raise Unreadable(f"line {index}: unparsed section head: {text}")
            found, index = statements(lines, index, keyword)
            if len(found) != int(match.group(1)):
                raise Unreadable(f"{keyword} declares {match.group(1)} entries and holds {len(found)}")
            if keyword == "COMPONENTS":
                design["components"] = {component["name"]: component
                                        for component in (parse_component(*entry) for entry in found)}
            else:
                design["nets"] = dict(parse_net(*entry) for entry in found)
        elif keyword in PASSED:
            index = skip_section(lines, index, keyword)
        else:
            raise Unreadable(f"line {index}: unparsed section {keyword}")
    if not ended:
        raise Unreadable("no END DESIGN: the file is cut short")
    for what in ("units", "components", "nets"):
        if design[what] is None:
            raise Unreadable(f"no {what.upper()} in {path}")
    return design


# =============================================================================
# Geometry
# =============================================================================

def pin_point(component, pin, cells, units):
    """Centre of a placed pin's shapes, in database units"""
    name = component["name"]
    if component["cell"] not in cells:
        raise Unreadable(f"no LEF for {component['cell']} of {name}")
    width, height, pins = cells[component["cell"]]
    if pin not in pins:
        raise Unreadable(f"no shape of pin {pin} of {component['cell']} in the LEF")
    if component["status"] == "UNPLACED":
        raise Unreadable(f"{name} is not placed")
    x0, y0, x1, y1 = pins[pin]
    px, py = (x0 + x1) / 2 * units, (y0 + y1) / 2 * units
    w, h = width * units, height * units
    # Offset from the placed lower-left corner, by DEF orientation
    offset = {
        "N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
        "W": (h - py, px), "E": (py, w - px), "FW": (py, px), "FE": (h - py, w - px),
    }[component["orient"]]
    return component["x"] + offset[0], component["y"] + offset[1]


# =============================================================================
# Tie nets
# =============================================================================

def tie_nets(design, cells, fanout, distance):
    """Checked nets, as (net, tie, polarity, loads, farthest distance um,
    farthest load), failures as (net, message), and the nets kept apart"""
    units = design["units"]
    components = design["components"]
    checked, failures = [], []
    apart = {"spare": [0, 0], "revision": [0, 0]}
    for net, pins in design["nets"].items():
        drivers = [(instance, pin) for instance, pin in pins
                   if instance in components and DRIVERS.get(components[instance]["cell"]) == pin]
        if not drivers:
            continue
        tie = drivers[0][0]
        loads = [(instance, pin) for instance, pin in pins if (instance, pin) != drivers[0]]
        kind = "spare" if SPARE.match(tie) else "revision" if REVISION.match(tie) else None
        if kind:
            apart[kind][0] += 1
            apart[kind][1] += len(loads)
            continue
        polarity = "high" if components[tie]["cell"] == "sg13g2_tiehi" else "low"
        problems = []
        if len(drivers) > 1:
            problems.append(f"{len(drivers)} tie drivers")
        if not loads:
            problems.append("no load")
        if len(loads) > fanout:
            problems.append(f"fanout {len(loads)} over {fanout}")
        tie_x, tie_y = pin_point(components[tie], drivers[0][1], cells, units)
        farthest, farthest_load, over = 0.0, None, 0
        for instance, pin in loads:
            if instance == "PIN":
                problems.append(f"reaches the port {pin}")
                continue
            if instance not in components:
                raise Unreadable(f"net {net} names the unknown component {instance}")
            x, y = pin_point(components[instance], pin, cells, units)
            gap = (abs(x - tie_x) + abs(y - tie_y)) / units
            if gap > distance:
                over += 1
            if gap > farthest:
                farthest, farthest_load = gap, f"{instance}/{pin}"
        if over:
            problems.append(f"load {farthest_load} at {farthest:.2f} um over {distance:.1f} um"
                            + (f" ({over} loads over)" if over > 1 else ""))
        checked.append((net, tie, polarity, len(loads), farthest, farthest_load))
        if problems:
            failures.append((net, f"tie {tie}: " + ", ".join(problems)))
    return checked, failures, apart


# =============================================================================
# Verdict
# =============================================================================

def main(arguments):
    rule = RULE
    if arguments[:1] == ["--rule"]:
        if len(arguments) < 2:
            print("CHECK FAIL --rule needs a file")
            return 1
        rule = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        print("CHECK FAIL usage: tie_clusters.py [--rule FILE] DEF LEF...")
        return 1
    try:
        fanout, distance = read_rule(rule)
        cells = read_lef(arguments[1:])
        design = read_def(arguments[0])
        checked, failures, apart = tie_nets(design, cells, fanout, distance)
    except Unreadable as error:
        print(f"CHECK FAIL {error}")
        return 1
    if not checked:
        print(f"CHECK FAIL no tie net (sg13g2_tiehi L_HI or sg13g2_tielo L_LO) to check in {arguments[0]}")
        return 1

    loads = sum(item[3] for item in checked)
    widest = max(checked, key=lambda item: item[3])
    farthest = max(checked, key=lambda item: item[4])
    high = sum(1 for item in checked if item[2] == "high")
    print(f"rule: at most {fanout} loads, each within {distance:.1f} um of its tie ({rule})")
    print(f"{len(checked)} tie nets ({high} high, {len(checked) - high} low), {loads} loads, "
          f"{loads / len(checked):.2f} loads a net")
    print(f"largest fanout {widest[3]} on {widest[0]}, largest distance {farthest[4]:.2f} um "
          f"({farthest[5]} on {farthest[0]})")
    print(f"not checked: {apart['spare'][0]} spare group tie nets ({apart['spare'][1]} loads), "
          f"{apart['revision'][0]} revision tie nets ({apart['revision'][1]} loads)")
    for net, message in failures:
        print(f"FAIL {net} {message}")
    if failures:
        print(f"CHECK FAIL {len(failures)} of {len(checked)} tie nets break the rule of at most {fanout} loads "
              f"within {distance:.1f} um")
        return 1
    print(f"CHECK PASS every tie net has 1 to {fanout} loads, each within {distance:.1f} um of its tie")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
