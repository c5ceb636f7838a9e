#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
from collections import Counter
from xml.etree import ElementTree

import klayout.db as db

NAME = "gds_xor"

# A metal-only release may change these layers, with their pins, labels and fill.
MAY_CHANGE_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")
MAY_CHANGE_PURPOSES = ("drawing", "pin", "label", "text", "filler")

KIT_LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(2)


# KIT LAYER NAMES
def layer_names(path):
    if not os.path.isfile(path):
        fail(f"layer properties {path} not found")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path}: not understood ({error})")
    names = {}
    for properties in root.iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = (properties.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    for layer in MAY_CHANGE_LAYERS:
        if f"{layer}.drawing" not in names.values():
            fail(f"{path} does not name {layer}.drawing")
    return names


def may_change(name):
    layer, _, purpose = name.partition(".")
    return layer in MAY_CHANGE_LAYERS and purpose in MAY_CHANGE_PURPOSES


# READING
def read_layout(path):
    if not os.path.isfile(path):
        fail(f"GDS {path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: not read ({error})")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({' '.join(sorted(cell.name for cell in tops))}), give --top")
    return tops[0]


def placements(layout, top):
    """Flat placements of every cell below the top, array members counted."""
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


class Side:
    """One GDS: its layers by layer and datatype, with flat shape and text counts."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout = read_layout(path)
        self.top = top_cell(self.layout, path, top_name)
        self.dbu = self.layout.dbu
        counts = placements(self.layout, self.top)
        self.layers = {}
        self.shapes = Counter()
        self.texts = Counter()
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            key = (info.layer, info.datatype)
            for cell_index, count in counts.items():
                shapes = self.layout.cell(cell_index).shapes(index)
                if shapes.is_empty():
                    continue
                texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
                self.texts[key] += count * texts
                self.shapes[key] += count * (shapes.size() - texts)
            if self.shapes[key] or self.texts[key]:
                self.layers[key] = index

    def region(self, key, store, flags):
        if key not in self.layers:
            return db.Region()
        iterator = self.top.begin_shapes_rec(self.layers[key])
        iterator.shape_flags = flags
        return db.Region(iterator, store)


def unmatched_texts(base, changed, key, store):
    if not base.texts[key] and not changed.texts[key]:
        return 0
    base_texts = base.region(key, store, db.Shapes.STexts)
    changed_texts = changed.region(key, store, db.Shapes.STexts)
    same = db.Region.SamePropertiesConstraint
    return base_texts.not_(changed_texts, same).count() + changed_texts.not_(base_texts, same).count()


# COMPARISON
def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files of one chip on every layer "
                                     "that a metal-only change must keep.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", help="top cell, when a file holds more than one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-properties", help="the kit's .lyp, found under PDK_ROOT by default")
    args = parser.parse_args()
    if args.threads < 1:
        fail("--threads must be 1 or more")
    started = time.monotonic()

    properties = args.layer_properties or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        KIT_LAYER_PROPERTIES)
    names = layer_names(properties)
    base = Side(args.base, args.top)
    changed = Side(args.changed, args.top)
    if base.top.name != changed.top.name:
        fail(f"top cells differ ({base.top.name} in {args.base}, {changed.top.name} in {args.changed})")
    if abs(base.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ ({base.dbu} and {changed.dbu} um)")
    dbu = base.dbu
    read_seconds = time.monotonic() - started
    print(f"base     {args.base} ({base.top.name})")
    print(f"changed  {args.changed} ({changed.top.name})")
    print(f"threads  {args.threads}, deep mode, read in {read_seconds:.1f} s")
    print()

    # The whole hierarchy is copied into the store at once, because adding cells
    # as they were needed cost about 12 s on each of several layers of the chip.
    # Texts become 2 by 2 dbu boxes that carry their string as a property, so a
    # text that moved or was renamed leaves a box in a property-aware NOT.
    store = db.DeepShapeStore()
    store.threads = args.threads
    store.wants_all_cells = True
    store.text_enlargement = 1
    store.text_property_name = "text"
    geometry = db.Shapes.SAll & ~db.Shapes.STexts
    keys = sorted(set(base.layers) | set(changed.layers))
    compared = [key for key in keys if not may_change(names.get(key, ""))]
    allowed = [key for key in keys if may_change(names.get(key, ""))]

    row = "{:<20} {:>7} {:>12} {:>12} {:>9} {:>14} {:>9} {:>9} {:>9}  {}"
    print(row.format("layer", "gds", "base shapes", "changed", "xor polys", "xor area um2",
                     "base text", "changed", "unmatched", "result"))
    differing = []
    for key in compared:
        name = names.get(key, "unnamed")
        xor = base.region(key, store, geometry) ^ changed.region(key, store, geometry)
        polygons = xor.count()
        area = xor.area() * dbu * dbu
        texts = unmatched_texts(base, changed, key, store)
        if key not in changed.layers:
            result = "base only"
        elif key not in base.layers:
            result = "changed only"
        elif polygons or texts:
            result = "differs"
        else:
            result = "same"
        if result != "same":
            differing.append(f"{name} {key[0]}/{key[1]}")
        print(row.format(name, f"{key[0]}/{key[1]}", base.shapes[key], changed.shapes[key], polygons,
                         f"{area:.3f}", base.texts[key], changed.texts[key], texts, result))
        del xor

    print()
    print("may change:")
    for key in allowed:
        print(row.format(names[key], f"{key[0]}/{key[1]}", base.shapes[key], changed.shapes[key], "", "",
                         base.texts[key], changed.texts[key], "", "not compared"))
    print()

    seconds = time.monotonic() - started
    if not compared:
        fail("no layer to compare")
    if differing:
        print(f"{NAME}: FAIL, {len(differing)} of {len(compared)} compared layers differ: "
              f"{', '.join(differing)} ({seconds:.0f} s)")
        sys.exit(1)
    print(f"{NAME}: PASS, {len(compared)} compared layers are the same, {len(allowed)} may change "
          f"({seconds:.0f} s)")


if __name__ == "__main__":
    main()
