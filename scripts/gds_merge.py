#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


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
    if errors:
        sys.exit(f"gds_merge: {errors} errors, {args.out} not written")

    merged.write(args.out)
    print(f"gds_merge: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
