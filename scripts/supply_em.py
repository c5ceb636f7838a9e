#!/usr/bin/env python3
"""Hold every supply wire and via of the sign-off run below the derated share of the LEF current limit."""

import argparse
import csv
import glob
import os
import re
import sys
import time

import numpy

POWER_SCALE = 1.25
LIMIT_SHARE = 0.60
TOLERANCE = 0.01
CHUNK = 200000
STRAP_LAYER = "Metal5"
GRID_LAYERS = ("TopMetal1", "TopMetal2")

STRUCTURES = ("pad connections", "pad cells", "ring", "stripes", "SRAM straps", "SRAM pins",
              "stacks", "rails", "cell pins")

# Accepted column names, after lower-casing and dropping spaces, underscores and units.
COLUMNS = {
    "node0layer": "layer0", "layer0": "layer0", "layer": "layer0",
    "node0xlocation": "x0", "node0x": "x0", "x0": "x0",
    "node0ylocation": "y0", "node0y": "y0", "y0": "y0",
    "node1layer": "layer1", "layer1": "layer1",
    "node1xlocation": "x1", "node1x": "x1", "x1": "x1",
    "node1ylocation": "y1", "node1y": "y1", "y1": "y1",
    "current": "current", "currenta": "current",
    "width": "width", "widthum": "width",
}
REQUIRED = ("layer0", "x0", "y0", "x1", "y1", "current")


def fail(message):
    print(f"supply_em: FAIL, {message}")
    sys.exit(1)


# TECHNOLOGY LEF
def read_limits(path):
    """DC current limit per layer (mA per um for metal, mA per cut for cut layers) and the layer order."""
    limits = {}
    kinds = {}
    layer = None
    try:
        lef = open(path)
    except OSError as error:
        fail(f"cannot read the technology LEF: {error}")
    with lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                layer = "PROPERTYDEFINITIONS"
            elif words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
            elif layer and words[0] == "TYPE":
                kinds[layer] = words[1].rstrip(";")
            elif layer and words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE":
                    fail(f"{path}: DCCURRENTDENSITY of {layer} is not an average value")
                try:
                    limits[layer] = float(words[2].rstrip(";"))
                except ValueError:
                    fail(f"{path}: DCCURRENTDENSITY of {layer} is a table, which this check does not read")
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    if not limits:
        fail(f"{path} holds no DCCURRENTDENSITY")
    return limits, kinds


