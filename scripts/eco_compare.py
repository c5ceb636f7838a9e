#!/usr/bin/env python3
"""Compare the DEF before and after a metal-only layout stage.

Components, pins and every shape off the metal stack must stay exactly as they
were. The changed shapes of Metal1 to TopMetal2 and their vias are counted.
"""

import argparse
import os
import re
import sys
from collections import Counter

NAME = "eco_compare"
METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
               "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SEGMENT_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


def tokens_of(text):
    return re.sub(r"([()])", r" \1 ", text).split()


# VIA DEFINITIONS
def generated_via(words, scale):
    """Shapes of a via given by its rule's parameters, as in a DEF VIAS entry."""
    values = {}
    index = 0
    while index < len(words):
        word = words[index].upper()
        if word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            values[word] = [float(value) for value in words[index + 1:index + 3]]
            index += 3
        elif word in ("ENCLOSURE", "OFFSET"):
            values[word] = [float(value) for value in words[index + 1:index + 5]]
            index += 5
        elif word == "LAYERS":
            values[word] = words[index + 1:index + 4]
            index += 4
        elif word == "PATTERN":
            raise DefError("a via rule with a cut PATTERN is not read")
        else:
            index += 1
    for needed in ("CUTSIZE", "CUTSPACING", "LAYERS", "ENCLOSURE"):
        if needed not in values:
            raise DefError(f"via rule parameters without {needed}")
    rows, columns = (int(value) for value in values.get("ROWCOL", [1, 1]))
    cut_x, cut_y = (value * scale for value in values["CUTSIZE"])
    space_x, space_y = (value * scale for value in values["CUTSPACING"])
    origin_x, origin_y = (value * scale for value in values.get("ORIGIN", [0, 0]))
    bottom_x, bottom_y, top_x, top_y = (value * scale for value in values["ENCLOSURE"])
    offsets = [value * scale for value in values.get("OFFSET", [0, 0, 0, 0])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, bottom = origin_x - width / 2, origin_y - height / 2
    bottom_layer, cut_layer, top_layer = values["LAYERS"]
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = bottom + row * (cut_y + space_y)
            shapes.append((cut_layer, "RECT", x, y, x + cut_x, y + cut_y))
    for layer, enclose_x, enclose_y, shift_x, shift_y in (
            (bottom_layer, bottom_x, bottom_y, offsets[0], offsets[1]),
            (top_layer, top_x, top_y, offsets[2], offsets[3])):
        shapes.append((layer, "RECT", left - enclose_x + shift_x, bottom - enclose_y + shift_y,
                       left + width + enclose_x + shift_x, bottom + height + enclose_y + shift_y))
    return tuple(sorted((layer, kind) + tuple(round(value) for value in box) for layer, kind, *box in shapes))


class Technology:
    """Routing layers and fixed vias of a technology LEF, in DEF units."""

    def __init__(self, path, scale):
        if not os.path.isfile(path):
            fail(f"LEF {path} not found")
        self.routing = set()
        self.vias = {}
        try:
            self.read(path, scale)
        except (DefError, IndexError, ValueError) as error:
            fail(f"{path}: not understood ({type(error).__name__}: {error})")
        if not self.vias or not self.routing:
            fail(f"LEF {path} defines no routing layers or no vias")

    def read(self, path, scale):
        via = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if via is None:
                    if keyword == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif keyword == "TYPE" and layer and words[1].upper() == "ROUTING":
                        self.routing.add(layer)
                    elif keyword == "VIA" and len(words) >= 2:
                        via, layer, shapes, rule_words = words[1], None, [], []
                    continue
                if keyword == "END" and words[1:] == [via]:
                    if rule_words:
                        self.vias[via] = generated_via(rule_words, scale)
                    elif shapes:
                        self.vias[via] = tuple(sorted(shapes))
                    via = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    if words[1].upper() == "MASK":
                        words = words[2:]
                    shapes.append((layer, keyword) + tuple(round(float(word) * scale) for word in words[1:]))
                elif keyword in ("VIARULE", "CUTSIZE", "CUTSPACING", "LAYERS", "ENCLOSURE", "ROWCOL",
                                 "ORIGIN", "OFFSET", "PATTERN"):
                    rule_words += words


def def_units(path):
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    fail(f"{path}: no UNITS statement before the components")


def def_via(words):
    """Shapes of one DEF VIAS entry, relative to the via's origin."""
    if "VIARULE" in words:
        return generated_via([word for word in words if word not in "+()"], 1.0)
    shapes = []
    index = 0
    while index < len(words):
        if words[index] in ("RECT", "POLYGON"):
            kind, layer = words[index], words[index + 1]
            index += 2
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            numbers = []
            while index < len(words) and words[index] not in ("+", ";"):
                if words[index] not in "()":
                    numbers.append(int(words[index]))
                index += 1
            shapes.append((layer, kind) + tuple(numbers))
        else:
            index += 1
    if not shapes:
        raise DefError("via without shapes")
    return tuple(sorted(shapes))


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def place_via(shapes, x, y, orientation):
    """Absolute shapes of a via at (x, y), one tuple per layer shape."""
    placed = []
    for shape in shapes:
        layer, kind, numbers = shape[0], shape[1], shape[2:]
        points = [orient(numbers[i], numbers[i + 1], orientation) for i in range(0, len(numbers), 2)]
        points = [(px + x, py + y) for px, py in points]
        if kind == "RECT":
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            points = [(min(xs), min(ys)), (max(xs), max(ys))]
        placed.append((layer, kind, tuple(points)))
    return placed


# DEF READER
class Layout:
    """What a metal-only change must keep, and the routed shapes to count."""

    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        self.design = None
        self.units = None
        self.outline = Counter()
        self.others = Counter()
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.connections = {}
        self.net_options = {}
        self.placement_blockages = Counter()
        self.shapes = Counter()
        self.via_uses = Counter()


def statements(path):
    """(section, words) for every statement of a DEF, sections by name."""
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not words:
                if not stripped or stripped.startswith("#"):
                    continue
                head = stripped.split()[0]
                if head == "END" and len(stripped.split()) > 1:
                    section = None
                    continue
                if head in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS",
                            "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SLOTS",
                            "PINPROPERTIES", "STYLES", "SCANCHAINS"):
                    section = head
                    if head == "PROPERTYDEFINITIONS":
                        section = "SKIP"
                    continue
            if section == "SKIP":
                continue
            words += tokens_of(stripped)
            if words and words[-1] == ";":
                yield section, words[:-1]
                words = []
    if words:
        raise DefError("the file ends inside a statement")


