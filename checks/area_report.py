#!/usr/bin/env python3
# =============================================================================
# area_report.py: cell area of a routed DEF by class and unit
# =============================================================================
"""Usage: area_report.py DEF [--lef LEF]... [--name NAME] [--expect-area UM2]
                        [--expect-cells N] [--csv PATH] [--rst PATH]
                        [--against DEF] [--against-name NAME]

The cell area is counted as the sign-off counts its placement figure, over
the masters of LEF class CORE and CORE ANTENNACELL. Antenna diodes are thus
in it, on a line of their own. Fill, decap, taps, pads, pad fillers, bond
pads and macros are listed apart, and a master of any other class stops the
report.

Cells named by synthesis (_NNN_) or by the layout's repair and clock tree
steps carry no hierarchy. Each takes the unit that most of the cells on its
nets have, round by round, over nets of at most FANOUT_LIMIT instances, so
the split by unit is an estimate for them and is given apart.
"""

import argparse
import collections
import csv
import glob
import os
import re
import sys
from fractions import Fraction

TOLERANCE = 0.01
FANOUT_LIMIT = 64

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LEFS = ["sg13g2_stdcell/lef/*.lef", "sg13g2_io/lef/sg13g2_io.lef", "sg13g2_sram/lef/*.lef"]

# LEF classes in the cell area, and those listed apart
IN_AREA = {"CORE", "CORE ANTENNACELL"}
APART = [
    ("fill and decap", {"CORE SPACER"}),
    ("taps and end caps", {"CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT",
                           "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT"}),
    ("pads", {"PAD INPUT", "PAD OUTPUT", "PAD INOUT", "PAD POWER", "PAD"}),
    ("pad fillers and corners", {"PAD SPACER"}),
    ("bond pads", {"COVER", "COVER BUMP"}),
    ("macros", {"BLOCK", "BLOCK BLACKBOX", "BLOCK SOFT"}),
]

# Names
SPARE = re.compile(r"^spare_g\d+_")
REVISION = re.compile(r"^u_core\.u_reg_file\.g_metal\[\d+\]\.u_option\.")
LANE = re.compile(r"^gen_lane\[(\d+)\]$")
SCAN = re.compile(r"^(scan_lockup|scan_out_gate)")
ORIGINS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload)")),
    ("hold", re.compile(r"^hold")),
    ("timing repair", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|remap|split|wire)")),
    ("synthesis", re.compile(r"^(_\d+_$|u_core\.)")),
]
ORIGIN_ORDER = ["synthesis", "timing repair", "hold", "clock tree", "other names"]
# Flat names that carry no unit, so the unit comes from the nets
UNNAMED = re.compile(r"^(_\d+_|(rebuffer|fanout|load_slew|max_cap|remap|split|wire|hold|clkbuf|clkload|ANTENNA)"
                     r"[\w\[\]]*)$")

TIE_KINDS = ["flop reset", "flop data", "flop scan enable", "macro pin", "logic input", "spare", "REVISION",
             "lockup latch", "top-level port", "no load"]
FLOP_PINS = {"RESET_B": "flop reset", "SET_B": "flop reset", "D": "flop data", "SCD": "flop data",
             "SCE": "flop scan enable"}

# DEF keywords
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
           "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "SLOTS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
              "DIEAREA", "ROW", "UNITS"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SOURCES = {"NETLIST", "DIST", "USER", "TIMING"}
MARKS = {"+", ";", "(", ")", "-"}


class Failure(Exception):
    pass


def plain(name):
    """A DEF name without its escapes"""
    return re.sub(r"\\(.)", r"\1", name)


# =============================================================================
# LEF: class, size and signal pins of each master
# =============================================================================

def lef_tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    return re.sub(r"#[^\n]*", "", text).split()


def skip_to_end(tokens, at, name, path):
    while at + 1 < len(tokens):
        if tokens[at] == "END" and tokens[at + 1] == name:
            return at + 2
        at += 1
    raise Failure(f"{path}: no END {name}")


def skip_statement(tokens, at, path):
    while at < len(tokens):
        if tokens[at] == ";":
            return at + 1
        at += 1
    raise Failure(f"{path}: a statement has no ';' at its end")


