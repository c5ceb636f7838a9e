#!/usr/bin/env python3
"""Hold the routed adc_clk trunk, from its pad to the first buffer level, to its width and current targets."""

import argparse
import math
import os
import re
import sys

POWER_SCALE = 1.25
LIMIT_SHARE = 0.60
MIN_WIDTH_RATIO = 2.0
MIN_CUTS = 2


def fail(message):
    print(f"clock_trunk: FAIL, {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {what}: {error}")


# TECHNOLOGY LEF
def read_tech(path):
    """Default width of each routing layer, DC limits, and cut counts of fixed vias."""
    widths, limits, kinds, via_cuts, via_rects = {}, {}, {}, {}, {}
    layer = via = None
    for line in read_text(path, "the technology LEF").splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            layer = "PROPERTYDEFINITIONS"
        elif words[0] == "LAYER" and len(words) == 2 and layer is None and via is None:
            layer = words[1]
        elif words[0].upper() == "VIA" and len(words) > 1 and layer is None:
            via = words[1]
            via_cuts[via] = (None, 0)
            via_rects[via] = []
            via_layer = None
        elif via and words[0] == "LAYER":
            via_layer = words[1].rstrip(";")
        elif via and words[0] == "RECT":
            if kinds.get(via_layer) == "CUT":
                via_cuts[via] = (via_layer, via_cuts[via][1] + 1)
            elif kinds.get(via_layer) == "ROUTING":
                via_rects[via].append((via_layer, *[float(word.rstrip(";")) for word in words[1:5]]))
        elif via and words[0] == "END" and words[1:2] == [via]:
            via = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1].rstrip(";")
        elif layer and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and words[0] == "DCCURRENTDENSITY":
            if words[1] != "AVERAGE":
                fail(f"{path}: DCCURRENTDENSITY of {layer} is not an average value")
            try:
                limits[layer] = float(words[2].rstrip(";"))
            except ValueError:
                fail(f"{path}: DCCURRENTDENSITY of {layer} is a table, which this check does not read")
        elif layer and words[0] == "END" and words[1:2] == [layer]:
            layer = None
    if not limits:
        fail(f"{path} holds no DCCURRENTDENSITY")
    return widths, limits, kinds, via_cuts, via_rects