def read_def(path, technology):
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    layout = Layout(path, technology)
    try:
        for section, words in statements(path):
            if section is None:
                read_header(layout, words)
            elif section == "VIAS":
                layout.vias[words[1]] = def_via(words[2:])
            elif section == "COMPONENTS":
                read_component(layout, words)
            elif section == "PINS":
                layout.pins[words[1]] = " ".join(words[2:])
            elif section == "BLOCKAGES":
                read_blockage(layout, words)
            elif section in ("NETS", "SPECIALNETS"):
                read_net(layout, words, section == "SPECIALNETS")
            elif section == "FILLS":
                read_fill(layout, words)
            else:
                layout.others[(section, " ".join(words))] += 1
    except (DefError, IndexError, ValueError, KeyError) as error:
        fail(f"{path}: not understood ({type(error).__name__}: {error})")
    if layout.design is None or layout.units is None:
        fail(f"{path}: no DESIGN or UNITS statement")
    if not layout.components or not (layout.shapes or layout.via_uses):
        fail(f"{path}: no components or no routed shapes")
    return layout


def read_header(layout, words):
    keyword = words[0]
    if keyword == "DESIGN":
        layout.design = words[1]
    elif keyword == "UNITS":
        layout.units = int(words[3])
    elif keyword in ("DIEAREA", "ROW"):
        layout.outline[(keyword, " ".join(words[1:]))] += 1


def read_component(layout, words):
    name, master = words[1], words[2]
    location = orientation = None
    others = []
    index = 3
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            others.append(words[index + 1])
            location = (int(words[index + 3]), int(words[index + 4]))
            orientation = words[index + 6]
            index += 7
        else:
            others.append(words[index])
            index += 1
    layout.components[name] = (master, location, orientation, " ".join(others))


def read_blockage(layout, words):
    if words[1] != "LAYER":
        layout.placement_blockages[" ".join(words[1:])] += 1
        return
    layer = words[2]
    index = 3
    while index < len(words):
        if words[index] in ("RECT", "POLYGON"):
            kind = words[index]
            index += 1
            points = []
            while index < len(words) and words[index] == "(":
                points.append((int(words[index + 1]), int(words[index + 2])))
                index += 4
            layout.shapes[(layer, "blockage", kind, tuple(points))] += 1
        else:
            index += 1


