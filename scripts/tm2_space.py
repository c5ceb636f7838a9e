#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from xml.etree import ElementTree

import klayout.db as db

NAME = "tm2_space"
LAYER = "TopMetal2.drawing"
KIT_LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
KIT_RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(2)


# KIT DATA
def layer_number(path, wanted):
    if not os.path.isfile(path):
        fail(f"layer properties {path} not found")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path}: not understood ({error})")
    for properties in root.iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = (properties.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if name == wanted and match:
            return int(match.group(1)), int(match.group(2))
    fail(f"{path} does not name {wanted}")


# The rule's space, the width above which a line counts as wide, and the
# parallel run above which the space applies, all in um.
def rule_values(path):
    if not os.path.isfile(path):
        fail(f"rule values {path} not found")
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: not understood ({error})")
    found = {}

    def search(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr") and isinstance(value, (int, float)):
                    found[key] = float(value)
                else:
                    search(value)
        elif isinstance(node, list):
            for item in node:
                search(item)

    search(data)
    for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
        if key not in found:
            fail(f"{path} does not give {key}")
    return found["TM2_bR"], found["TM2_bR_w"], found["TM2_bR_cr"]


# CHECK
# Every space or notch below the rule's space over a parallel run longer than
# the rule's run, where at least one of the two edges lies on a part of a
# line at least the rule's width wide.
def violations(layout, layer, space, width, run):
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        fail(f"{len(top_cells)} top cells")
    index = layout.find_layer(*layer)
    if index is None:
        fail(f"no {LAYER} shapes ({layer[0]}/{layer[1]})")
    dbu = layout.dbu
    metal = db.Region(top_cells[0].begin_shapes_rec(index)).merged()
    if metal.is_empty():
        fail(f"no {LAYER} shapes ({layer[0]}/{layer[1]})")
    half = round(width / 2 / dbu)
    wide_edges = metal.sized(-half).sized(half).edges()
    pairs = metal.space_check(round(space / dbu), False, db.Metrics.Euclidian, None,
                              round(run / dbu) + 1, None)
    found = []
    for pair in pairs.each():
        on_wide = not (db.Edges([pair.first]) & wide_edges).is_empty() \
            or not (db.Edges([pair.second]) & wide_edges).is_empty()
        if on_wide:
            centre = pair.bbox().center()
            run_length = min(pair.first.length(), pair.second.length())
            found.append((centre.x * dbu, centre.y * dbu, pair.distance() * dbu, run_length * dbu))
    return found, metal.count()


def main():
    parser = argparse.ArgumentParser(
        description="The kit's wide-line space rule for TopMetal2 (TM2.bR) on a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    layer = layer_number(os.path.join(args.pdk_root, KIT_LAYER_PROPERTIES), LAYER)
    space, width, run = rule_values(os.path.join(args.pdk_root, KIT_RULES))
    if not os.path.isfile(args.gds):
        fail(f"GDS {args.gds} not found")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds}: not read ({error})")

    found, polygons = violations(layout, layer, space, width, run)
    for x, y, distance, run_length in found:
        print(f"TM2.bR at ({x:.2f}, {y:.2f}): space {distance:.3f} um over {run_length:.1f} um")
    summary = (f"{len(found)} spaces under {space:g} um beside a line of {width:g} um or more over a run "
               f"of more than {run:g} um, {polygons} {LAYER} polygons")
    if found:
        print(f"{NAME}: FAIL, {summary}")
        sys.exit(1)
    print(f"{NAME}: PASS, {summary}")


if __name__ == "__main__":
    main()