# DEF
def def_section(text, name):
    match = re.search(rf"^{name} .*?;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path, pad, pin):
    text = read_text(path, "the routed DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = float(units.group(1))

    rules, spacing_rules = {}, {}
    for statement in (def_section(text, "NONDEFAULTRULES") or "").split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            widths, spacings = {}, {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = float(words[index + 3]) / dbu
                    if words[index + 4:index + 5] == ["SPACING"]:
                        spacings[words[index + 1]] = float(words[index + 5]) / dbu
            rules[words[1]] = widths
            spacing_rules[words[1]] = spacings

    vias = {}
    for statement in (def_section(text, "VIAS") or "").split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            if "VIARULE" in words:
                cut = words[words.index("LAYERS") + 2]
                vias[words[1]] = (cut, int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1)
                continue
            # A via drawn as rectangles: its cuts are the rectangles on a layer named as a cut.
            layers = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
            cuts = [layer for layer in layers if "Via" in layer or layer == "Cont"]
            if not layers or len(set(cuts)) != 1:
                fail(f"{path}: via {words[1]} has neither a via rule nor rectangles on one cut layer")
            vias[words[1]] = (cuts[0], len(cuts))

    nets = def_section(text, "NETS")
    if nets is None:
        fail(f"{path} has no NETS")
    for statement in nets.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index = words.index(")", index) + 1
        if (pad, pin) in connections:
            return dbu, (rules, spacing_rules), vias, words[1].replace("\\", ""), connections, words[index:]
    fail(f"{path}: no net reaches {pad}/{pin}")


def routed_pieces(words, dbu, known_vias):
    """Wire segments (layer, length in um, tapered) and vias of a net's routing."""
    segments, via_names = [], []
    layer = rule = None
    tapered = False
    points = []
    index = 0
    while index < len(words):
        word = words[index]
        after_point = index > 0 and words[index - 1] == ")"
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, points, tapered = words[index + 1], [], False
            index += 2
            continue
        if word == "NONDEFAULTRULE":
            rule = words[index + 1]
            index += 2
            continue
        if word in ("TAPER", "TAPERRULE"):
            tapered = True
        elif word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (0.0, 0.0)
            point = (last[0] if x == "*" else float(x) / dbu, last[1] if y == "*" else float(y) / dbu)
            if points and point != points[-1]:
                segments.append((layer, abs(point[0] - points[-1][0]) + abs(point[1] - points[-1][1]),
                                 tapered, point))
            points.append(point)
            index = words.index(")", index) + 1
            continue
        elif word == "RECT" and layer:
            index = words.index(")", index) + 1
            continue
        elif layer and after_point and word not in ("+", "MASK", "VIRTUAL", "RECT", "NEW"):
            if word not in known_vias:
                fail(f"unknown via {word} in the routing")
            via_names.append((word, points[-1]))
        index += 1
    return segments, via_names, rule


# SPACING TO OTHER NETS
def def_via_rects(text, dbu, kinds):
    """Metal rectangles, in database units, of each via that the DEF defines."""
    rects = {}
    for statement in (def_section(text, "VIAS") or "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        numbers = {}
        for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                           ("ORIGIN", 2), ("OFFSET", 4), ("LAYERS", 3)):
            if key in words:
                start = words.index(key) + 1
                numbers[key] = words[start:start + count]
        if "LAYERS" in numbers:
            cut_x, cut_y = (float(word) for word in numbers["CUTSIZE"])
            space_x, space_y = (float(word) for word in numbers["CUTSPACING"])
            rows, columns = (int(word) for word in numbers.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (float(word) for word in numbers.get("ORIGIN", ["0", "0"]))
            offsets = [float(word) for word in numbers.get("OFFSET", ["0"] * 4)]
            enclosures = [float(word) for word in numbers["ENCLOSURE"]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, top = numbers["LAYERS"][0], numbers["LAYERS"][2]
            rects[words[1]] = [
                (layer, origin_x + offset_x - half_x - enclose_x, origin_y + offset_y - half_y - enclose_y,
                 origin_x + offset_x + half_x + enclose_x, origin_y + offset_y + half_y + enclose_y)
                for layer, offset_x, offset_y, enclose_x, enclose_y in (
                    (bottom, offsets[0], offsets[1], enclosures[0], enclosures[1]),
                    (top, offsets[2], offsets[3], enclosures[2], enclosures[3]))]
        else:
            rects[words[1]] = [
                (words[index + 1], float(words[index + 3]), float(words[index + 4]),
                 float(words[index + 7]), float(words[index + 8]))
                for index, word in enumerate(words)
                if word == "RECT" and kinds.get(words[index + 1]) == "ROUTING"]
    return rects


def routed_shapes(words, widths, via_rects, special):
    """Metal rectangles (layer, x0, y0, x1, y1) of one net's routing, in database units.
    A regular wire runs half its width past each end point, a special wire ends flush."""
    shapes = []
    layer, width, point = None, 0.0, None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            index += 2 if word != "SHIELD" else 3
            layer, point, tapered = words[index - 1], None, False
            width = widths(layer, False)
            if special and index < len(words) and re.fullmatch(r"[\d.]+", words[index]):
                width = float(words[index])
                index += 1
            continue
        if word in ("TAPER", "TAPERRULE"):
            width = widths(layer, True)
        elif word == "VIRTUAL":
            point = None
        elif word == "RECT" and special and words[index + 1] != "(":
            layer = words[index + 1]
            shapes.append((layer, float(words[index + 3]), float(words[index + 4]),
                           float(words[index + 7]), float(words[index + 8])))
            index += 10
            continue
        elif word == "RECT" and point:
            shapes.append((layer, point[0] + float(words[index + 2]), point[1] + float(words[index + 3]),
                           point[0] + float(words[index + 4]), point[1] + float(words[index + 5])))
            index += 7
            continue
        elif word == "(" and layer:
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            extension = 0.0 if special else width / 2
            if len(values) > 2:
                extension = float(values[2])
            if point is not None and (x, y) != point:
                shapes.append((layer, min(x, point[0]) - (extension if y == point[1] else width / 2),
                               min(y, point[1]) - (extension if x == point[0] else width / 2),
                               max(x, point[0]) + (extension if y == point[1] else width / 2),
                               max(y, point[1]) + (extension if x == point[0] else width / 2)))
            point = (x, y)
            index = close + 1
            continue
        elif layer and point and word in via_rects:
            layers = set()
            for via_layer, x0, y0, x1, y1 in via_rects[word]:
                shapes.append((via_layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                layers.add(via_layer)
            if layer in layers and len(layers) == 2:
                layer = (layers - {layer}).pop()
        index += 1
    return shapes


def box_distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def trunk_spacing(text, dbu, net, rule, default_widths, kinds, lef_rects, spacings):
    """Smallest distance on each layer from the trunk to the wires, vias and
    special wiring of every other net, in um, with the nearest net."""
    via_rects = {name: [(layer, *(value * dbu for value in box)) for layer, *box in rects]
                 for name, rects in lef_rects.items()}
    via_rects.update(def_via_rects(text, dbu, kinds))
    trunk_widths = {layer: width * dbu for layer, width in spacings[1].items()}

    def default_width(layer, tapered):
        if layer not in default_widths:
            fail(f"layer {layer} has no default width in the technology LEF")
        return default_widths[layer] * dbu

    def trunk_width(layer, tapered):
        return default_width(layer, True) if tapered else trunk_widths.get(layer, default_width(layer, True))

    statements = {}
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for statement in (def_section(text, section) or "").split(";"):
            words = statement.split()
            if len(words) > 1 and words[0] == "-":
                statements.setdefault(words[1].replace("\\", ""), []).append((words, special))
    trunk = [shape for words, special in statements[net]
             for shape in routed_shapes(words, trunk_width, via_rects, special)]
    if not trunk:
        fail(f"net {net} has no routed shape to measure spacing from")
    margin = max(spacings[0].values(), default=0.0) * dbu + 2 * dbu
    window = (min(shape[1] for shape in trunk) - margin, min(shape[2] for shape in trunk) - margin,
              max(shape[3] for shape in trunk) + margin, max(shape[4] for shape in trunk) + margin)

    nearest = {}
    for name, parts in statements.items():
        if name == net:
            continue
        for words, special in parts:
            if not any(word == "(" for word in words):
                continue
            for layer, *box in routed_shapes(words, default_width, via_rects, special):
                if box_distance(box, window) > 0:
                    continue
                for trunk_layer, *trunk_box in trunk:
                    if trunk_layer == layer:
                        distance = box_distance(box, trunk_box) / dbu
                        if layer not in nearest or distance < nearest[layer][0]:
                            nearest[layer] = (distance, name)
    layers = sorted({shape[0] for shape in trunk}, key=list(kinds).index)
    return {layer: nearest.get(layer, (math.inf, None)) for layer in layers}, margin / dbu


# PARASITICS AND LIBERTY
def spef_capacitance(path, net):
    """Total capacitance of one net in pF."""
    text = read_text(path, "the parasitics")
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    if not unit:
        fail(f"{path} has no *C_UNIT")
    scale = float(unit.group(1)) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}.get(unit.group(2).upper(), 0.0)
    if scale == 0.0:
        fail(f"{path}: unknown capacitance unit {unit.group(2)}")
    names = {}
    map_section = re.search(r"^\*NAME_MAP(.*?)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)", text, re.M | re.S)
    if map_section:
        for line in map_section.group(1).splitlines():
            words = line.split()
            if len(words) == 2:
                names[words[0]] = words[1].replace("\\", "")
    for match in re.finditer(r"^\*D_NET\s+(\S+)\s+([\d.eE+-]+)", text, re.M):
        name = names.get(match.group(1), match.group(1)).replace("\\", "")
        if name == net:
            return float(match.group(2)) * scale
    fail(f"{path} has no *D_NET of {net}")


def liberty_pin_caps(paths):
    """Input capacitance in pF of every cell pin in the Liberty files."""
    caps = {}
    for path in paths:
        text = read_text(path, "Liberty")
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        scale = 1.0
        if unit:
            scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}.get(unit.group(2).lower(), 0.0)
            if scale == 0.0:
                fail(f"{path}: unknown capacitance unit {unit.group(2)}")
        cell = pin = None
        depth = 0
        pin_depth = None
        for line in text.splitlines():
            cell_match = re.match(r"\s*cell\s*\(\s*\"?([\w!]+)\"?\s*\)", line)
            pin_match = re.match(r"\s*pin\s*\(\s*\"?([\w!\[\]]+)\"?\s*\)", line)
            if cell_match:
                cell = cell_match.group(1)
            elif pin_match and cell:
                pin, pin_depth = pin_match.group(1), depth
            cap_match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", line)
            if cap_match and cell and pin and depth == pin_depth + 1:
                caps[(cell, pin)] = float(cap_match.group(1)) * scale
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
    return caps


def master_of(path, instance):
    text = read_text(path, "the routed DEF")
    components = def_section(text, "COMPONENTS") or ""
    for statement in components.split(";"):
        words = statement.split()
        if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") == instance:
            return words[2]
    return None


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/signoff/lacewing/layout/final.def")
    parser.add_argument("--spef", default="build/signoff/lacewing/parasitics/typ_1p20V_25C.spef")
    parser.add_argument("--lib", action="append", default=[], help="Liberty with the loads' pins")
    parser.add_argument("--tech-lef", default=os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--pad", default="u_pad_adc_clk")
    parser.add_argument("--pin", default="p2c")
    parser.add_argument("--voltage", type=float, default=1.32)
    parser.add_argument("--frequency", type=float, default=100e6)
    parser.add_argument("--transition-ns", type=float, default=0.07)
    args = parser.parse_args()
    libs = args.lib or [
        os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    ] + [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in (
        "RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")]

    default_widths, limits, kinds, lef_vias, lef_via_rects = read_tech(args.tech_lef)
    dbu, (rules, spacing_rules), def_vias, net, connections, routing = read_def(args.def_file, args.pad, args.pin)
    segments, via_names, rule = routed_pieces(routing, dbu, set(def_vias) | set(lef_vias))
    if not segments:
        fail(f"net {net} has no routed wire")
    widths = rules.get(rule, {}) if rule else {}
    if rule and rule not in rules:
        fail(f"net {net} names the rule {rule}, which the DEF does not define")
    print(f"clock_trunk: net {net} from {args.pad}/{args.pin}, rule {rule or 'default'}, "
          f"{len(connections) - 1} loads, {len(segments)} wire segments, {len(via_names)} vias")

    # CAPACITANCE
    caps = liberty_pin_caps(libs)
    pin_cap = 0.0
    for instance, pin in connections:
        if (instance, pin) == (args.pad, args.pin) or instance == "PIN":
            continue
        master = master_of(args.def_file, instance)
        if master is None or (master, pin) not in caps:
            fail(f"no input capacitance for {instance}/{pin} ({master})")
        pin_cap += caps[(master, pin)]
        print(f"clock_trunk: load {instance}/{pin} ({master})")
    wire_cap = spef_capacitance(args.spef, net)
    capacitance = wire_cap + pin_cap

    # Each edge moves C*V in a triangular pulse as long as the transition t, once
    # each way per period T, so I_rms = 2 C V sqrt(2 / (3 t T)). It is taken in every piece.
    period_s = 1.0 / args.frequency
    transition_s = args.transition_ns * 1e-9
    charge = capacitance * 1e-12 * args.voltage
    current_ma = POWER_SCALE * 2.0 * charge * math.sqrt(2.0 / (3.0 * transition_s * period_s)) * 1e3
    print(f"clock_trunk: C = {wire_cap:.4f} pF of wire + {pin_cap:.4f} pF of pins, "
          f"I_rms = {POWER_SCALE} * 2 C {args.voltage} V sqrt(2 / (3 * {args.transition_ns} ns * "
          f"{period_s * 1e9:.1f} ns)) = {current_ma:.3f} mA")

    # WIDTH AND CURRENT PER LAYER
    width_ratio = None
    current_ratio = 0.0
    by_layer = {}
    for layer, length, tapered, point in segments:
        if layer not in default_widths or layer not in limits:
            fail(f"layer {layer} has no default width or limit in {args.tech_lef}")
        width = default_widths[layer] if tapered else widths.get(layer, default_widths[layer])
        ratio = width / default_widths[layer]
        density = current_ma / (limits[layer] * width)
        width_ratio = ratio if width_ratio is None else min(width_ratio, ratio)
        current_ratio = max(current_ratio, density)
        low, high, total = by_layer.get(layer, (ratio, density, 0.0))
        by_layer[layer] = (min(low, ratio), max(high, density), total + length)
    for name, point in via_names:
        cut, count = def_vias[name] if name in def_vias else lef_vias[name]
        if cut not in limits or count < 1:
            fail(f"via {name} of {net} has no cut layer with a limit")
        density = current_ma / (limits[cut] * count)
        current_ratio = max(current_ratio, density)
        fewest, high, number = by_layer.get(cut, (count, density, 0))
        by_layer[cut] = (min(fewest, count), max(high, density), number + 1)
    for layer in [name for name in kinds if name in by_layer]:
        low, high, total = by_layer[layer]
        if kinds[layer] == "CUT":
            print(f"{layer:10s} {total:4d} vias, at least {low} cuts, current {high:.3f} of the limit")
        else:
            print(f"{layer:10s} {total:9.1f} um, width {low:.2f} times the default, current {high:.3f} of the limit")

    # SPACING
    spacings = spacing_rules.get(rule, {}) if rule else {}
    nearest, margin = trunk_spacing(read_text(args.def_file, "the routed DEF"), dbu, net, rule,
                                    default_widths, kinds, lef_via_rects, (spacings, widths))
    spacing_ratio = math.inf
    unruled = []
    for layer, (distance, neighbour) in nearest.items():
        if layer not in spacings:
            unruled.append(layer)
            continue
        spacing_ratio = min(spacing_ratio, distance / spacings[layer])
        if neighbour is None or distance > margin:
            print(f"{layer:10s} no other net within {margin:.2f} um, rule spacing {spacings[layer]:.3f} um")
        else:
            print(f"{layer:10s} spacing {distance:.3f} um to net {neighbour}, rule spacing {spacings[layer]:.3f} um")

    fewest_cuts = min((low for layer, (low, high, total) in by_layer.items() if kinds.get(layer) == "CUT"),
                      default=None)
    if fewest_cuts is None:
        fail(f"net {net} has no via to judge")
    print(f"FIGURE clock_trunk_width_ratio {width_ratio:.3f}")
    print(f"FIGURE clock_trunk_min_cuts {fewest_cuts}")
    print(f"FIGURE clock_trunk_rms_ratio {current_ratio:.4f}")
    if spacing_ratio < math.inf:
        print(f"FIGURE clock_trunk_spacing_ratio {spacing_ratio:.3f}")
    problems = []
    if width_ratio < MIN_WIDTH_RATIO:
        problems.append(f"a wire is {width_ratio:.2f} times the default width, want {MIN_WIDTH_RATIO}")
    if fewest_cuts < MIN_CUTS:
        problems.append(f"a via has {fewest_cuts} cut, want at least {MIN_CUTS}")
    if current_ratio >= LIMIT_SHARE:
        problems.append(f"current reaches {current_ratio:.3f} of the limit, want below {LIMIT_SHARE}")
    if unruled:
        problems.append(f"the net's rule gives no spacing on {', '.join(unruled)}")
    elif spacing_ratio < 1.0:
        problems.append(f"another net is {spacing_ratio:.3f} times the rule's spacing from the trunk, want at least 1")
    if problems:
        fail("; ".join(problems))
    print("clock_trunk: PASS")


if __name__ == "__main__":
    main()