# CURRENT FILES
def read_currents(path, layer_index):
    """Columns of a current file as arrays; any line that does not parse fails the check."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        try:
            header = next(reader)
        except StopIteration:
            fail(f"{path} is empty")
        fields = []
        for name in header:
            key = re.sub(r"\(.*?\)|\[.*?\]|[\s_]", "", name.strip().lower())
            if key not in COLUMNS:
                fail(f"{path}: unknown column '{name.strip()}' in the header")
            fields.append(COLUMNS[key])
        missing = [field for field in REQUIRED if field not in fields]
        if missing:
            fail(f"{path}: header lacks {', '.join(missing)}")
        position = {field: index for index, field in enumerate(fields)}
        numeric = [field for field in ("x0", "y0", "x1", "y1", "current", "width") if field in position]
        values = {field: [] for field in numeric}
        layers = ([], [])
        lines = []
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) != len(fields):
                fail(f"{path} line {number} has {len(row)} fields, want {len(fields)}")
            for side, field in enumerate(("layer0", "layer1")):
                name = row[position.get(field, position["layer0"])].strip()
                if name not in layer_index:
                    fail(f"{path} line {number}: layer {name} is not a metal of the technology LEF")
                layers[side].append(layer_index[name])
            try:
                for field in numeric:
                    values[field].append(float(row[position[field]]))
            except ValueError:
                fail(f"{path} line {number} is not numeric: {','.join(row)}")
            lines.append(number)
    if not lines:
        fail(f"{path} holds no segment")
    table = {field: numpy.array(column) for field, column in values.items()}
    table["layer0"] = numpy.array(layers[0], dtype=numpy.int32)
    table["layer1"] = numpy.array(layers[1], dtype=numpy.int32)
    table["line"] = numpy.array(lines)
    for field in numeric:
        bad = ~numpy.isfinite(table[field])
        if bad.any():
            fail(f"{path} line {table['line'][bad][0]} has a {field} of {table[field][bad][0]}")
    return table


# LEF GEOMETRY
def read_lef_geometry(paths):
    """Class, size and supply pin shapes of every macro, and the metal and cuts of every fixed via."""
    macros = {}
    vias = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        macro = pin = via = layer = use = None
        with lef:
            for line in lef:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0.0, 0.0), "pins": [], "class": ""}
                elif words[0].upper() == "VIA" and macro is None and len(words) > 1:
                    via = words[1]
                    vias[via] = {"metal": {}, "cuts": {}, "cut_box": {}}
                elif via and words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                elif via and words[0] == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    vias[via]["metal"].setdefault(layer, []).append(box)
                    vias[via]["cuts"][layer] = vias[via]["cuts"].get(layer, 0) + 1
                    vias[via]["cut_box"].setdefault(layer, box)
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif macro and pin is None and words[0] == "CLASS" and not macros[macro]["class"]:
                    macros[macro]["class"] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, use = words[1], None
                elif macro and pin and words[0] == "USE":
                    use = words[1].rstrip(";")
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                elif macro and pin and words[0] == "RECT":
                    macros[macro]["pins"].append((pin, use, layer, tuple(float(value) for value in words[1:5])))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros, vias


def transform(boxes, orient, size):
    """Macro boxes (k x 4) placed at the origin in a DEF orientation."""
    width, height = size
    x = boxes[:, [0, 2]]
    y = boxes[:, [1, 3]]
    placed = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in placed:
        fail(f"unknown orientation {orient}")
    px, py = placed[orient]
    return numpy.stack([px.min(1), py.min(1), px.max(1), py.max(1)], axis=1)


# DEF GEOMETRY
def def_section(text, name):
    start = re.search(rf"^{name} ", text, re.M)
    if not start:
        return None
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        return None
    return text[text.find("\n", start.end()) + 1:end]


def generated_via(words, dbu):
    """Metal boxes, cut box and cut count of a DEF via made from a via rule."""
    values = {"rowcol": (1, 1), "spacing": (0, 0)}
    for index, word in enumerate(words):
        if word == "CUTSIZE":
            values["cut"] = (int(words[index + 1]), int(words[index + 2]))
        elif word == "LAYERS":
            values["layers"] = words[index + 1:index + 4]
        elif word == "CUTSPACING":
            values["spacing"] = (int(words[index + 1]), int(words[index + 2]))
        elif word == "ENCLOSURE":
            values["enclosure"] = [int(value) for value in words[index + 1:index + 5]]
        elif word == "ROWCOL":
            values["rowcol"] = (int(words[index + 1]), int(words[index + 2]))
        elif word in ("ORIGIN", "OFFSET", "PATTERN"):
            fail(f"DEF via {words[0]} uses {word}, which this check does not read")
    rows, columns = values["rowcol"]
    array_x = columns * values["cut"][0] + (columns - 1) * values["spacing"][0]
    array_y = rows * values["cut"][1] + (rows - 1) * values["spacing"][1]
    bottom_x, bottom_y, top_x, top_y = values["enclosure"]
    bottom, cut, top = values["layers"]

    def centred(grow_x, grow_y):
        return tuple(value / dbu for value in (-array_x / 2 - grow_x, -array_y / 2 - grow_y,
                                               array_x / 2 + grow_x, array_y / 2 + grow_y))

    return {"metal": {bottom: [centred(bottom_x, bottom_y)], top: [centred(top_x, top_y)]},
            "cuts": {cut: rows * columns}, "cut_box": {cut: centred(0, 0)}}


def drawn_via(words, dbu, cut_layers, path):
    """Metal boxes, cut box and cut count of a DEF via drawn as rectangles."""
    metal, cuts = {}, {}
    for index, word in enumerate(words):
        if word != "RECT":
            continue
        layer = words[index + 1]
        try:
            x0, y0, x1, y1 = (float(words[index + offset]) / dbu for offset in (3, 4, 7, 8))
        except (ValueError, IndexError):
            fail(f"{path}: a rectangle of via {words[0]} does not parse")
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        (cuts if layer in cut_layers else metal).setdefault(layer, []).append(box)
    if len(cuts) != 1 or not metal:
        fail(f"{path}: via {words[0]} has neither a via rule nor rectangles on one cut layer and metal")
    (cut, boxes), = cuts.items()
    cut_box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
               max(box[2] for box in boxes), max(box[3] for box in boxes))
    return {"metal": metal, "cuts": {cut: len(boxes)}, "cut_box": {cut: cut_box}}


def read_def(path, nets, macros, lef_vias, cut_layers):
    """Special wires, via arrays and supply pins of each net, and the outlines of placed blocks."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = float(units.group(1))

    vias = {}
    for name, via in lef_vias.items():
        vias[name] = {"metal": {layer: boxes for layer, boxes in via["metal"].items() if layer not in cut_layers},
                      "cuts": {layer: count for layer, count in via["cuts"].items() if layer in cut_layers},
                      "cut_box": {layer: box for layer, box in via["cut_box"].items() if layer in cut_layers}}
    for statement in (def_section(text, "VIAS") or "").split(";"):
        words = statement.split()
        if words and words[0] == "-":
            if "VIARULE" in words:
                vias[words[1]] = generated_via(words[1:], dbu)
            else:
                vias[words[1]] = drawn_via(words[1:], dbu, cut_layers, path)

    # Special wires and via arrays
    wires = {net: [] for net in nets}
    arrays = {net: [] for net in nets}
    wildcard_pins = {net: set() for net in nets}
    component_pins = {net: set() for net in nets}
    special = def_section(text, "SPECIALNETS")
    if special is None:
        fail(f"{path} has no SPECIALNETS")
    for statement in special.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        layer = width = shape = None
        points = []

        def flush():
            for (ax, ay, extend_a), (bx, by, extend_b) in zip(points, points[1:]):
                half = width / 2
                if ay == by:
                    box = (min(ax, bx) - (extend_a if ax <= bx else extend_b), ay - half,
                           max(ax, bx) + (extend_b if ax <= bx else extend_a), ay + half)
                elif ax == bx:
                    box = (ax - half, min(ay, by) - (extend_a if ay <= by else extend_b),
                           ax + half, max(ay, by) + (extend_b if ay <= by else extend_a))
                else:
                    fail(f"{path}: {net} has a diagonal wire on {layer}")
                wires[net].append((layer, box, shape))

        index = 2
        while index < len(words):
            word = words[index]
            if word == "(" and layer is None and words[index + 1] == "*":
                wildcard_pins[net].add(words[index + 2])
            elif word == "(" and layer is None and words[index + 1] != "PIN":
                component_pins[net].add((words[index + 1].replace("\\", ""), words[index + 2]))
            elif word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                flush()
                layer, width, shape, points = words[index + 1], float(words[index + 2]) / dbu, "STRIPE", []
                index += 3
                continue
            elif word == "SHAPE" and layer:
                shape = words[index + 1]
            elif word == "(" and layer:
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0, 0.0)
                extension = float(words[index + 3]) / dbu if close == index + 4 else 0.0
                points.append((last[0] if x == "*" else float(x) / dbu,
                               last[1] if y == "*" else float(y) / dbu, extension))
                index = close + 1
                continue
            elif word in ("RECT", "POLYGON") and layer:
                fail(f"{path}: {net} has a {word} shape, which this check does not read")
            elif layer and points and word in vias:
                x, y = points[-1][:2]
                via = vias[word]
                if len(via["cuts"]) != 1:
                    fail(f"{path}: via {word} has {len(via['cuts'])} cut layers")
                cut_layer, count = next(iter(via["cuts"].items()))
                box = via["cut_box"][cut_layer]
                metal = {name: [(b[0] + x, b[1] + y, b[2] + x, b[3] + y) for b in boxes]
                         for name, boxes in via["metal"].items()}
                arrays[net].append({"layer": cut_layer, "cuts": count, "name": word, "at": (x, y),
                                    "box": (box[0] + x, box[1] + y, box[2] + x, box[3] + y), "metal": metal})
            index += 1
        flush()
    missing = [net for net in nets if not wires[net]]
    if missing:
        fail(f"{path} has no special wiring of {', '.join(missing)}")

    # Placed components, grouped by master and orientation
    placed = {}
    blocks = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         re.S)
    for statement in (def_section(text, "COMPONENTS") or "").split(";"):
        found = pattern.match(statement)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in macros:
            if statement.strip():
                fail(f"{path}: component {name} is of {master}, which no LEF given here holds")
            continue
        placed.setdefault((master, orient), ([], []))
        placed[(master, orient)][0].append(name.replace("\\", ""))
        placed[(master, orient)][1].append((float(x) / dbu, float(y) / dbu))
        if macros[master]["class"] == "BLOCK":
            origin = numpy.array([[float(x) / dbu, float(y) / dbu] * 2])
            blocks.append(tuple(transform(numpy.array([[0.0, 0.0, *macros[master]["size"]]]), orient,
                                          macros[master]["size"])[0] + origin[0]))

    # Supply pins of placed cells, pads and SRAMs, joined by name as the net's wildcards say
    pins = {net: [] for net in nets}
    for (master, orient), (names, origins) in placed.items():
        lef = macros[master]
        origins = numpy.array(origins)
        for net in nets:
            shapes = [(layer, box) for pin, use, layer, box in lef["pins"]
                      if pin in wildcard_pins[net] and use in ("POWER", "GROUND")]
            if component_pins[net]:
                single = [(index, layer, box) for index, name in enumerate(names)
                          for pin, use, layer, box in lef["pins"] if (name, pin) in component_pins[net]]
            else:
                single = []
            kind = pin_structure(lef["class"])
            for layer in {layer for layer, _ in shapes}:
                boxes = transform(numpy.array([box for name, box in shapes if name == layer]), orient, lef["size"])
                moved = (boxes[None, :, :] + numpy.tile(origins, 2)[:, None, :]).reshape(-1, 4)
                pins[net].append((layer, moved, kind))
            for index, layer, box in single:
                moved = transform(numpy.array([box]), orient, lef["size"]) + numpy.tile(origins[index], 2)
                pins[net].append((layer, moved, kind))

    # Block pins of the nets, which the sign-off run feeds
    for statement in (def_section(text, "PINS") or "").split(";"):
        words = statement.split()
        if len(words) < 5 or words[0] != "-" or words[4] not in nets:
            continue
        net = words[4]
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED|COVER) "
                                r"\( (-?\d+) (-?\d+) \) (\w+)", statement):
            layer = port.group(1)
            box = numpy.array([[int(value) / dbu for value in port.group(2, 3, 4, 5)]])
            at = numpy.array([int(port.group(6)) / dbu, int(port.group(7)) / dbu] * 2)
            pins[net].append((layer, transform(box, port.group(8), (0.0, 0.0)) + at, "pad cells"))
    return wires, arrays, pins, blocks