def read_macro(tokens, at, name, path):
    macro = {"class": None, "size": None, "pins": {}}
    while at < len(tokens):
        word = tokens[at]
        if word == "END":
            if at + 1 < len(tokens) and tokens[at + 1] == name:
                break
            raise Failure(f"{path}: MACRO {name} ends at END {tokens[at + 1:at + 2]}")
        if word == "CLASS":
            end = tokens.index(";", at)
            macro["class"] = " ".join(tokens[at + 1:end])
            at = end + 1
        elif word == "SIZE":
            if tokens[at + 2] != "BY" or tokens[at + 4] != ";":
                raise Failure(f"{path}: MACRO {name} has an unparsed SIZE")
            macro["size"] = (Fraction(tokens[at + 1]), Fraction(tokens[at + 3]))
            at += 5
        elif word == "PIN":
            pin = tokens[at + 1]
            end = skip_to_end(tokens, at + 2, pin, path)
            body = tokens[at + 2:end]
            direction = body[body.index("DIRECTION") + 1] if "DIRECTION" in body else "INPUT"
            use = body[body.index("USE") + 1] if "USE" in body else "SIGNAL"
            if use not in ("POWER", "GROUND"):
                macro["pins"][pin] = direction
            at = end
        elif word == "OBS":
            at = tokens.index("END", at) + 1
        else:
            at = skip_statement(tokens, at, path)
    else:
        raise Failure(f"{path}: MACRO {name} has no END")
    if macro["class"] is None or macro["size"] is None:
        raise Failure(f"{path}: MACRO {name} has no {'CLASS' if macro['class'] is None else 'SIZE'}")
    return macro, at + 2


def read_lefs(paths):
    masters = {}
    for path in paths:
        tokens = lef_tokens(path)
        at = 0
        while at < len(tokens):
            word = tokens[at].upper()
            if word == "MACRO":
                name = tokens[at + 1]
                macro, at = read_macro(tokens, at + 2, name, path)
                known = masters.get(name)
                if known and (known["class"], known["size"]) != (macro["class"], macro["size"]):
                    raise Failure(f"MACRO {name} differs between {known['path']} and {path}")
                macro["path"] = path
                masters.setdefault(name, macro)
            elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                at = skip_to_end(tokens, at + 1, word, path)
            elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
                at = skip_to_end(tokens, at + 2, tokens[at + 1], path)
            elif word == "END":
                at += 2
            else:
                at = skip_statement(tokens, at, path)
    return masters


# =============================================================================
# DEF: components and the connections of each net
# =============================================================================

def section_lines(lines, at, keyword):
    """(line number, tokens) of each line of a section up to END keyword"""
    found = []
    while at < len(lines):
        text = lines[at].strip()
        at += 1
        if text == f"END {keyword}":
            return found, at
        if text and not text.startswith("#"):
            found.append((at, text))
    raise Failure(f"{keyword} has no END {keyword}")


def statements_of(found, keyword):
    """Statements '- ... ;' of a section as (first line number, tokens)"""
    result = []
    current = None
    for number, text in found:
        tokens = text.split()
        if current is None:
            if tokens[0] != "-":
                raise Failure(f"line {number}: unparsed line in {keyword}: {text[:80]}")
            current = (number, [])
        elif tokens[0] == "-":
            raise Failure(f"line {current[0]}: {keyword} statement without ';' before line {number}")
        current[1].extend(tokens)
        if tokens[-1] == ";":
            result.append(current)
            current = None
        elif ";" in tokens:
            raise Failure(f"line {number}: text after ';' in {keyword}: {text[:80]}")
    if current is not None:
        raise Failure(f"line {current[0]}: {keyword} statement without ';'")
    return result


