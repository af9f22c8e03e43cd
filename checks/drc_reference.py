#!/usr/bin/env python3
# =============================================================================
# drc_reference.py: reference layouts of kit cells and abutted pairs
# =============================================================================

# Usage: drc_reference.py OUTDIR [CASE...]
#        drc_reference.py OUTDIR --name NAME --place LIBRARY:CELL@X,Y[,ANGLE[,mx]]...
#        drc_reference.py OUTDIR --name NAME --from-gds GDS --window X0,Y0,X1,Y1
#
# Each case is one kit cell, or a few kit cells abutted as the chip places
# them, read from the kit's GDS by name and written alone to OUTDIR/CASE.gds
# with the top cell CASE. Positions are in um, the first cell at the origin,
# and mx mirrors a cell about the x axis before it is turned (MX in DEF).
# The bond pad is the flow platform's bondpad_70x70, the cell that the
# chip's stream merges; the kit itself draws bond pads only as a PCell.
#
# --from-gds takes the places of the pad ring cells (the kit's pad cells and
# pad fillers, and the bond pads) that a chip's top cell holds in the
# window, in um, and draws those cells from the kit's GDS at the same
# places, so that the reference is the chip's own arrangement of kit cells
# in the chip's frame, without its wiring, fill or core.
#
# Exits 1 on an unknown case or library, a cell its library lacks, a cell
# that abuts none of the others, or a window that holds no pad ring cell.

import argparse
import os
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "gds")
LIBRARIES = {
    "io":      os.path.join(KIT, "sg13g2_io", "gds", "sg13g2_io.gds"),
    "stdcell": os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    "sram":    os.path.join(KIT, "sg13g2_sram", "gds"),
    "bondpad": os.path.join(PLATFORM, "bondpad_70x70.gds"),
}

# Pad cells and their bond pads
# The bond pad lies 5 um in from the pad cell's west edge and below its
# outer edge, as pads.tcl places it on every side. In the compact die every
# pad cell has a 2 um filler on its west side and one of 2 or 20 um on its
# east side.
PADS = ["In", "Out4mA", "Out30mA", "Vdd", "Vss", "IOVdd", "IOVss"]
CASES = {"bondpad": ["bondpad:bondpad_70x70@0,0"]}
for pad in PADS:
    CASES[f"pad_{pad.lower()}"] = [f"io:sg13g2_IOPad{pad}@0,0"]
    CASES[f"pad_{pad.lower()}_bondpad"] = [f"io:sg13g2_IOPad{pad}@0,0", "bondpad:bondpad_70x70@5,-70"]
CASES["pad_in_bondpad_fillers"] = ["io:sg13g2_Filler400@-2,0", "io:sg13g2_IOPadIn@0,0",
                                   "io:sg13g2_Filler4000@80,0", "bondpad:bondpad_70x70@5,-70"]
# Release 1.3's die spreads the pads further: 2 and 1 um fillers between
# pad cells 3 um apart on the south edge, 20 and 5 um fillers elsewhere.
CASES["pad_in_bondpad_fillers_south"] = ["io:sg13g2_Filler400@-3,0", "io:sg13g2_Filler200@-1,0",
                                         "io:sg13g2_IOPadIn@0,0", "io:sg13g2_Filler400@80,0",
                                         "io:sg13g2_Filler200@82,0", "bondpad:bondpad_70x70@5,-70"]
CASES["pad_in_bondpad_fillers_side"] = ["io:sg13g2_Filler4000@-25,0", "io:sg13g2_Filler1000@-5,0",
                                        "io:sg13g2_IOPadIn@0,0", "io:sg13g2_Filler4000@80,0",
                                        "io:sg13g2_Filler1000@100,0", "bondpad:bondpad_70x70@5,-70"]
# Revision B0's south edge: pad cells one site apart, a 1 um filler between
# each two, with the neighbours on both sides and their bond pads.
for pad in ["In", "Out4mA", "Vdd", "Vss", "IOVdd", "IOVss"]:
    CASES[f"pad_{pad.lower()}_b0_south"] = [
        "io:sg13g2_IOPadIn@-81,0", "io:sg13g2_Filler200@-1,0", f"io:sg13g2_IOPad{pad}@0,0",
        "io:sg13g2_Filler200@80,0", "io:sg13g2_IOPadOut4mA@81,0",
        "bondpad:bondpad_70x70@-76,-70", "bondpad:bondpad_70x70@5,-70", "bondpad:bondpad_70x70@86,-70"]

