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
    widths, limits, kinds, via_cuts = {}, {}, {}, {}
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
            via_layer = None
        elif via and words[0] == "LAYER":
            via_layer = words[1].rstrip(";")
        elif via and words[0] == "RECT" and kinds.get(via_layer) == "CUT":
            via_cuts[via] = (via_layer, via_cuts[via][1] + 1)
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
    return widths, limits, kinds, via_cuts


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

    rules = {}
    for statement in (def_section(text, "NONDEFAULTRULES") or "").split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = float(words[index + 3]) / dbu
            rules[words[1]] = widths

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
            return dbu, rules, vias, words[1].replace("\\", ""), connections, words[index:]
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

    default_widths, limits, kinds, lef_vias = read_tech(args.tech_lef)
    dbu, rules, def_vias, net, connections, routing = read_def(args.def_file, args.pad, args.pin)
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

    fewest_cuts = min((low for layer, (low, high, total) in by_layer.items() if kinds.get(layer) == "CUT"),
                      default=None)
    if fewest_cuts is None:
        fail(f"net {net} has no via to judge")
    print(f"FIGURE clock_trunk_width_ratio {width_ratio:.3f}")
    print(f"FIGURE clock_trunk_min_cuts {fewest_cuts}")
    print(f"FIGURE clock_trunk_rms_ratio {current_ratio:.4f}")
    problems = []
    if width_ratio < MIN_WIDTH_RATIO:
        problems.append(f"a wire is {width_ratio:.2f} times the default width, want {MIN_WIDTH_RATIO}")
    if fewest_cuts < MIN_CUTS:
        problems.append(f"a via has {fewest_cuts} cut, want at least {MIN_CUTS}")
    if current_ratio >= LIMIT_SHARE:
        problems.append(f"current reaches {current_ratio:.3f} of the limit, want below {LIMIT_SHARE}")
    if problems:
        fail("; ".join(problems))
    print("clock_trunk: PASS")


if __name__ == "__main__":
    main()