def read_fill(layout, words):
    if words[1] == "VIA":
        index = 3
        while index < len(words) and words[index] != "(":
            index += 1
        while index < len(words) and words[index] == "(":
            point = (int(words[index + 1]), int(words[index + 2]))
            layout.via_uses[("fill", words[2], point, "N")] += 1
            index += 4
        return
    layer = words[2]
    index = 3
    while index < len(words):
        if words[index] in ("RECT", "POLYGON"):
            kind = words[index]
            index += 1
            points = []
            while index < len(words) and words[index] == "(":
                points.append((int(words[index + 1]), int(words[index + 2])))
                index += 4
            layout.shapes[(layer, "fill", kind, tuple(points))] += 1
        else:
            index += 1


def read_net(layout, words, special):
    net = ("special " if special else "") + words[1]
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(" ".join(words[index + 1:end]))
        index = end + 1
    layout.connections[net] = tuple(sorted(connections))
    options = []
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"net {words[1]}: '{words[index]}' where an option was expected")
        keyword = words[index + 1]
        index += 2
        if keyword in ROUTE_STARTS:
            if keyword == "SHIELD":
                index += 1
            index = read_route(layout, net, words, index, special)
        elif keyword in ("RECT", "POLYGON") and special:
            layer = words[index]
            index += 1
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            points = []
            while index < len(words) and words[index] == "(":
                points.append((int(words[index + 1]), int(words[index + 2])))
                index += 4
            layout.shapes[(layer, net, keyword, tuple(points))] += 1
        elif keyword == "SUBNET":
            raise DefError(f"net {words[1]}: SUBNET is not read")
        else:
            option = [keyword]
            while index < len(words) and words[index] != "+":
                option.append(words[index])
                index += 1
            options.append(" ".join(option))
    layout.net_options[net] = tuple(options)


def via_definition(layout, name):
    definition = layout.vias.get(name) or layout.technology.vias.get(name)
    if definition is None:
        raise DefError(f"via {name} is defined neither in the DEF nor in the LEF")
    return definition


def other_layer(layout, name, layer):
    """Routing layer that a path continues on after a via."""
    layers = sorted({shape[0] for shape in via_definition(layout, name)} & layout.technology.routing)
    if layer in layers and len(layers) == 2:
        return layers[1 - layers.index(layer)]
    return layer


def read_route(layout, net, words, index, special):
    """Wires, patches and vias of one routing statement, up to the next net option."""
    while True:
        layer = words[index]
        index += 1
        attributes = []
        if special:
            attributes.append(words[index])
            index += 1
        previous = None
        while index < len(words):
            word = words[index]
            if word == "+":
                if words[index + 1] not in SEGMENT_OPTIONS:
                    return index
                attributes += words[index + 1:index + 3]
                index += 3
            elif word == "NEW":
                index += 1
                break
            elif word in ("TAPER",):
                attributes.append(word)
                index += 1
            elif word in ("TAPERRULE", "MASK", "STYLE"):
                attributes += words[index:index + 2]
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                index = end + 1
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y) + tuple(int(value) for value in values[2:])
                if previous is not None:
                    layout.shapes[(layer, net, "wire", " ".join(attributes), previous, point)] += 1
                previous = point
            elif word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous = (x, y)
                index = end + 1
            elif word == "RECT":
                numbers = tuple(int(value) for value in words[index + 2:index + 6])
                layout.shapes[(layer, net, "patch", previous[:2], numbers)] += 1
                index += 7
            else:
                index += 1
                orientation = "N"
                if index < len(words) and words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                repeat = ""
                if index < len(words) and words[index] == "DO":
                    repeat = " ".join(words[index:index + 7])
                    index += 7
                layout.via_uses[(net, word, previous[:2], orientation, repeat)] += 1
                layer = other_layer(layout, word, layer)
        else:
            return index


# COMPARISON
def via_shapes(layout, uses):
    """Layer shapes of each via use, keyed so that both sides compare."""
    shapes = Counter()
    for use, count in uses.items():
        net, name, point, orientation = use[:4]
        repeat = use[4] if len(use) > 4 else ""
        try:
            definition = via_definition(layout, name)
        except DefError as error:
            fail(f"{layout.path}: {error}")
        places = [point]
        if repeat:
            _, columns, _, rows, _, step_x, step_y = repeat.split()
            places = [(point[0] + column * int(step_x), point[1] + row * int(step_y))
                      for row in range(int(rows)) for column in range(int(columns))]
        for x, y in places:
            for layer, kind, points in place_via(definition, x, y, orientation):
                shapes[(layer, net, "via", kind, points)] += count
    return shapes


