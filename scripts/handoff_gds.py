#!/usr/bin/env python3
"""Read the hand-off GDS back: the top holds eight instances of one slice cell and one sensor.

Checks that the top GDS has the named top cell within the outline of its abstract, that exactly
one cell of each macro exists, that the top places it the expected number of times, and that
the slice cell in the top GDS has the same bounding box and shape count as the slice's own GDS.
Any difference, a missing file or an unreadable layout ends with a non-zero status.
"""
import argparse
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"handoff_gds: {message}")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises its own error types
        fail(f"cannot read {path}: {error}")
    return layout


def lef_size(path, macro):
    inside = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"] and len(words) >= 4:
            return float(words[1]), float(words[3])
    fail(f"no SIZE of {macro} in {path}")


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top", default="methone_rre")
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--slice", default="rre_slice")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--sensor", default="droop_temp_sensor")
    parser.add_argument("--lef", required=True, help="the top's abstract, which gives its outline")
    args = parser.parse_args()
    args.outline = lef_size(args.lef, args.top)

    top_layout = load(args.top_gds)
    tops = [c.name for c in top_layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, expected [{args.top}]")
    top = top_layout.cell(args.top)
    box = top.dbbox()
    print(f"{args.top}: bounding box {box.width():.3f} x {box.height():.3f} um, "
          f"{top_layout.cells()} cells")
    if box.width() > args.outline[0] + 1e-3 or box.height() > args.outline[1] + 1e-3:
        fail(f"{args.top} extends beyond its outline {args.outline[0]} x {args.outline[1]} um")

    counts = {}
    for name, wanted in ((args.slice, args.slices), (args.sensor, 1)):
        cells = [c for c in top_layout.each_cell() if c.name == name]
        if len(cells) != 1:
            fail(f"{len(cells)} cells named {name} in {args.top_gds}, expected 1")
        placed = sum(1 for i in top.each_inst() if i.cell.name == name)
        counts[name] = placed
        print(f"{name}: one cell, {placed} instances in {args.top}")
        if placed != wanted:
            fail(f"{placed} instances of {name}, expected {wanted}")

    slice_layout = load(args.slice_gds)
    own = slice_layout.cell(args.slice)
    if own is None:
        fail(f"no cell {args.slice} in {args.slice_gds}")
    inside = top_layout.cell(args.slice)
    own_box, inside_box = own.dbbox(), inside.dbbox()
    own_shapes = sum(shape_count(slice_layout, c) for c in
                     [slice_layout.cell(i) for i in own.called_cells()] + [own])
    inside_shapes = sum(shape_count(top_layout, c) for c in
                        [top_layout.cell(i) for i in inside.called_cells()] + [inside])
    print(f"{args.slice} in the top: {inside_box.width():.3f} x {inside_box.height():.3f} um, "
          f"{inside_shapes} shapes; own GDS: {own_box.width():.3f} x {own_box.height():.3f} um, "
          f"{own_shapes} shapes")
    if own_box != inside_box or own_shapes != inside_shapes:
        fail("the slice in the top differs from the slice's own GDS")
    print("read back gds")


if __name__ == "__main__":
    main()
