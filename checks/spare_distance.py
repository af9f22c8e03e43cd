#!/usr/bin/env python3
# =============================================================================
# spare_distance.py: distance from each cell site to a spare group
# =============================================================================
"""Reads the rows, components and placement blockages of a DEF, and the
sizes of its cells and sites from LEF files. A standard-cell site is a site
of a row that no macro (with its halo) or hard placement blockage covers;
sites in soft channels count, because buffers go there. A spare group is
every instance named spare_gNN_*, and its centre is the centre of the box
around them. Prints the largest Euclidean distance from a site's centre to
the nearest group's centre, and where it lies, and fails above the limit.

Usage: spare_distance.py [--limit UM] DEF LEF..."""

import re
import sys

import numpy

SPARE = re.compile(r"^spare_g(\d+)_")

# Sections read here, and sections passed over whole
READ = {"COMPONENTS", "BLOCKAGES", "NETS"}
PASSED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
          "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "SLOTS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
              "GCELLGRID", "DIEAREA"}
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO", "WEIGHT",
                  "REGION", "EEQMASTER", "MASKSHIFT", "PROPERTY"}
TURNED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


# =============================================================================
# LEF: cell and site sizes
# =============================================================================

def read_lef(paths):
    """Cell name -> (class, width, height) and site name -> (width, height),
    in um."""
    cells, sites = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                raise Unreadable(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                kind_of = re.search(r"\bCLASS\s+(\w+)", body)
                cells[name] = (kind_of.group(1) if kind_of else "CORE", width, height)
    return cells, sites


# =============================================================================
# DEF
# =============================================================================

def statements(lines, start, end_keyword):
    """The statements '- ... ;' of a section up to END end_keyword, each as
    (line number, text), and the index after the END line."""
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
    component = {"name": name, "cell": cell, "status": "UNPLACED", "halo": (0, 0, 0, 0)}
    for part in filter(None, (part.strip() for part in rest.split("+"))):
        key = part.split()[0]
        if key not in COMPONENT_KEYS:
            raise Unreadable(f"line {number}: unknown component field {key} of {name}")
        placed = re.match(r"^(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)$", part)
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)), y=int(placed.group(3)),
                             orient=placed.group(4))
        elif key in ("PLACED", "FIXED", "COVER"):
            raise Unreadable(f"line {number}: unparsed placement of {name}: {part}")
        halo = re.match(r"^HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)$", part)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        elif key == "HALO":
            raise Unreadable(f"line {number}: unparsed halo of {name}: {part}")
    return component


def parse_blockage(number, text):
    """A placement blockage as (soft, [rects]); None for a routing blockage"""
    if text.startswith("- LAYER "):
        return None
    if not text.startswith("- PLACEMENT"):
        raise Unreadable(f"line {number}: unparsed blockage: {text[:60]}")
    rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not rects or "POLYGON" in text:
        raise Unreadable(f"line {number}: placement blockage without a rectangle: {text[:60]}")
    soft = bool(re.search(r"\+ (SOFT|PARTIAL)\b", text))
    return soft, [tuple(int(value) for value in rect) for rect in rects]


def parse_net(number, text):
    match = re.match(r"^- (\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)(.*);$", text)
    if not match:
        raise Unreadable(f"line {number}: unparsed net: {text[:60]}")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)", match.group(2))
    return match.group(1), pins