def pin_structure(macro_class):
    if macro_class == "BLOCK":
        return "SRAM pins"
    if macro_class == "CORE":
        return "cell pins"
    return "pad cells"


# STRUCTURES
def overlaps(box, others):
    return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
               for other in others)


def outside(box, frame):
    return frame is not None and (box[0] < frame[0] - TOLERANCE or box[1] < frame[1] - TOLERANCE
                                  or box[2] > frame[2] + TOLERANCE or box[3] > frame[3] + TOLERANCE)


def classify(wires, arrays, blocks):
    """Name the structure of each special wire and via array of one net."""
    rings = [box for layer, box, shape in wires if shape == "RING"]
    frame = None
    if rings:
        frame = (min(box[0] for box in rings), min(box[1] for box in rings),
                 max(box[2] for box in rings), max(box[3] for box in rings))
    straps = []
    tagged = []
    for layer, box, shape in wires:
        if shape == "RING":
            kind = "ring"
        elif outside(box, frame):
            kind = "pad connections"
        elif shape == "FOLLOWPIN":
            kind = "rails"
        elif layer == STRAP_LAYER and overlaps(box, blocks):
            kind = "SRAM straps"
            straps.append(box)
        elif layer in GRID_LAYERS:
            kind = "stripes"
        else:
            kind = "stacks"
        tagged.append((layer, box, kind))
    for array in arrays:
        if outside(array["box"], frame):
            array["structure"] = "pad connections"
        elif any(overlaps(box, straps) for box in array["metal"].get(STRAP_LAYER, [])):
            array["structure"] = "SRAM straps"
        elif all(name in GRID_LAYERS for name in array["metal"]):
            array["structure"] = "ring" if any(overlaps(box, rings) for box in
                                                sum(array["metal"].values(), [])) else "stripes"
        else:
            array["structure"] = "stacks"
    return tagged, frame