def parse_component(number, tokens):
    def fail(why):
        raise Failure(f"line {number}: unparsed component ({why}): {' '.join(tokens)[:100]}")

    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";" or tokens[1] in MARKS or tokens[2] in MARKS:
        fail("not '- name master ... ;'")
    component = {"name": tokens[1], "master": tokens[2], "status": None}
    at = 3
    end = len(tokens) - 1
    while at < end:
        if tokens[at] != "+":
            fail(f"'{tokens[at]}' where '+' was expected")
        key = tokens[at + 1] if at + 1 < end else ""
        at += 2
        if key in ("PLACED", "FIXED", "COVER"):
            if at + 5 > end or tokens[at] != "(" or tokens[at + 3] != ")" or tokens[at + 4] not in ORIENTS:
                fail(f"{key} without '( x y ) orientation'")
            try:
                component["x"], component["y"] = int(tokens[at + 1]), int(tokens[at + 2])
            except ValueError:
                fail(f"{key} at a point that is not two integers")
            component["status"] = key
            at += 5
        elif key == "UNPLACED":
            component["status"] = key
        elif key == "SOURCE" and at < end and tokens[at] in SOURCES:
            at += 1
        elif key in ("EEQMASTER", "REGION", "MASKSHIFT") and at < end and tokens[at] not in MARKS:
            at += 1
        elif key == "WEIGHT" and at < end and tokens[at].isdigit():
            at += 1
        elif key == "HALO":
            at += 1 if at < end and tokens[at] == "SOFT" else 0
            if at + 4 > end or not all(re.fullmatch(r"-?\d+", value) for value in tokens[at:at + 4]):
                fail("HALO without four integers")
            at += 4
        elif key == "ROUTEHALO":
            if at + 3 > end:
                fail("ROUTEHALO without its three values")
            at += 3
        elif key == "PROPERTY":
            start = at
            while at < end and tokens[at] != "+":
                at += 1
            if at == start or (at - start) % 2:
                fail("PROPERTY without name and value pairs")
        else:
            fail(f"unknown field '+ {key}'")
    if component["status"] is None:
        fail("no placement status")
    return component


def parse_net_head(number, tokens):
    """A net's name and connections; the routing after the first '+' is
    passed over."""
    def fail(why):
        raise Failure(f"line {number}: unparsed net ({why}): {' '.join(tokens[:12])[:100]}")

    if len(tokens) < 3 or tokens[0] != "-" or tokens[1] in MARKS:
        fail("not '- name ...'")
    if tokens[1] == "MUSTJOIN":
        fail("MUSTJOIN nets are not read")
    connections = []
    at = 2
    while tokens[at] == "(":
        if at + 3 >= len(tokens):
            fail("a connection is cut short")
        instance, pin = tokens[at + 1], tokens[at + 2]
        close = at + 3
        if tokens[close] == "+" and tokens[close + 1] == "SYNTHESIZED":
            close += 2
        if tokens[close] != ")":
            fail(f"connection ( {instance} {pin} ... without ')'")
        if instance == "*":
            fail("wildcard connections are not read")
        connections.append((instance, pin))
        at = close + 1
    if tokens[at] not in ("+", ";"):
        fail(f"'{tokens[at]}' after the connections")
    return tokens[1], connections


def head_end(tokens, depth):
    """Index of the first '+' or ';' outside a connection, and the depth of
    parentheses after the tokens"""
    for index, token in enumerate(tokens):
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token in ("+", ";") and depth == 0:
            return index, 0
    return None, depth


def read_nets(lines, at, declared):
    """Nets as name -> connections. Only each statement's head is tokenized,
    because routing is most of the file."""
    nets = {}
    head = None
    routing = False
    depth = 0
    while at < len(lines):
        text = lines[at].strip()
        at += 1
        if not text or text.startswith("#"):
            continue
        if text == "END NETS":
            if head is not None or routing:
                raise Failure(f"line {at}: NETS ends inside a statement")
            break
        if routing:
            if text.startswith("- "):
                raise Failure(f"line {at}: net statement without ';' before this line")
            routing = not text.endswith(";")
            continue
        tokens = text.split()
        if head is None:
            if tokens[0] != "-":
                raise Failure(f"line {at}: unparsed line in NETS: {text[:80]}")
            head = (at, [])
        elif tokens[0] == "-":
            raise Failure(f"line {head[0]}: net statement without ';' before line {at}")
        cut, depth = head_end(tokens, depth)
        if cut is not None:
            head[1].extend(tokens[:cut + 1])
            name, connections = parse_net_head(head[0], head[1])
            if name in nets:
                raise Failure(f"line {head[0]}: net {name} given twice")
            nets[name] = connections
            routing = not text.endswith(";")
            head = None
        else:
            head[1].extend(tokens)
    else:
        raise Failure("NETS has no END NETS")
    if head is not None:
        raise Failure(f"line {head[0]}: net statement without ';'")
    if len(nets) != declared:
        raise Failure(f"NETS declares {declared} nets and holds {len(nets)}")
    return nets, at