def read_def(path, read_nets=False):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    design = {"units": None, "rows": [], "components": None, "blockages": [], "nets": None, "ended": False}
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        index += 1
        if not text or text.startswith("#"):
            continue
        keyword = text.split()[0]
        if text == "END DESIGN":
            design["ended"] = True
            break
        if keyword == "UNITS":
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
            if not match:
                raise Unreadable(f"line {index}: unparsed units: {text}")
            design["units"] = int(match.group(1))
        elif keyword == "ROW":
            match = re.match(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", text)
            if not match:
                raise Unreadable(f"line {index}: unparsed row: {text}")
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
        elif keyword in STATEMENTS:
            while not lines[index - 1].rstrip().endswith(";"):
                if index >= len(lines):
                    raise Unreadable(f"{keyword} statement has no end")
                index += 1
        elif keyword in READ:
            match = re.match(rf"^{keyword} (\d+) ;$", text)
            if not match:
                raise Unreadable(f"line {index}: unparsed section head: {text}")
            if keyword == "NETS" and not read_nets:
                index = skip_section(lines, index, keyword)
                continue
            found, index = statements(lines, index, keyword)
            if len(found) != int(match.group(1)):
                raise Unreadable(f"{keyword} declares {match.group(1)} entries and holds {len(found)}")
            if keyword == "COMPONENTS":
                design["components"] = [parse_component(*entry) for entry in found]
            elif keyword == "BLOCKAGES":
                design["blockages"] = [item for item in (parse_blockage(*entry) for entry in found) if item]
            else:
                design["nets"] = dict(parse_net(*entry) for entry in found)
        elif keyword in PASSED:
            index = skip_section(lines, index, keyword)
        else:
            raise Unreadable(f"line {index}: unparsed section {keyword}")
    if not design["ended"]:
        raise Unreadable("no END DESIGN: the file is cut short")
    for what, missing in (("UNITS", design["units"] is None), ("ROW", not design["rows"]),
                          ("COMPONENTS", design["components"] is None),
                          ("NETS", read_nets and design["nets"] is None)):
        if missing:
            raise Unreadable(f"no {what} in {path}")
    return design


def skip_section(lines, index, keyword):
    while index < len(lines):
        index += 1
        if lines[index - 1].strip() == f"END {keyword}":
            return index
    raise Unreadable(f"{keyword} has no END")


# =============================================================================
# Geometry
# =============================================================================

def footprint(component, cells, units):
    """Box of a placed component in database units"""
    if component["cell"] not in cells:
        raise Unreadable(f"no LEF for {component['cell']} of {component['name']}")
    kind, width, height = cells[component["cell"]]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["x"], component["y"]
    return x, y, x + round(width * units), y + round(height * units)


def spare_groups(design, cells):
    """Group name -> (centre x, centre y, cells) in database units"""
    boxes = {}
    for component in design["components"]:
        match = SPARE.match(component["name"])
        if not match:
            continue
        if component["status"] == "UNPLACED":
            raise Unreadable(f"spare {component['name']} is not placed")
        boxes.setdefault(f"spare_g{match.group(1)}", []).append(footprint(component, cells, design["units"]))
    groups = {}
    for name, parts in boxes.items():
        x0, y0 = min(box[0] for box in parts), min(box[1] for box in parts)
        x1, y1 = max(box[2] for box in parts), max(box[3] for box in parts)
        groups[name] = ((x0 + x1) / 2, (y0 + y1) / 2, len(parts))
    return groups


def covers(design, cells):
    """Boxes that take sites away: macros with their halos, hard blockages"""
    boxes = []
    for component in design["components"]:
        if component["status"] == "UNPLACED":
            continue
        if component["cell"] not in cells:
            raise Unreadable(f"no LEF for {component['cell']} of {component['name']}")
        if cells[component["cell"]][0] == "BLOCK":
            x0, y0, x1, y1 = footprint(component, cells, design["units"])
            left, bottom, right, top = component["halo"]
            boxes.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    for soft, rects in design["blockages"]:
        if not soft:
            boxes.extend((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) for x0, y0, x1, y1 in rects)
    return boxes


def farthest_site(design, sites, boxes, groups):
    """Site count, and the largest distance with its site centre and group"""
    centres = numpy.array([(x, y) for x, y, count in groups.values()], dtype=float)
    names = list(groups)
    count = 0
    worst = (-1.0, None, None)
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise Unreadable(f"no LEF for site {site}")
        width = round(sites[site][0] * design["units"])
        height = round(sites[site][1] * design["units"])
        for row in range(count_y):
            row_y = y + row * step_y
            left = x + step_x * numpy.arange(count_x)
            free = numpy.ones(count_x, dtype=bool)
            for x0, y0, x1, y1 in boxes:
                if y0 < row_y + height and row_y < y1:
                    free &= ~((left < x1) & (left + width > x0))
            if not free.any():
                continue
            site_x = left[free] + width / 2
            site_y = row_y + height / 2
            distance = numpy.hypot(site_x[:, None] - centres[None, :, 0], site_y - centres[None, :, 1])
            nearest = distance.argmin(axis=1)
            least = distance[numpy.arange(len(site_x)), nearest]
            far = least.argmax()
            count += len(site_x)
            if least[far] > worst[0]:
                worst = (least[far], (site_x[far], site_y), names[nearest[far]])
    return count, worst


# =============================================================================
# Verdict
# =============================================================================

def main(arguments):
    limit = 160.0
    if arguments[:1] == ["--limit"]:
        limit = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 2:
        print("CHECK FAIL usage: spare_distance.py [--limit UM] DEF LEF...")
        return 1
    try:
        cells, sites = read_lef(arguments[1:])
        design = read_def(arguments[0])
        groups = spare_groups(design, cells)
        if not groups:
            print(f"CHECK FAIL no spare group (spare_gNN_*) in {arguments[0]}")
            return 1
        boxes = covers(design, cells)
        count, (distance, site, group) = farthest_site(design, sites, boxes, groups)
    except Unreadable as error:
        print(f"CHECK FAIL {error}")
        return 1
    if count == 0:
        print("CHECK FAIL no standard-cell site found")
        return 1

    units = design["units"]
    sizes = sorted({cells for x, y, cells in groups.values()})
    print(f"{count} standard-cell sites in {len(design['rows'])} rows, {len(groups)} spare groups "
          f"of {', '.join(str(size) for size in sizes)} cells")
    centre_x, centre_y, _ = groups[group]
    where = (f"{distance / units:.1f} um at ({site[0] / units:.2f}, {site[1] / units:.2f}) um, "
             f"nearest group {group} at ({centre_x / units:.2f}, {centre_y / units:.2f}) um")
    if distance / units > limit:
        print(f"FAIL largest distance {where}")
        print(f"CHECK FAIL a standard-cell site lies {distance / units:.1f} um from the nearest spare group, "
              f"over {limit:.1f} um")
        return 1
    print(f"largest distance {where}")
    print(f"CHECK PASS every standard-cell site lies within {limit:.1f} um of a spare group")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