# SPATIAL JOIN
def bin_keys(boxes, size):
    """Bin keys of every bin that each box (grown by the tolerance) touches, with the box's index."""
    low_x = numpy.floor((boxes[:, 0] - TOLERANCE) / size).astype(numpy.int64)
    low_y = numpy.floor((boxes[:, 1] - TOLERANCE) / size).astype(numpy.int64)
    span_x = numpy.floor((boxes[:, 2] + TOLERANCE) / size).astype(numpy.int64) - low_x + 1
    span_y = numpy.floor((boxes[:, 3] + TOLERANCE) / size).astype(numpy.int64) - low_y + 1
    counts = span_x * span_y
    owner = numpy.repeat(numpy.arange(len(boxes)), counts)
    local = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
    keys = (low_x[owner] + local % span_x[owner]) * 1000003 + low_y[owner] + local // span_x[owner]
    order = numpy.argsort(keys, kind="stable")
    return keys[order], owner[order]


def pairs(x, y, index, size):
    """Every (point, box) pair whose box touches the point's bin."""
    keys, owner = index
    point_keys = numpy.floor(x / size).astype(numpy.int64) * 1000003 + numpy.floor(y / size).astype(numpy.int64)
    low = numpy.searchsorted(keys, point_keys, "left")
    counts = numpy.searchsorted(keys, point_keys, "right") - low
    point = numpy.repeat(numpy.arange(len(x)), counts)
    start = numpy.repeat(low - (numpy.cumsum(counts) - counts), counts)
    return point, owner[start + numpy.arange(counts.sum())]