def read_def(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    design = {"path": path, "units": None, "components": None, "nets": None}
    at = 0
    ended = False
    while at < len(lines):
        text = lines[at].strip()
        at += 1
        if not text or text.startswith("#"):
            continue
        keyword = text.split()[0]
        if text == "END DESIGN":
            ended = True
            break
        head = re.fullmatch(r"(\w+) (\d+) ;", text)
        if keyword == "UNITS":
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if not match:
                raise Failure(f"line {at}: unparsed units: {text}")
            design["units"] = int(match.group(1))
        elif keyword in STATEMENTS:
            while not lines[at - 1].rstrip().endswith(";"):
                if at >= len(lines):
                    raise Failure(f"line {at}: {keyword} statement without ';'")
                at += 1
        elif keyword == "COMPONENTS" and head:
            found, at = section_lines(lines, at, keyword)
            entries = statements_of(found, keyword)
            if len(entries) != int(head.group(2)):
                raise Failure(f"COMPONENTS declares {head.group(2)} components and holds {len(entries)}")
            design["components"] = [parse_component(number, tokens) for number, tokens in entries]
        elif keyword == "NETS" and head:
            design["nets"], at = read_nets(lines, at, int(head.group(2)))
        elif keyword in SKIPPED and (head or keyword == "PROPERTYDEFINITIONS"):
            _, at = section_lines(lines, at, keyword)
        else:
            raise Failure(f"line {at}: unparsed line: {text[:80]}")
    if not ended:
        raise Failure(f"{path} has no END DESIGN: the file is cut short")
    for section in ("units", "components", "nets"):
        if design[section] is None:
            raise Failure(f"{path} has no {section.upper()}")
    names = [component["name"] for component in design["components"]]
    if len(set(names)) != len(names):
        raise Failure(f"{path} names a component twice")
    return design


# =============================================================================
# Classes
# =============================================================================

def kind_of_master(macro):
    """flop, latch, tie, clock gate, buffer (one input, one output) or logic"""
    pins = macro["pins"]
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    if "CLK" in pins and "Q" in pins:
        return "flop"
    if "GCLK" in pins:
        return "clock gate"
    if "Q" in pins and ("GATE" in pins or "GATE_N" in pins):
        return "latch"
    if outputs and not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    return "logic"


def origin_of(name):
    for origin, pattern in ORIGINS:
        if pattern.match(name):
            return origin
    return "other names"


def unit_of_name(name):
    """(unit, lane) from the name; unit None for a name without hierarchy
    that synthesis or the layout gave"""
    parts = re.split(r"[./]", name)
    if parts[0] == "u_core":
        if len(parts) < 3:
            return "u_core", None
        lane = LANE.match(parts[1])
        if lane:
            return "lane", f"lane[{lane.group(1)}]"
        return parts[1], None
    if len(parts) == 1 and UNNAMED.match(name):
        return None, None
    return "top", None


def classify(design, masters):
    """One record per component: line, group, in area, area, unit."""
    components = design["components"]
    by_name = {component["name"]: component for component in components}
    pins_of = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                if instance not in by_name:
                    raise Failure(f"net {net} connects {instance}, which is not a component")
                pins_of[instance][pin] = net
    missing = sorted({component["master"] for component in components} - masters.keys())
    if missing:
        raise Failure(f"no LEF gives the master{'s' if len(missing) > 1 else ''} {', '.join(missing[:6])}")

    records = {}
    for component in components:
        name, master = component["name"], component["master"]
        macro = masters[master]
        width, height = macro["size"]
        area = width * height
        record = {"name": name, "plain": plain(name), "master": master, "area": area, "loads": 0}
        if component["status"] == "UNPLACED":
            raise Failure(f"{name} ({master}) is not placed")
        if macro["class"] not in IN_AREA:
            for line, classes in APART:
                if macro["class"] in classes:
                    record.update(line=line, group="apart", inside=False)
                    break
            else:
                raise Failure(f"{name}: master {master} of class {macro['class']}, which the rule does not place")
        else:
            record["inside"] = True
        records[name] = record
    for record in records.values():
        if record["inside"]:
            place_cell(record, masters, records, pins_of, design["nets"])
    attribute_units(records, pins_of, design["nets"])
    return records


def place_cell(record, masters, records, pins_of, nets):
    name, master, text = record["name"], record["master"], record["plain"]
    macro = masters[master]
    kind = kind_of_master(macro)
    if SPARE.match(text):
        spare_kind = {"flop": flop_line(name, master, macro, pins_of, nets), "latch": f"latches {master}",
                      "tie": "ties", "buffer": "buffers and inverters", "clock gate": f"clock gates {master}",
                      "logic": "logic"}[kind]
        if macro["class"] == "CORE ANTENNACELL":
            spare_kind = "antenna diodes"
        record.update(group="spares", line=f"spares, {spare_kind}")
    elif macro["class"] == "CORE ANTENNACELL":
        record.update(group="antenna", line="antenna diodes")
    elif kind == "tie":
        tie_kind, loads = kind_of_tie(record, macro, records, pins_of, nets, masters)
        record.update(group="ties", line=f"ties, {tie_kind}", loads=loads)
    elif kind == "flop":
        record.update(group="flops", line=flop_line(name, master, macro, pins_of, nets))
    elif SCAN.match(text):
        record.update(group="scan", line="scan lockup latches and output gates")
    elif kind == "latch":
        record.update(group="flops", line=f"latches {master}")
    elif kind == "clock gate":
        record.update(group="clock", line=f"clock gates {master}")
    elif kind == "buffer":
        record.update(group="buffers and inverters", line=f"buffers and inverters, {origin_of(text)}")
    else:
        record.update(group="logic", line=f"logic, {origin_of(text)}")


def flop_line(name, master, macro, pins_of, nets):
    if "Q_N" not in macro["pins"]:
        return f"flops {master} (no Q_N)"
    net = pins_of[name].get("Q_N")
    used = net is not None and len(nets[net]) > 1
    return f"flops {master}, Q_N {'drives a load' if used else 'open'}"


def kind_of_tie(record, macro, records, pins_of, nets, masters):
    """The kind of load that most of a tie's loads are, and its load count"""
    name = record["name"]
    loads = []
    for pin, direction in macro["pins"].items():
        net = pins_of[name].get(pin)
        if direction == "OUTPUT" and net:
            loads.extend(connection for connection in nets[net] if connection != (name, pin))
    if REVISION.match(record["plain"]):
        return "REVISION", len(loads)
    if not loads:
        return "no load", 0
    kinds = collections.Counter()
    for instance, pin in loads:
        if instance == "PIN":
            kinds["top-level port"] += 1
            continue
        load = records[instance]
        macro_of_load = masters[load["master"]]
        kind = kind_of_master(macro_of_load)
        if macro_of_load["class"].startswith("BLOCK"):
            kinds["macro pin"] += 1
        elif SPARE.match(load["plain"]):
            kinds["spare"] += 1
        elif kind == "latch" and SCAN.match(load["plain"]):
            kinds["lockup latch"] += 1
        elif kind == "flop" and pin in FLOP_PINS:
            kinds[FLOP_PINS[pin]] += 1
        else:
            kinds["logic input"] += 1
    best = max(kinds.items(), key=lambda item: (item[1], -TIE_KINDS.index(item[0])))
    return best[0], len(loads)


def attribute_units(records, pins_of, nets):
    """Units from names, then from the nets for cells named without
    hierarchy. Macros and pads seed the nets as well as cells do."""
    label = {}
    pending = set()
    for name, record in records.items():
        unit, lane = unit_of_name(record["plain"])
        if unit is None:
            if record["inside"]:
                pending.add(name)
            record["by"] = "nets"
        else:
            label[name] = lane or unit
            record["by"] = "name"
    neighbours = collections.defaultdict(list)
    for connections in nets.values():
        instances = [instance for instance, _ in connections if instance != "PIN"]
        if 1 < len(instances) <= FANOUT_LIMIT:
            for instance in instances:
                if instance in pending:
                    neighbours[instance].extend(other for other in instances if other != instance)
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter(label[other] for other in neighbours[name] if other in label)
            if votes:
                found[name] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
        if not found:
            break
        label.update(found)
        pending -= found.keys()
    for name, record in records.items():
        unit = label.get(name, "unattributed")
        record["lane"] = unit if unit.startswith("lane[") else None
        record["unit"] = "lane" if record["lane"] else unit


# =============================================================================
# Tables
# =============================================================================

def line_order(line):
    """Classes in the order of the table, then by name"""
    prefixes = ["flops ", "latches ", "ties, ", "clock gates ", "buffers and inverters, ",
                "scan ", "logic, ", "spares, ", "antenna diodes"]
    ties = [f"ties, {kind}" for kind in TIE_KINDS]
    for rank, prefix in enumerate(prefixes):
        if line.startswith(prefix):
            detail = line[len(prefix):]
            if line in ties:
                return (0, rank, ties.index(line), line)
            if detail in ORIGIN_ORDER:
                return (0, rank, ORIGIN_ORDER.index(detail), line)
            return (0, rank, 0, line)
    apart = [name for name, _ in APART]
    return (1, apart.index(line) if line in apart else len(apart), 0, line)


def summarize(records):
    lines = collections.OrderedDict()
    for record in records.values():
        entry = lines.setdefault(record["line"], {"count": 0, "area": Fraction(0), "loads": 0,
                                                  "inside": record["inside"], "units": collections.Counter()})
        entry["count"] += 1
        entry["area"] += record["area"]
        entry["loads"] += record["loads"]
        if record["inside"]:
            entry["units"][record["unit"]] += record["area"]
    # The tie kinds are shown even when empty, so that revisions line up
    for kind in TIE_KINDS[:8]:
        lines.setdefault(f"ties, {kind}", {"count": 0, "area": Fraction(0), "loads": 0, "inside": True,
                                           "units": collections.Counter()})
    ordered = collections.OrderedDict((line, lines[line]) for line in sorted(lines, key=line_order))
    return ordered


def unit_rows(records):
    units = {}
    for record in records.values():
        if not record["inside"]:
            continue
        for key in filter(None, (record["unit"], record["lane"])):
            entry = units.setdefault(key, {"count": 0, "area": Fraction(0), "named": Fraction(0),
                                           "groups": collections.Counter()})
            entry["count"] += 1
            entry["area"] += record["area"]
            if record["by"] == "name":
                entry["named"] += record["area"]
            entry["groups"][record["group"]] += record["area"]
    tail = ["top", "unattributed"]
    main = sorted((unit for unit in units if not unit.startswith("lane[") and unit not in tail),
                  key=lambda unit: -units[unit]["area"])
    ordered = []
    for unit in main + [unit for unit in tail if unit in units]:
        ordered.append(unit)
        if unit == "lane":
            ordered.extend(sorted((key for key in units if key.startswith("lane[")),
                                  key=lambda key: int(key[5:-1])))
    return [(unit, units[unit]) for unit in ordered]


def number(value, places=2):
    return f"{float(value):,.{places}f}"


def share(part, whole, places=2):
    return f"{100 * float(part) / float(whole):.{places}f}" if whole else ""


def report_rows(lines, units, total):
    """Rows of the one table: the classes, their sum, the lines apart, then
    the units"""
    header = ["Line", "In", "Count", "Area (um2)", "% of cell area", "Loads", "Largest units or split"]
    rows = []
    inside = [(line, entry) for line, entry in lines.items() if entry["inside"]]
    apart = [(line, entry) for line, entry in lines.items() if not entry["inside"]]
    for line, entry in inside:
        largest = sorted(entry["units"].items(), key=lambda item: -item[1])[:3]
        detail = ", ".join(f"{unit} {share(area, entry['area'], 1)}%" for unit, area in largest if area)
        loads = f"{entry['loads']:,}" if line.startswith("ties, ") else ""
        rows.append([line, "yes", f"{entry['count']:,}", number(entry["area"]), share(entry["area"], total),
                     loads, detail])
    count = sum(entry["count"] for _, entry in inside)
    rows.append(["cell area (CORE and CORE ANTENNACELL)", "sum", f"{count:,}", number(total, 4), "100.00", "", ""])
    for line, entry in apart:
        rows.append([line, "no", f"{entry['count']:,}", number(entry["area"]), "", "", ""])
    for unit, entry in units:
        split = ", ".join(f"{group} {share(area, entry['area'], 1)}%"
                          for group, area in sorted(entry["groups"].items(), key=lambda item: -item[1]) if area)
        by_nets = entry["area"] - entry["named"]
        label = f"  unit {unit}" if unit.startswith("lane[") else f"unit {unit}"
        rows.append([label, "yes", f"{entry['count']:,}", number(entry["area"]), share(entry["area"], total), "",
                     f"{number(by_nets)} um2 by nets; {split}"])
    return header, rows


def text_table(header, rows, separator_after=(), numeric=(2, 3, 4, 5)):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]

    def cell(index, value):
        return str(value).rjust(widths[index]) if index in numeric else str(value).ljust(widths[index])

    out = ["  ".join(cell(index, value) for index, value in enumerate(header)).rstrip(),
           "  ".join("-" * width for width in widths)]
    for at, row in enumerate(rows):
        out.append("  ".join(cell(index, value) for index, value in enumerate(row)).rstrip())
        if at in separator_after:
            out.append("  ".join("-" * width for width in widths))
    return "\n".join(out)


