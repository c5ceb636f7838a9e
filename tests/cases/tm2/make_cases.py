#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import tm2_space  # noqa: E402

# Two TopMetal2 lines side by side, as (lower width, upper width, space, run)
# in um. The first two break the rule; the others sit just outside it on one
# measure each.
CASES = {
    "rings": (9.0, 9.0, 3.0, 100.0),
    "wide_beside_narrow": (9.0, 2.0, 4.9, 51.0),
    "spaced": (9.0, 9.0, 5.0, 100.0),
    "short": (9.0, 9.0, 3.0, 50.0),
    "narrow": (4.9, 4.9, 3.0, 100.0),
}


def write_case(path, layer, lower_width, upper_width, space, run):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    index = layout.layer(*layer)
    lower = db.DBox(0.0, 0.0, run, lower_width)
    upper = db.DBox(0.0, lower_width + space, run, lower_width + space + upper_width)
    for box in (lower, upper):
        top.shapes(index).insert(box)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description="Small GDS cases of the TopMetal2 wide-line space rule.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()
    layer = tm2_space.layer_number(os.path.join(args.pdk_root, tm2_space.KIT_LAYER_PROPERTIES), tm2_space.LAYER)
    os.makedirs(args.out, exist_ok=True)
    for name, (lower_width, upper_width, space, run) in CASES.items():
        write_case(os.path.join(args.out, f"{name}.gds"), layer, lower_width, upper_width, space, run)
        print(f"{name}.gds: lines of {lower_width} and {upper_width} um, {space} um apart over {run} um")


if __name__ == "__main__":
    main()