# SRAM macros, and the loop-state macro as the facing stack turns it
for macro in ["1P_256x32", "1P_256x64", "2P_256x32"]:
    CASES[f"sram_{macro.lower()}"] = [f"sram:RM_IHPSG13_{macro}_c2_bm_bist@0,0"]
CASES["sram_2p_256x32_mx"] = ["sram:RM_IHPSG13_2P_256x32_c2_bm_bist@0,0,0,mx"]
CASES["sram_2p_256x32_stack"] = ["sram:RM_IHPSG13_2P_256x32_c2_bm_bist@0,0,0,mx",
                                 "sram:RM_IHPSG13_2P_256x32_c2_bm_bist@0,160"]

# The facing stack keeps its two macros 160 um apart, as the chip does, so
# its cells do not abut.
APART = {"sram_2p_256x32_stack"}


def library_file(library, cell):
    path = LIBRARIES.get(library)
    if path is None:
        sys.exit(f"DRC REFERENCE FAIL: no library {library} (known: {', '.join(LIBRARIES)})")
    if os.path.isdir(path):
        path = os.path.join(path, f"{cell}.gds")
    if not os.path.isfile(path):
        sys.exit(f"DRC REFERENCE FAIL: {path} is missing")
    return path


def build(name, places, out_dir, apart=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    boxes = []
    for entry in places:
        spec, position = entry.split("@")
        library, cell_name = spec.split(":")
        fields = position.split(",")
        mirror = fields[-1] == "mx"
        numbers = [float(value) for value in fields[:len(fields) - mirror]]
        x, y, angle = (numbers + [0.0])[:3]

        source = db.Layout()
        source.read(library_file(library, cell_name))
        source_cell = source.cell(cell_name)
        if source_cell is None:
            sys.exit(f"DRC REFERENCE FAIL: no cell {cell_name} in {library_file(library, cell_name)}")
        cell = layout.cell(cell_name) or layout.create_cell(cell_name)
        if cell.is_empty():
            cell.copy_tree(source_cell)

        trans = db.DCplxTrans(1.0, angle, mirror, x, y)
        top.insert(db.DCellInstArray(cell.cell_index(), trans))
        boxes.append((cell_name, cell.dbbox().transformed(trans)))

    # Abutment: every cell touches another
    for index, (cell_name, box) in enumerate([] if apart else boxes):
        others = boxes[:index] + boxes[index + 1:]
        if others and not any(box.touches(other) or box.overlaps(other) for _, other in others):
            sys.exit(f"DRC REFERENCE FAIL: {name}: {cell_name} at {box} abuts none of "
                     f"{', '.join(f'{other_name} at {other}' for other_name, other in others)}")

    path = os.path.join(out_dir, f"{name}.gds")
    layout.write(path)
    print(f"{name}: {', '.join(f'{cell} {box}' for cell, box in boxes)} -> {path}")


def ring_places(gds, window):
    """The pad ring cells of a chip's top cell in a window, as --place entries."""
    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:
        sys.exit(f"DRC REFERENCE FAIL: cannot read {gds}: {error}")
    top = layout.top_cell()
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    io_cells = set()
    io = db.Layout()
    io.read(LIBRARIES["io"])
    for cell in io.each_cell():
        io_cells.add(cell.name)
    places = []
    for inst in top.each_touching_inst(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)):
        name = inst.cell.name
        if name in io_cells and name.startswith("sg13g2_"):
            library = "io"
        elif name == "bondpad_70x70":
            library = "bondpad"
        else:
            continue
        trans = inst.dcplx_trans
        places.append(f"{library}:{name}@{trans.disp.x:.3f},{trans.disp.y:.3f},{trans.angle:g}"
                      + (",mx" if trans.is_mirror() else ""))
    if not places:
        sys.exit(f"DRC REFERENCE FAIL: no pad ring cell of {gds} in the window {window}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--name")
    parser.add_argument("--place", action="append", default=[])
    parser.add_argument("--from-gds")
    parser.add_argument("--window")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    if args.from_gds:
        if not args.window or not args.name:
            sys.exit("DRC REFERENCE FAIL: --from-gds needs --window and --name")
        build(args.name, ring_places(args.from_gds, args.window), args.out_dir)
        return
    if args.place:
        build(args.name or "custom", args.place, args.out_dir)
        return
    for name in args.cases or CASES:
        if name not in CASES:
            sys.exit(f"DRC REFERENCE FAIL: no case {name}")
        build(name, CASES[name], args.out_dir, name in APART)


if __name__ == "__main__":
    main()
