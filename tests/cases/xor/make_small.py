#!/usr/bin/env python3
import argparse
import os

import klayout.db as db

# A small chip for the XOR's cases in CI: rows of the kit's cells with
# sg13g2_inv_1 among them, a Metal3 and a TopMetal1 strap and a label.
CELLS = ("sg13g2_nand2_1", "sg13g2_inv_1", "sg13g2_nor2_1", "sg13g2_buf_2", "sg13g2_dfrbp_1")
ROW_HEIGHT = 3.78
ROWS = 6
COLUMNS = 8


def main():
    parser = argparse.ArgumentParser(description="Write a small chip GDS from the kit's cells.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(library)
    keep = set()
    for name in CELLS:
        cell = layout.cell(name)
        keep.add(cell.cell_index())
        keep.update(cell.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())

    # PLACEMENT
    top = layout.create_cell("xor_small")
    y = 0.0
    for row in range(ROWS):
        x = 0.0
        for column in range(COLUMNS):
            cell = layout.cell(CELLS[(row + column) % len(CELLS)])
            mirror = db.DTrans.M0 if row % 2 else db.DTrans.R0
            shift = ROW_HEIGHT if row % 2 else 0.0
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(mirror, x, y + shift)))
            x += cell.dbbox().width()
        y += ROW_HEIGHT
    box = top.dbbox()

    # STRAPS AND LABEL
    top.shapes(layout.layer(30, 0)).insert(db.DBox(box.left, box.center().y - 1.0, box.right, box.center().y + 1.0))
    top.shapes(layout.layer(126, 0)).insert(db.DBox(box.left, box.bottom, box.left + 6.0, box.top))
    top.shapes(layout.layer(134, 25)).insert(db.DText("vdd", db.DTrans(box.left + 3.0, box.top - 3.0)))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"make_small: xor_small with {ROWS * COLUMNS} cells, {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
