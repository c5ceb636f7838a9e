#!/usr/bin/env python3
"""Writes small layout pairs for scripts/eco_compare.py into a folder.

good: a wire and a second via cut added on Metal2 and Via1.
base: the same, and one Activ shape more.
moved: the same GDS as good, and one component moved in the DEF.
"""

import os
import sys

import klayout.db as db

DEF = """VERSION 5.8 ;
DESIGN eco_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_first sg13g2_buf_1 + PLACED ( {x} 3780 ) N ;
    - u_second sg13g2_buf_1 + PLACED ( 8000 3780 ) FS ;
END COMPONENTS
END DESIGN
"""


def write_gds(path, activ_extra, metal_change):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_small")
    top.shapes(layout.layer(1, 0)).insert(db.Box(1000, 1000, 3000, 2000))
    top.shapes(layout.layer(6, 0)).insert(db.Box(1500, 1200, 1660, 1360))
    top.shapes(layout.layer(8, 0)).insert(db.Box(1000, 1000, 5000, 1300))
    top.shapes(layout.layer(19, 0)).insert(db.Box(1200, 1050, 1390, 1240))
    if metal_change:
        top.shapes(layout.layer(10, 0)).insert(db.Box(1100, 1000, 1500, 6000))
        top.shapes(layout.layer(19, 0)).insert(db.Box(1610, 1050, 1800, 1240))
    if activ_extra:
        top.shapes(layout.layer(1, 0)).insert(db.Box(6000, 6000, 7000, 7000))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write_gds(os.path.join(folder, "reference.gds"), False, False)
    write_gds(os.path.join(folder, "good.gds"), False, True)
    write_gds(os.path.join(folder, "base.gds"), True, True)
    for name, x in (("reference", 2000), ("good", 2000), ("moved", 2480)):
        with open(os.path.join(folder, f"{name}.def"), "w") as stream:
            stream.write(DEF.format(x=x))


if __name__ == "__main__":
    main()