def difference(before, after):
    return (before - after) + (after - before)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF written from the stage's input database")
    parser.add_argument("--after", required=True, help="DEF written from the stage's output database")
    parser.add_argument("--lef", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    args = parser.parse_args()

    technology = Technology(args.lef, def_units(args.before))
    before = read_def(args.before, technology)
    after = read_def(args.after, technology)
    if before.design != after.design or before.units != after.units:
        fail(f"design {before.design} at {before.units} units against {after.design} at {after.units}")
    problems = []

    # INSTANCES
    common = set(before.components) & set(after.components)
    changes = {"added": sorted(set(after.components) - set(before.components)),
               "removed": sorted(set(before.components) - set(after.components))}
    for index, label in enumerate(("remastered", "moved", "flipped", "with other attributes")):
        changes[label] = sorted(name for name in common
                                if before.components[name][index] != after.components[name][index])
    changed_instances = set().union(*changes.values())
    print(f"{NAME}: {len(before.components)} components before, {len(after.components)} after, "
          + ", ".join(f"{len(names)} {label}" for label, names in changes.items()))
    for label, names in changes.items():
        for name in names[:5]:
            print(f"{NAME}: {label} {name}")
    if changed_instances:
        problems.append(f"{len(changed_instances)} components changed")

    # PORTS AND CONNECTIONS
    pin_changes = sorted(name for name in set(before.pins) | set(after.pins)
                         if before.pins.get(name) != after.pins.get(name))
    print(f"{NAME}: {len(before.pins)} pins before, {len(after.pins)} after, {len(pin_changes)} changed")
    for name in pin_changes[:5]:
        print(f"{NAME}: pin {name} changed")
    if pin_changes:
        problems.append(f"{len(pin_changes)} pins changed")
    net_changes = sorted(name for name in set(before.connections) | set(after.connections)
                         if before.connections.get(name) != after.connections.get(name))
    print(f"{NAME}: {len(before.connections)} nets before, {len(after.connections)} after, "
          f"{len(net_changes)} with other connections")
    for name in net_changes[:5]:
        print(f"{NAME}: net {name} connects other pins")
    if net_changes:
        problems.append(f"{len(net_changes)} nets connect other pins")
    for name in sorted(set(before.net_options) & set(after.net_options)):
        if before.net_options[name] != after.net_options[name]:
            print(f"{NAME}: net {name} options {before.net_options[name]} -> {after.net_options[name]}")
    for section, text in difference(before.others, after.others):
        print(f"{NAME}: {section} differs: {text[:100]}")

    # OUTLINE AND PLACEMENT BLOCKAGES
    outline = difference(before.outline, after.outline) + \
        difference(before.placement_blockages, after.placement_blockages)
    for text in list(outline)[:5]:
        print(f"{NAME}: outline or placement blockage differs: {text}")

    # SHAPES PER LAYER
    # Vias are compared as uses first, and only the uses that differ are
    # drawn, because a routed chip has hundreds of thousands.
    lost_vias = before.via_uses - after.via_uses
    new_vias = after.via_uses - before.via_uses
    lost = (before.shapes - after.shapes) + (via_shapes(before, lost_vias) - via_shapes(after, new_vias))
    new = (after.shapes - before.shapes) + (via_shapes(after, new_vias) - via_shapes(before, lost_vias))
    removed, added = Counter(), Counter()
    for key, count in lost.items():
        removed[key[0]] += count
    for key, count in new.items():
        added[key[0]] += count
    base_layers = sorted((set(removed) | set(added)) - set(METAL_STACK))

    print(f"{NAME}: changed shapes per layer (removed, added)")
    for layer in METAL_STACK + base_layers:
        print(f"{layer:10s} {removed[layer]:7d} {added[layer]:7d}")
    for side, keys in (("removed", lost), ("added", new)):
        for key in [key for key in keys if key[0] not in METAL_STACK][:5]:
            print(f"{NAME}: {side} on {key[0]}: {key[1:]}")
    metal = sum(removed[layer] + added[layer] for layer in METAL_STACK)
    base = sum(removed[layer] + added[layer] for layer in base_layers) + sum(outline.values())
    print(f"FIGURE eco_changed_instances {len(changed_instances)}")
    print(f"FIGURE eco_changed_pins {len(pin_changes)}")
    print(f"FIGURE eco_changed_shapes_base {base}")
    print(f"FIGURE eco_changed_shapes_metal {metal}")
    if base:
        problems.append(f"{base} shapes or outline statements changed off the metal stack")
    if problems:
        fail("; ".join(problems))
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
