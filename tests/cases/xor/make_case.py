#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

CASES = ("moved_cell", "removed_topmetal1", "added_metal3")
SITE_WIDTH = 0.48              # um, one CoreSite
TOPMETAL1 = (126, 0)
METAL3 = (30, 0)
ADDED_METAL3_SIZE = 2.0        # um


def fail(message):
    print(f"make_case: FAIL, {message}")
    sys.exit(2)


def center_distance(box, center):
    return abs(box.center().x - center.x) + abs(box.center().y - center.y)


# MOVED CELL
# The placement of the chosen cell nearest the middle of the die moves one site
# to the east, onto the first site of the next cell.
def move_cell(layout, top, master):
    if not master.startswith("sg13g2_"):
        fail(f"{master} is no standard cell")
    center = top.bbox().center()
    placements = [instance for instance in top.each_inst()
                  if instance.cell.name == master and not instance.is_regular_array()]
    if not placements:
        fail(f"the top cell places no {master}")
    instance = min(placements, key=lambda placement: center_distance(placement.bbox(), center))
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(SITE_WIDTH, 0.0))
    after = instance.dcplx_trans.disp
    print(f"make_case: moved {master} from ({before.x:.3f}, {before.y:.3f}) to ({after.x:.3f}, {after.y:.3f}) um")


# REMOVED TOPMETAL1 SHAPE
# The largest TopMetal1 shape drawn in the top cell goes, so that no other
# shape is likely to cover all of it.
def remove_topmetal1(layout, top):
    shapes = top.shapes(layout.layer(*TOPMETAL1))
    candidates = [shape for shape in shapes.each() if not shape.is_text()]
    if not candidates:
        fail("the top cell draws no TopMetal1 shape")
    shape = max(candidates, key=lambda candidate: candidate.polygon.area())
    print(f"make_case: removed TopMetal1 shape {shape.dbbox()} um of {len(candidates)} in the top cell")
    shapes.erase(shape)


# ADDED METAL3 SHAPE
def add_metal3(layout, top):
    center = top.dbbox().center()
    half = ADDED_METAL3_SIZE / 2
    box = db.DBox(center.x - half, center.y - half, center.x + half, center.y + half)
    top.shapes(layout.layer(*METAL3)).insert(box)
    print(f"make_case: added Metal3 box {box} um")


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of a chip GDS.")
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="sg13g2_inv_1", help="master of the moved placement")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"GDS {args.gds} not found")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]

    if args.case == "moved_cell":
        move_cell(layout, top, args.cell)
    elif args.case == "removed_topmetal1":
        remove_topmetal1(layout, top)
    else:
        add_metal3(layout, top)

    layout.write(args.out)


if __name__ == "__main__":
    main()