# WIRES
def judge_wires(segments, boxes, ranks, size):
    """Width of each segment and the shape that names its structure, from the shapes that hold both its ends.

    The width is that of the widest shape that holds the whole segment. The structure is that of
    the widest special wire or via metal that holds it, or else of the widest pin. A segment that
    no single shape holds keeps width 0 and shape -1."""
    count = len(segments)
    width = numpy.zeros(count)
    best = numpy.full(count, -1)
    index = bin_keys(boxes, size)
    x0, y0, x1, y1 = segments.T
    low_x, high_x = numpy.minimum(x0, x1), numpy.maximum(x0, x1)
    low_y, high_y = numpy.minimum(y0, y1), numpy.maximum(y0, y1)
    flat = numpy.abs(y1 - y0) <= TOLERANCE
    upright = numpy.abs(x1 - x0) <= TOLERANCE
    for first in range(0, count, CHUNK):
        part = slice(first, min(first + CHUNK, count))
        point, box = pairs((low_x[part] + high_x[part]) / 2, (low_y[part] + high_y[part]) / 2, index, size)
        point += first
        held = ((boxes[box, 0] - TOLERANCE <= low_x[point]) & (high_x[point] <= boxes[box, 2] + TOLERANCE)
                & (boxes[box, 1] - TOLERANCE <= low_y[point]) & (high_y[point] <= boxes[box, 3] + TOLERANCE))
        point, box = point[held], box[held]
        if not len(point):
            continue
        box_width = boxes[box, 2] - boxes[box, 0]
        box_height = boxes[box, 3] - boxes[box, 1]
        across = numpy.where(flat[point], box_height,
                             numpy.where(upright[point], box_width, numpy.minimum(box_width, box_height)))
        numpy.maximum.at(width, point, across)
        order = numpy.lexsort((ranks[box], across, ranks[box] > 0, point))
        last = numpy.r_[point[order][1:] != point[order][:-1], True]
        best[point[order][last]] = box[order][last]
    return width, best, index


def piecewise_width(segment, boxes, kinds, ranks, index, size):
    """Narrowest width along the segment of the widest shape at each point, and the structure of the
    shape at the narrowest point; None where a piece is bare."""
    x0, y0, x1, y1 = segment
    steps = int(numpy.hypot(x1 - x0, y1 - y0) // (size / 2)) + 1
    fractions = numpy.linspace(0.0, 1.0, steps + 1)
    _, candidates = pairs(x0 + (x1 - x0) * fractions, y0 + (y1 - y0) * fractions, index, size)
    candidates = numpy.unique(candidates)
    if abs(y1 - y0) > TOLERANCE and abs(x1 - x0) > TOLERANCE:
        # A slanted piece joins two nodes inside one pin; both ends must lie in metal.
        narrowest = None
        for x, y in ((x0, y0), (x1, y1)):
            holding = [c for c in candidates if inside((x, y), boxes[c])]
            if not holding:
                return None, None
            widest = max(holding, key=lambda c: (min(boxes[c, 2] - boxes[c, 0], boxes[c, 3] - boxes[c, 1]),
                                                 ranks[c]))
            width = min(boxes[widest, 2] - boxes[widest, 0], boxes[widest, 3] - boxes[widest, 1])
            if narrowest is None or width < narrowest[0]:
                narrowest = (width, kinds[widest])
        return narrowest
    horizontal = abs(y1 - y0) <= TOLERANCE
    along, across = (0, 1) if horizontal else (1, 0)
    start, end = sorted(((x0, y0)[along], (x1, y1)[along]))
    level = (y0 if horizontal else x0)
    pieces = [c for c in candidates
              if boxes[c, across] - TOLERANCE <= level <= boxes[c, across + 2] + TOLERANCE
              and boxes[c, along] - TOLERANCE <= end and boxes[c, along + 2] + TOLERANCE >= start]
    cuts = sorted({start, end} | {min(max(boxes[c, along], start), end) for c in pieces}
                  | {min(max(boxes[c, along + 2], start), end) for c in pieces})
    narrowest = None
    for first, second in zip(cuts, cuts[1:]) if len(cuts) > 1 else [(start, end)]:
        covering = [c for c in pieces
                    if boxes[c, along] - TOLERANCE <= first and boxes[c, along + 2] + TOLERANCE >= second]
        if not covering:
            return None, None
        widest = max(covering, key=lambda c: (boxes[c, across + 2] - boxes[c, across], ranks[c]))
        width = boxes[widest, across + 2] - boxes[widest, across]
        if narrowest is None or width < narrowest[0]:
            narrowest = (width, kinds[widest])
    return narrowest


def inside(point, box, margin=TOLERANCE):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


# VIAS
def distance(x, y, boxes):
    dx = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0.0)
    dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)
    return numpy.hypot(dx, dy)


def assign_vias(low_points, high_points, bottom, top, margin):
    """Index of the via array that each via segment passes through, -1 where none lies within the margin.

    The grid analysis splits one array into many connections between nodes of its two metals,
    so each connection goes to the array whose metals lie nearest both of its nodes."""
    reach = numpy.stack([numpy.minimum(bottom[:, 0], top[:, 0]) - margin, numpy.minimum(bottom[:, 1], top[:, 1]) - margin,
                         numpy.maximum(bottom[:, 2], top[:, 2]) + margin, numpy.maximum(bottom[:, 3], top[:, 3]) + margin],
                        axis=1)
    size = 10.0
    index = bin_keys(reach, size)
    middle = (low_points + high_points) / 2
    point, array = pairs(middle[:, 0], middle[:, 1], index, size)
    gap = numpy.maximum(distance(low_points[point, 0], low_points[point, 1], bottom[array]),
                        distance(high_points[point, 0], high_points[point, 1], top[array]))
    chosen = numpy.full(len(low_points), -1)
    order = numpy.lexsort((-gap, point))
    last = numpy.r_[point[order][1:] != point[order][:-1], True]
    best = order[last]
    near = gap[best] <= margin
    chosen[point[best][near]] = array[best][near]
    return chosen


