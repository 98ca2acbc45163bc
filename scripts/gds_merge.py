#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


# DEF orientations as KLayout's fixed transformations
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45,
}


def block_sizes(lef_files):
    """Width and height of every macro of class BLOCK, in microns."""
    sizes = {}
    for lef in lef_files:
        macro = None
        block = False
        with open(lef) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    block = False
                elif macro and words[0] == "CLASS":
                    block = words[1].rstrip(";") == "BLOCK"
                elif macro and block and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def block_components(def_file, sizes):
    """Location and orientation of every placed component whose master is a block."""
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    units = 1000
    found = {}
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = component.match(line.strip())
            if match and match.group(2) in sizes:
                name = match.group(1).replace("\\", "")
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                found[name] = (match.group(2), x, y, match.group(5))
            if line.startswith("END COMPONENTS"):
                break
    return found


def place_blocks(layout, top, def_file, lef_files):
    """Sets every block instance so that its outline's lower-left corner is the DEF location.

    The DEF reader places a mirrored block (FN) with its origin, not its outline, at the
    location, which lays the east column of slices over the west one."""
    sizes = block_sizes(lef_files)
    wanted = block_components(def_file, sizes)
    moved = 0
    seen = set()
    for inst in list(top.each_inst()):
        name = inst.property(1)
        if name is None or str(name).replace("\\", "") not in wanted:
            continue
        name = str(name).replace("\\", "")
        master, x, y, orientation = wanted[name]
        width, height = sizes[master]
        rotation = db.DTrans(ORIENTATIONS[orientation], 0, 0)
        outline = db.DBox(0, 0, width, height).transformed(rotation)
        placed = db.DTrans(ORIENTATIONS[orientation], x - outline.left, y - outline.bottom)
        seen.add(name)
        if inst.dcplx_trans != db.DCplxTrans(placed):
            print(f"gds_merge: {name} ({master}, {orientation}) set to {placed}, was {inst.dcplx_trans}")
            inst.dcplx_trans = db.DCplxTrans(placed)
            moved += 1
    missing = sorted(set(wanted) - seen)
    for name in missing:
        print(f"gds_merge: error: block {name} of the DEF is not among the layout's instances")
    return moved, len(missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP AND LEF
    # The layer map is the platform's. The technology's LEF paths count from
    # the DEF's folder, so they are replaced by the given ones, and LEF files
    # that happen to lie beside the DEF are not read.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")
    moved, lost = place_blocks(layout, top, args.def_file, args.lef)

    # CELL LAYOUTS
    # Cells that the DEF brought with LEF shapes are emptied and filled from
    # the kit's GDS. Vias made from the DEF keep their shapes. A macro's GDS
    # holds the kit's cells and vias again: only empty cells take a layout, so
    # that no cell gets its shapes twice.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
    fill_only = db.LoadLayoutOptions()
    fill_only.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.gds:
        layout.read(gds, fill_only)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # CHECKS
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds_merge: error: {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds_merge: error: {cell.name} is placed nowhere")
            errors += 1
    errors += lost
    if errors:
        sys.exit(f"gds_merge: {errors} errors, {args.out} not written")

    merged.write(args.out)
    print(f"gds_merge: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