def rst_table(header, rows):
    """A simple table; a cell may not be empty in its first column"""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(value).ljust(widths[index])
                        for index, value in enumerate(row)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def compare_rows(before, after, names):
    header = ["Line", f"{names[0]} count", f"{names[0]} area (um2)", f"{names[1]} count",
              f"{names[1]} area (um2)", "Change (um2)", "Change (%)"]
    keys = sorted(set(before) | set(after), key=line_order)
    empty = {"count": 0, "area": Fraction(0), "inside": True}
    rows = []
    sums = [[0, Fraction(0)], [0, Fraction(0)]]
    for key in keys:
        first, second = before.get(key, empty), after.get(key, empty)
        inside = first["inside"] if key in before else second["inside"]
        if not inside:
            continue
        for at, entry in enumerate((first, second)):
            sums[at][0] += entry["count"]
            sums[at][1] += entry["area"]
        rows.append(change_row(key, first, second))
    rows.append(change_row("cell area", {"count": sums[0][0], "area": sums[0][1]},
                           {"count": sums[1][0], "area": sums[1][1]}))
    for key in keys:
        if not (before.get(key) or after.get(key))["inside"]:
            rows.append(change_row(f"{key} (apart)", before.get(key, empty), after.get(key, empty)))
    return header, rows