# REPORT
def location(row):
    if row["kind"] == "via":
        return f"({row['x0']:.2f}, {row['y0']:.2f})"
    return f"({row['x0']:.2f}, {row['y0']:.2f})-({row['x1']:.2f}, {row['y1']:.2f})"


def carrier(row):
    if row["kind"] == "via":
        return f"{row['cuts']} cuts"
    return f"{row['width']:.3f} um"


def print_table(title, rows, first):
    print(f"\n{title}")
    print(f"  {first:16s} {'segments':>9s} {'ratio':>7s} {'net':4s} {'current mA':>11s} {'width/cuts':>12s}  place")
    for name, row in rows:
        print(f"  {name:16s} {row.get('judged', ''):>9} {row['ratio']:7.3f} {row['net']:4s} {row['current']:11.3f} "
              f"{carrier(row):>12s}  {row['structure']} on {row['layer']} at {location(row)}")


def write_csv(path, groups, worst, limits):
    fields = ["table", "name", "ratio", "net", "layer", "structure", "x0", "y0", "x1", "y1",
              "current_ma", "width_um", "cuts", "limit_ma", "derated_limit_ma", "segments"]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(fields)
        for table, rows in groups + [("worst", worst)]:
            for name, row in rows:
                limit = limits[row["layer"]] * (row["cuts"] if row["kind"] == "via" else row["width"])
                writer.writerow([table, name, f"{row['ratio']:.4f}", row["net"], row["layer"], row["structure"],
                                 f"{row['x0']:.3f}", f"{row['y0']:.3f}", f"{row['x1']:.3f}", f"{row['y1']:.3f}",
                                 f"{row['current']:.4f}", "" if row["kind"] == "via" else f"{row['width']:.3f}",
                                 row["cuts"] if row["kind"] == "via" else "", f"{limit:.4f}",
                                 f"{limit * LIMIT_SHARE:.4f}", row.get("judged", "")])


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    platform_lef = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", default="build/signoff/lacewing/ir", help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_file", default="build/signoff/lacewing/layout/final.def",
                        help="DEF of the same run, for widths and cuts that the current files lack")
    parser.add_argument("--out", help="folder for supply_em.csv, the figures of this run")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tech-lef", default=os.path.join(platform_lef, "sg13g2_tech.lef"))
    parser.add_argument("--lef", action="append", default=[], help="cell, pad and macro LEF (default: the kit's)")
    parser.add_argument("--show", type=int, default=10, help="unmatched segments and worst places to print")
    parser.add_argument("--via-margin", type=float, default=5.0,
                        help="um between a via segment's nodes and the metal of the array it belongs to")
    args = parser.parse_args()
    started = time.time()

    limits, kinds = read_limits(args.tech_lef)
    metals = [layer for layer, kind in kinds.items() if kind == "ROUTING"]
    cut_layers = [layer for layer, kind in kinds.items() if kind == "CUT"]
    between = {}
    for lower, upper in zip(metals, metals[1:]):
        cuts = [name for name in list(kinds)[list(kinds).index(lower) + 1:list(kinds).index(upper)]
                if name in cut_layers]
        if len(cuts) != 1:
            fail(f"{lower} and {upper} have {len(cuts)} cut layers between them")
        between[(metals.index(lower), metals.index(upper))] = cuts[0]
    missing = [layer for layer in metals + list(between.values()) if layer not in limits]
    if missing:
        fail(f"no DCCURRENTDENSITY for {', '.join(missing)}")
    lefs = args.lef or [os.path.join(platform_lef, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
        sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef")))
    macros, lef_vias = read_lef_geometry([args.tech_lef] + lefs)

    currents = {}
    layer_index = {name: index for index, name in enumerate(metals)}
    for net in args.nets:
        currents[net] = read_currents(os.path.join(args.ir_dir, f"{net}.current.csv"), layer_index)
    wires, arrays, pins, blocks = read_def(args.def_file, args.nets, macros, lef_vias, set(cut_layers))
    print(f"supply_em: inputs read in {time.time() - started:.0f} s")

    # The current files are at the workload's power; the target is at 1.25 times that.
    print(f"supply_em: currents scaled by {POWER_SCALE} from the workload's power; ratio is the current over "
          f"{LIMIT_SHARE:.0%} of DCCURRENTDENSITY in {os.path.basename(args.tech_lef)}, which passes below 1.000")
    rows = []
    unmatched = []
    judged = 0
    for net in args.nets:
        table = currents[net]
        tagged, frame = classify(wires[net], arrays[net], blocks)
        print(f"supply_em: {net} has {len(table['line'])} segments, core ring box "
              f"{'none' if frame is None else '(%.2f, %.2f)-(%.2f, %.2f)' % frame}")
        low_layer = numpy.minimum(table["layer0"], table["layer1"])
        high_layer = numpy.maximum(table["layer0"], table["layer1"])
        current = numpy.abs(table["current"]) * 1000.0 * POWER_SCALE
        ends = numpy.stack([table["x0"], table["y0"], table["x1"], table["y1"]], axis=1)
        done = numpy.zeros(len(current), dtype=bool)

        # Wire segments, layer by layer
        flat = low_layer == high_layer
        zero = flat & (ends[:, 0] == ends[:, 2]) & (ends[:, 1] == ends[:, 3])
        if zero.any():
            fail(f"{net} line {table['line'][zero][0]}: a wire segment of no length")
        for layer_number, layer in enumerate(metals):
            chosen = numpy.flatnonzero(flat & (low_layer == layer_number))
            if not len(chosen):
                continue
            if "width" in table:
                width = table["width"][chosen]
                names = numpy.full(len(chosen), "given width", dtype=object)
            else:
                width, names = wire_widths(ends[chosen], layer, tagged, arrays[net], pins[net],
                                           10.0 if layer in GRID_LAYERS + (STRAP_LAYER,) else 2.0)
                for position in numpy.flatnonzero(width <= 0):
                    segment = ends[chosen[position]]
                    unmatched.append(f"{net} {layer} ({segment[0]:.2f}, {segment[1]:.2f})-"
                                     f"({segment[2]:.2f}, {segment[3]:.2f}), line {table['line'][chosen[position]]}")
            good = width > 0
            keep = chosen[good]
            done[keep] = True
            rows.append({"net": net, "layer": layer, "kind": "wire", "width": width[good],
                         "ratio": current[keep] / (LIMIT_SHARE * limits[layer] * width[good]),
                         "current": current[keep], "structure": names[good], "ends": ends[keep],
                         "lines": numpy.ones(len(keep), dtype=int)})

        # Via segments, by the array that each passes through
        for (low, high), cut_layer in between.items():
            chosen = numpy.flatnonzero((low_layer == low) & (high_layer == high))
            if not len(chosen):
                continue
            candidates = [array for array in arrays[net] if array["layer"] == cut_layer]
            owner = numpy.full(len(chosen), -1)
            if candidates:
                bottom = numpy.array([array["metal"].get(metals[low], [array["box"]])[0] for array in candidates])
                top = numpy.array([array["metal"].get(metals[high], [array["box"]])[0] for array in candidates])
                lower_first = (table["layer0"][chosen] == low)[:, None]
                low_points = numpy.where(lower_first, ends[chosen][:, :2], ends[chosen][:, 2:])
                high_points = numpy.where(lower_first, ends[chosen][:, 2:], ends[chosen][:, :2])
                owner = assign_vias(low_points, high_points, bottom, top, args.via_margin)
            for segment in chosen[owner < 0]:
                unmatched.append(f"{net} {cut_layer} ({ends[segment, 0]:.2f}, {ends[segment, 1]:.2f}), "
                                 f"line {table['line'][segment]}")
            held = owner >= 0
            if not held.any():
                continue
            done[chosen[held]] = True
            total = numpy.bincount(owner[held], weights=current[chosen][held], minlength=len(candidates))
            connections = numpy.bincount(owner[held], minlength=len(candidates))
            used = numpy.flatnonzero(connections)
            cuts = numpy.array([array["cuts"] for array in candidates])[used]
            centres = numpy.array([array["at"] for array in candidates])[used]
            rows.append({"net": net, "layer": cut_layer, "kind": "via", "cuts": cuts,
                         "ratio": total[used] / (LIMIT_SHARE * limits[cut_layer] * cuts), "current": total[used],
                         "structure": numpy.array([candidates[i]["structure"] for i in used], dtype=object),
                         "ends": numpy.hstack([centres, centres]), "lines": connections[used]})

        # Via segments between layers that are not neighbours
        stray = ~done & ~flat & ~numpy.isin(low_layer * 100 + high_layer, [low * 100 + high for low, high in between])
        if stray.any():
            line = table["line"][stray][0]
            fail(f"{net} line {line}: {metals[low_layer[stray][0]]} and {metals[high_layer[stray][0]]} are not neighbours")
        if not unmatched and not done.all():
            fail(f"{net} line {table['line'][~done][0]} was not judged")
        judged += int(done.sum())

    if unmatched:
        for line in unmatched[:args.show]:
            print(f"supply_em: no wire or via found for {line}")
        fail(f"{len(unmatched)} segments match no wire or via of {args.def_file}")
    report(rows, limits, kinds, args, judged, started)


def wire_widths(segments, layer, tagged, arrays, pins, size):
    """Width and structure of each segment on one layer, zero width where no metal holds it."""
    shapes = [(box, kind, 2) for name, box, kind in tagged if name == layer]
    shapes += [(box, array["structure"], 1) for array in arrays for box in array["metal"].get(layer, [])]
    boxes = [numpy.array([box for box, _, _ in shapes]).reshape(-1, 4)]
    names = [kind for _, kind, _ in shapes]
    ranks = [rank for _, _, rank in shapes]
    for name, moved, kind in pins:
        if name == layer:
            boxes.append(moved)
            names += [kind] * len(moved)
            ranks += [0] * len(moved)
    boxes = numpy.concatenate(boxes)
    if not len(boxes):
        return numpy.zeros(len(segments)), numpy.full(len(segments), "", dtype=object)
    kinds = numpy.array(names, dtype=object)
    ranks = numpy.array(ranks)
    width, best, index = judge_wires(segments, boxes, ranks, size)
    structure = numpy.full(len(segments), "", dtype=object)
    structure[best >= 0] = kinds[best[best >= 0]]
    for position in numpy.flatnonzero(best < 0):
        found, name = piecewise_width(segments[position], boxes, kinds, ranks, index, size)
        if found is not None and name is not None:
            width[position], structure[position] = found, name
    return width, structure


def best(rows, chosen):
    """The row of the highest ratio among the given groups."""
    top = None
    for row in rows:
        if not chosen(row) or not len(row["ratio"]):
            continue
        position = int(numpy.argmax(row["ratio"]))
        if top is None or row["ratio"][position] > top["ratio"]:
            top = place(row, position)
    return top


def place(row, position):
    x0, y0, x1, y1 = row["ends"][position]
    entry = {"net": row["net"], "layer": row["layer"], "kind": row["kind"], "ratio": float(row["ratio"][position]),
             "current": float(row["current"][position]), "structure": row["structure"][position],
             "x0": x0, "y0": y0, "x1": x1, "y1": y1, "width": 0.0, "cuts": 0}
    if row["kind"] == "via":
        entry["cuts"] = int(row["cuts"][position])
    else:
        entry["width"] = float(row["width"][position])
    return entry


def report(rows, limits, kinds, args, judged, started):
    layers = [name for name in kinds if any(row["layer"] == name and len(row["ratio"]) for row in rows)]
    by_layer = []
    for layer in layers:
        entry = best(rows, lambda row: row["layer"] == layer)
        entry["judged"] = sum(int(row["lines"].sum()) for row in rows if row["layer"] == layer)
        by_layer.append((layer, entry))
    by_structure = []
    for name in STRUCTURES + ("given width",):
        entry = None
        count = 0
        for row in rows:
            mask = row["structure"] == name
            if not mask.any():
                continue
            count += int(row["lines"][mask].sum())
            position = int(numpy.flatnonzero(mask)[numpy.argmax(row["ratio"][mask])])
            if entry is None or row["ratio"][position] > entry["ratio"]:
                entry = place(row, position)
        if entry is not None:
            entry["judged"] = count
            by_structure.append((name, entry))
    unnamed = sum(int((row["structure"] == "").sum()) for row in rows)
    if unnamed:
        fail(f"{unnamed} segments have no structure")
    if sum(entry["judged"] for _, entry in by_structure) != judged:
        fail(f"the structures hold {sum(entry['judged'] for _, entry in by_structure)} of {judged} segments")

    candidates = []
    for row in rows:
        for position in numpy.argsort(-row["ratio"])[:args.show]:
            candidates.append(place(row, int(position)))
    worst = sorted(candidates, key=lambda entry: -entry["ratio"])[:args.show]

    print_table("Worst ratio per layer", by_layer, "layer")
    print_table("Worst ratio per structure", by_structure, "structure")
    print_table(f"The {len(worst)} worst places", [(str(rank), entry) for rank, entry in enumerate(worst, 1)], "rank")
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        write_csv(os.path.join(args.out, "supply_em.csv"),
                  [("layer", by_layer), ("structure", by_structure)],
                  [(str(rank), entry) for rank, entry in enumerate(worst, 1)], limits)
        print(f"\nsupply_em: figures written to {os.path.join(args.out, 'supply_em.csv')}")
    if not worst:
        fail("no segment was judged")
    figure = worst[0]["ratio"]
    print(f"\nsupply_em: all {judged} segments judged in {time.time() - started:.0f} s")
    print(f"FIGURE supply_em_derated_ratio {figure:.4f}")
    if figure >= 1.0:
        fail(f"worst ratio {figure:.3f} of the derated limit reaches 1.0")
    print("supply_em: PASS")


if __name__ == "__main__":
    main()
