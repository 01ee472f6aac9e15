#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

# GDS LAYERS OF THE KIT
M2 = (20, 0)
V2 = (25, 0)
ACTIVE = (11, 0)
DIE_AREA = (235, 0)
UNMAPPED = (63, 7)

# PLANTED SHAPES
# They go between the die's lower left corner and the core, which starts
# 2.16 um in, where neither cells nor signal routes lie.
CORNER_OFFSET_UM = (0.5, 1.0)
WIRE_UM = (0.5, 0.018)
CUT_UM = 0.018
SITE_WIDTH_UM = 0.054
MOVABLE_CELL = re.compile(r"(INV|BUF|NAND2|NOR2)x\d+_ASAP7_75t_[RLS]+")


def die_corner(layout, top):
    region = kdb.Region(top.begin_shapes_rec(layout.layer(*DIE_AREA)))
    if region.is_empty():
        sys.exit(f"no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
    box = region.bbox().to_dtype(layout.dbu)
    return box.left + CORNER_OFFSET_UM[0], box.bottom + CORNER_OFFSET_UM[1]


def plant(layout, top, layer, box):
    """Adds a box where the layer is empty, so that the whole box shows in the XOR."""
    index = layout.layer(*layer)
    found = kdb.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
    if not found.is_empty():
        sys.exit(f"layer {layer[0]}/{layer[1]} is not empty at {box}")
    top.shapes(index).insert(box)


def move_one_cell(layout, top):
    """Moves the lowest, leftmost small logic cell one site to the right."""
    candidates = [instance for instance in top.each_inst() if MOVABLE_CELL.fullmatch(instance.cell.name)]
    if not candidates:
        sys.exit("no small logic cell to move")
    instance = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dtrans.disp
    instance.transform(kdb.DTrans(SITE_WIDTH_UM, 0))
    print(f"moved {instance.cell.name} from ({before.x:g}, {before.y:g}) by {SITE_WIDTH_UM} um")


def main():
    parser = argparse.ArgumentParser(description="Writes a changed copy of a GDS file for the mask list's self-test.")
    parser.add_argument("source")
    parser.add_argument("top")
    parser.add_argument("case", choices=["metal", "base", "moved", "identical", "unmapped", "units"])
    parser.add_argument("output")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.source} has no cell {args.top}")
    x, y = die_corner(layout, top)
    wire = kdb.DBox(x, y, x + WIRE_UM[0], y + WIRE_UM[1])
    cut = kdb.DBox(x, y, x + CUT_UM, y + CUT_UM)

    if args.case == "metal":
        plant(layout, top, M2, wire)
        plant(layout, top, V2, cut)
    elif args.case == "base":
        plant(layout, top, ACTIVE, wire)
    elif args.case == "moved":
        move_one_cell(layout, top)
    elif args.case == "unmapped":
        plant(layout, top, UNMAPPED, wire)
    elif args.case == "units":
        # The same top cell with one wire, at a database unit of 1 nm.
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(args.top)
        top.shapes(layout.layer(*M2)).insert(wire)
    layout.write(args.output)
    print(f"wrote {args.output}: case {args.case}")


if __name__ == "__main__":
    main()