def change_row(key, first, second):
    difference = second["area"] - first["area"]
    if first["area"]:
        percent = f"{100 * float(difference) / float(first['area']):+.2f}"
    else:
        percent = "new" if second["area"] else ""
    return [key, f"{first['count']:,}", number(first["area"]), f"{second['count']:,}", number(second["area"]),
            f"{float(difference):+,.2f}", percent]


# =============================================================================
# Register notes
# =============================================================================

def constant_flops(records, design):
    """Flops (spares apart) whose D input is on a tie's net, by name"""
    ties = {name for name, record in records.items() if record.get("group") == "ties"}
    found = set()
    for connections in design["nets"].values():
        if any(instance in ties for instance, _ in connections):
            found.update(instance for instance, pin in connections
                         if pin == "D" and records[instance].get("group") == "flops")
    return sorted(found)


def register_notes(records, design):
    constant = constant_flops(records, design)
    area = sum((records[name]["area"] for name in constant), Fraction(0))
    notes = [f"Flops with D on a tie's net, spares apart: {len(constant):,} ({number(area)} um2). "
             "Reset synchronizers are among them, since their first stage takes a constant D by design."]
    notes += [f"    {plain(name)}" for name in constant[:20]]
    if len(constant) > 20:
        notes.append(f"    and {len(constant) - 20} more")
    notes.append("Duplicate registers are not reported. The routed DEF holds repair buffers between a register "
                 "and its source, and the synthesized netlist is not read.")
    return notes


# =============================================================================
# Main
# =============================================================================

def kit_lefs():
    paths = []
    for pattern in KIT_LEFS:
        found = sorted(glob.glob(os.path.join(KIT, pattern)))
        if not found:
            raise Failure(f"no LEF matches {os.path.join(KIT, pattern)}")
        paths.extend(found)
    return paths


def report(path, masters):
    design = read_def(path)
    records = classify(design, masters)
    lines = summarize(records)
    total = sum((entry["area"] for entry in lines.values() if entry["inside"]), Fraction(0))
    count = sum(entry["count"] for entry in lines.values() if entry["inside"])
    return design, records, lines, total, count


def main(arguments):
    parser = argparse.ArgumentParser(add_help=True)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--name", default=None)
    parser.add_argument("--expect-area", type=float)
    parser.add_argument("--expect-cells", type=int)
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--against")
    parser.add_argument("--against-name", default=None)
    options = parser.parse_args(arguments)
    name = options.name or os.path.basename(options.def_path)

    masters = read_lefs(kit_lefs() + options.lef)
    design, records, lines, total, count = report(options.def_path, masters)
    units = unit_rows(records)
    header, rows = report_rows(lines, units, total)
    inside_lines = sum(1 for entry in lines.values() if entry["inside"])
    apart_lines = len(lines) - inside_lines
    components = len(design["components"])
    counted = sum(entry["count"] for entry in lines.values())
    if counted != components:
        raise Failure(f"{counted} components in the table, {components} in the DEF")

    notes = register_notes(records, design)
    verdict, status = check(total, count, options)

    print(f"Cell area of {name} ({options.def_path})")
    print(f"Components read: {components:,}, every one in a line below. Cells in the cell area: {count:,}")
    print()
    print(text_table(header, rows, separator_after=(inside_lines - 1, inside_lines, inside_lines + apart_lines)))
    print()
    print("\n".join(notes))

    comparison = None
    if options.against:
        other_name = options.against_name or os.path.basename(options.against)
        other_lines = report(options.against, masters)[2]
        comparison = compare_rows(lines, other_lines, (name, other_name))
        print()
        print(f"{name} against {other_name} ({options.against}), cell area by class")
        print()
        total_at = [row[0] for row in comparison[1]].index("cell area")
        print(text_table(*comparison, separator_after=(total_at - 1, total_at), numeric=range(1, 7)))

    if options.csv:
        write_csv(options.csv, lines, units, total, comparison)
    if options.rst:
        write_rst(options.rst, options.def_path, name, header, rows, notes, verdict, comparison)
    print()
    print(verdict)
    return status


def check(total, count, options):
    """The verdict line and exit status"""
    if options.expect_cells is not None and count != options.expect_cells:
        return f"AREA REPORT FAIL: {count:,} cells in the cell area, {options.expect_cells:,} expected", 1
    if options.expect_area is None:
        return f"AREA REPORT: cell area {float(total):,.4f} um2 in {count:,} cells (no expected area given)", 0
    if abs(float(total) - options.expect_area) > TOLERANCE:
        return (f"AREA REPORT FAIL: cell area {float(total):,.4f} um2, {options.expect_area:,.4f} um2 expected "
                f"(off by {float(total) - options.expect_area:+,.4f} um2, {TOLERANCE} um2 allowed)"), 1
    return f"AREA REPORT PASS: cell area {float(total):,.4f} um2 in {count:,} cells, as expected", 0


def write_csv(path, lines, units, total, comparison):
    columns = sorted({unit for entry in lines.values() for unit in entry["units"]})
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["section", "line", "in_cell_area", "count", "area_um2", "percent", "loads", "by_nets_um2"]
                        + [f"unit_{unit}_um2" for unit in columns])
        for line, entry in lines.items():
            writer.writerow(["class", line, "yes" if entry["inside"] else "no", entry["count"],
                             f"{float(entry['area']):.4f}", share(entry["area"], total) if entry["inside"] else "",
                             entry["loads"] if line.startswith("ties, ") else "", ""]
                            + [f"{float(entry['units'][unit]):.4f}" for unit in columns])
        writer.writerow(["total", "cell area", "sum", sum(entry["count"] for entry in lines.values()
                                                          if entry["inside"]),
                         f"{float(total):.4f}", "100.00", "", ""] + ["" for _ in columns])
        for unit, entry in units:
            writer.writerow(["unit", unit, "yes", entry["count"], f"{float(entry['area']):.4f}",
                             share(entry["area"], total), "", f"{float(entry['area'] - entry['named']):.4f}"]
                            + ["" for _ in columns])
        if comparison:
            for row in comparison[1]:
                writer.writerow(["against", row[0]] + [value.replace(",", "") for value in row[1:]])


def write_rst(path, def_path, name, header, rows, notes, verdict, comparison):
    out = [f".. Generated by checks/area_report.py from {def_path}. Not to be edited by hand.",
           f".. {verdict}", "",
           f"The cell area of {name} is broken down by class of cell, then by unit, in the following table. "
           "Lines marked yes are in the cell area and sum to it, and the others are listed apart. "
           "A cell named without hierarchy takes the unit of most cells on its nets, and the area so "
           "attributed is given for each unit.", "", rst_table(header, rows), ""]
    names = [note for note in notes if note.startswith("    ")]
    out += [notes[0], ""]
    if names:
        out += ["::", ""] + names + [""]
    out += [note for note in notes[1:] if note not in names] + [""]
    if comparison:
        out += ["The cell area by class is compared in the following table.", "",
                rst_table(*comparison), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Failure as failure:
        print(f"AREA REPORT FAIL: {failure}")
        sys.exit(1)
