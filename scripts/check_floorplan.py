#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
# Before the clock tree and the repairs the cells are about 0.7 points short.
PLACED_SHORTFALL = 0.015
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
MIN_CORE_WIDTH = 1669.0  # two averager macros, their halos and 20 um for the north pads' signals
MACRO_HALO = 40.0
MIN_CHANNEL = 100.0
SIGNAL_LAYERS = ("Metal2", "Metal5")
WIRE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CUT_LAYERS = ("Cont", "Via1", "Via2", "Via3", "Via4")
GRID_LAYERS_OVER_CELLS = ("Metal2", "Metal3", "Metal4", "Metal5")
MANUFACTURING_GRID = 0.005
MAX_VIA_LANDING = 10.0
SCAN_CHAINS = 9

# Pads per edge: signal, VDD, VSS, IOVDD, IOVSS.
PAD_TABLE = {
    "west": (14, 2, 2, 2, 2),
    "east": (19, 2, 2, 3, 4),
    "north": (8, 1, 1, 1, 1),
    "south": (0, 1, 1, 1, 1),
}
SUPPLY_MASTERS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
PORT_EDGES = {
    "west": ("adc_clk", "adc_data", "adc_chan"),
    "east": ("out_clk", "out_data", "out_valid", "out_chan"),
    "north": ("spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "rst_n", "irq", "scan_mode", "scan_en"),
}
# A forwarded or pad clock sits in the middle of its edge between a VDD and a VSS pad.
MIDDLE_PADS = {"west": "u_pad_adc_clk", "east": "u_pad_out_clk"}

# Cells that pass a chain through unchanged.
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_")

failures = []
VIA_LAYERS = {}


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and name is None and len(words) > 1:
                    via = words[1]
                    VIA_LAYERS[via] = set()
                elif via and words[0] == "LAYER":
                    VIA_LAYERS[via].add(words[1].rstrip(";"))
                elif via and words[0] == "END" and words[1:2] == [via]:
                    via = None
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    macros[name]["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# DEF
def def_statements(path, section):
    """Statements of one DEF section, each as a list of words."""
    inside = False
    text = []
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            text.append(line)
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "rows": []}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif line.startswith("COMPONENTS"):
                break
    for words in def_statements(path, "COMPONENTS"):
        name, master = unescape(words[0]), words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5], word)
        design["components"][name] = {"master": master, "place": place}
    for words in def_statements(path, "PINS"):
        name = unescape(words[0])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                design["pins"][name] = (float(words[index + 2]), float(words[index + 3]))
    for words in def_statements(path, "VIAS"):
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers |= set(words[index + 1:index + 4])
            elif word == "RECT":
                layers.add(words[index + 1])
        VIA_LAYERS[words[0]] = layers
    design["wiring"] = defaultdict(set)
    for words in def_statements(path, "NETS"):
        name = unescape(words[0])
        connections = []
        routing = False
        for index, word in enumerate(words):
            if word == "(" and not routing and words[index + 1] != "PIN":
                connections.append((unescape(words[index + 1]), words[index + 2]))
            elif word in ("ROUTED", "FIXED", "COVER", "NEW"):
                routing = True
                design["wiring"][words[index + 1]].add(name)
            elif routing and word == ")" and index + 1 < len(words) and words[index + 1] not in ("(", "NEW", "+") \
                    and not words[index + 1].lstrip("-").isdigit() and words[index + 1] not in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                design["wiring"]["via " + words[index + 1]].add(name)
        design["nets"][name] = connections
    for words in def_statements(path, "SPECIALNETS"):
        layer = None
        points = []
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED"):
                if layer and len(points) == 2:
                    design["special"].append((layer, width, points))
                layer, width, points = words[index + 1], float(words[index + 2]), []
            elif word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
        if layer and len(points) == 2:
            design["special"].append((layer, width, points))
    return design


def read_config(path):
    """Exported settings, with those of an included settings file first."""
    settings = {}
    with open(path) as config:
        for line in config:
            included = re.match(r"\s*include\s+.*?([\w.-]+\.mk)\s*$", line)
            if included:
                settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# GEOMETRY
def placed_box(component, macros, dbu):
    x, y, orient, _ = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def gap(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def overlaps_x(box, other):
    return box[0] < other[2] and other[0] < box[2]


def nearest_edge(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_side(macro, orient):
    """The macro edge that all its signal pins touch, after orientation."""
    width, height = macro["size"]
    sides = set()
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if y0 <= 0.01:
                sides.add("south")
            elif y1 >= height - 0.01:
                sides.add("north")
            elif x0 <= 0.01:
                sides.add("west")
            elif x1 >= width - 0.01:
                sides.add("east")
            else:
                sides.add("inside")
    if len(sides) != 1:
        return None
    side = sides.pop()
    if orient == "FS" and side in ("south", "north"):
        side = "north" if side == "south" else "south"
    return side


# CHECKS
def check_settings(settings):
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail(f"die aspect {aspect:.3f} in the flow settings, want {ASPECT}")
    if core[2] - core[0] < MIN_CORE_WIDTH:
        fail(f"core width {core[2] - core[0]:.1f} um in the flow settings, want at least {MIN_CORE_WIDTH}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != SIGNAL_LAYERS:
        fail(f"signal routing layers {layers[0]} to {layers[1]}, want {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")


def check_die(design, core):
    die = [value / design["dbu"] for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if abs(height / width - ASPECT) > ASPECT_TOLERANCE:
        fail(f"die aspect {height / width:.3f}, want {ASPECT}")
    if core[2] - core[0] < MIN_CORE_WIDTH:
        fail(f"core width {core[2] - core[0]:.1f} um, want at least {MIN_CORE_WIDTH}")
    return die


def check_utilization(design, macros, core, stage):
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None or component["place"] is None:
            continue
        area = macro["size"][0] * macro["size"][1]
        if macro["class"] == "BLOCK":
            macro_area += area
        elif macro["class"] == "CORE" and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    print(f"cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
          f"core {core_area / 1e6:.3f} mm2, utilization {100 * utilization:.1f}%")
    low = UTILIZATION - UTILIZATION_TOLERANCE - (PLACED_SHORTFALL if stage == "placed" else 0.0)
    high = UTILIZATION + UTILIZATION_TOLERANCE
    if not low <= utilization <= high:
        fail(f"utilization {100 * utilization:.2f}%, want {100 * low:.1f}% to {100 * high:.1f}% "
             f"in the {stage} layout")


def check_pads(design, macros, die):
    pads = defaultdict(list)
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("sg13g2_IOPad") and component["place"]:
            box = placed_box(component, macros, design["dbu"])
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            edge = nearest_edge(centre, die)
            along = centre[1] if edge in ("west", "east") else centre[0]
            pads[edge].append((along, name, master))
    total = sum(len(found) for found in pads.values())
    if total != 68:
        fail(f"{total} pads, want 68")
    for edge, expected in PAD_TABLE.items():
        found = sorted(pads[edge])
        counts = [sum(1 for _, _, master in found if master not in SUPPLY_MASTERS)]
        counts += [sum(1 for _, _, master in found if master == supply) for supply in SUPPLY_MASTERS]
        if tuple(counts) != expected:
            fail(f"{edge} pads (signal, VDD, VSS, IOVDD, IOVSS) are {tuple(counts)}, want {expected}")
        names = [name for _, name, _ in found]
        middle = MIDDLE_PADS.get(edge)
        if middle:
            if middle not in names:
                fail(f"{middle} is not on the {edge} edge")
                continue
            index = names.index(middle)
            if abs(index - (len(names) - 1) / 2) > 1:
                fail(f"{middle} is pad {index + 1} of {len(names)} on the {edge} edge, not in the middle")
            beside = {design["components"][names[i]]["master"]
                      for i in (index - 1, index + 1) if 0 <= i < len(names)}
            if beside != {"sg13g2_IOPadVdd", "sg13g2_IOPadVss"}:
                fail(f"{middle} has {sorted(beside)} beside it, want a VDD and a VSS pad")
        for name in names:
            if name.startswith("u_pad_") and not name.startswith(("u_pad_vdd", "u_pad_vss", "u_pad_iov")):
                port = name[len("u_pad_"):]
                if not port.startswith(PORT_EDGES.get(edge, ())):
                    fail(f"{name} is on the {edge} edge")
    for port, (x, y) in design["pins"].items():
        base = port.split("[")[0]
        for edge, ports in PORT_EDGES.items():
            if base in ports and nearest_edge((x / design["dbu"], y / design["dbu"]), die) != edge:
                fail(f"port {port} is not on the {edge} edge")


def check_macros(design, macros, core):
    placed = {}
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or macro["class"] != "BLOCK":
            continue
        if component["place"] is None:
            fail(f"macro {name} is not placed")
            continue
        x, y, orient, status = component["place"]
        if orient not in ("N", "FS"):
            fail(f"macro {name} is in orientation {orient}, want R0 (N) or MX (FS)")
        grid_steps = MANUFACTURING_GRID * design["dbu"]
        if x % grid_steps or y % grid_steps:
            fail(f"macro {name} is off the manufacturing grid")
        placed[name] = (placed_box(component, macros, design["dbu"]), orient, component["master"])
    print(f"{len(placed)} macros")

    names = sorted(placed)
    for index, name in enumerate(names):
        box = placed[name][0]
        for other in names[index + 1:]:
            distance = gap(box, placed[other][0])
            if distance < MACRO_HALO:
                fail(f"macros {name} and {other} are {distance:.1f} um apart, want {MACRO_HALO}")

    # Signal pins face a channel: away from the core edge, with room before the next macro.
    for name, (box, orient, master) in placed.items():
        side = pin_side(macros[master], orient)
        if side not in ("north", "south"):
            fail(f"macro {name} has its pins on {side}")
            continue
        if side == "south":
            room = box[1] - core[1]
            facing = [other[0][3] for other in placed.values() if overlaps_x(box, other[0]) and other[0][3] <= box[1]]
            room = min([room] + [box[1] - top for top in facing])
        else:
            room = core[3] - box[3]
            facing = [other[0][1] for other in placed.values() if overlaps_x(box, other[0]) and other[0][1] >= box[3]]
            room = min([room] + [bottom - box[3] for bottom in facing])
        if room < MIN_CHANNEL:
            fail(f"macro {name} faces its pins ({side}) to a gap of {room:.1f} um, want a channel of {MIN_CHANNEL}")

    # Standard cells keep out of the halo.
    boxes = [entry[0] for entry in placed.values()]
    crowding = 0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or macro["class"] != "CORE" or component["place"] is None:
            continue
        box = placed_box(component, macros, design["dbu"])
        if any(gap(box, macro_box) < MACRO_HALO - 0.01 for macro_box in boxes):
            crowding += 1
    if crowding:
        fail(f"{crowding} standard cells lie inside a macro halo of {MACRO_HALO} um")
    return boxes


def check_grid(design, core, macro_boxes):
    stray = 0
    for layer, width, points in design["special"]:
        if layer not in GRID_LAYERS_OVER_CELLS:
            continue
        (x0, y0), (x1, y1) = points
        half = width / 2
        box = tuple(value / design["dbu"] for value in (min(x0, x1) - half, min(y0, y1) - half,
                                                        max(x0, x1) + half, max(y0, y1) + half))
        over_core = box[0] < core[2] and core[0] < box[2] and box[1] < core[3] and core[1] < box[3]
        over_macro = any(box[0] >= macro[0] - MACRO_HALO and box[2] <= macro[2] + MACRO_HALO
                         and box[1] >= macro[1] - MACRO_HALO and box[3] <= macro[3] + MACRO_HALO
                         for macro in macro_boxes)
        # Short pieces are the landings of the via stacks down to the Metal1 rails.
        if over_core and not over_macro and max(box[2] - box[0], box[3] - box[1]) > MAX_VIA_LANDING:
            stray += 1
    if stray:
        fail(f"{stray} supply wires on Metal2 to Metal5 run over standard cells")


def check_signal_layers(design):
    """Every signal wire and via of the routed design on Metal1 to Metal5."""
    allowed = set(WIRE_LAYERS) | set(CUT_LAYERS)
    wires = 0
    for key, nets in sorted(design["wiring"].items()):
        wires += len(nets)
        if key.startswith("via "):
            via = key[4:]
            layers = VIA_LAYERS.get(via)
            if layers is None:
                fail(f"via {via} of net {sorted(nets)[0]} is defined neither in the LEF nor in the DEF")
            elif not layers <= allowed:
                fail(f"via {via} on {sorted(layers - allowed)} joins {len(nets)} signal nets, such as {sorted(nets)[0]}")
        elif key not in WIRE_LAYERS:
            fail(f"{len(nets)} signal nets have wires on {key}, such as {sorted(nets)[0]}")
    routed = len({net for nets in design["wiring"].values() for net in nets})
    print(f"signal layers: {routed} routed nets checked")
    return routed


def check_scan(design):
    pins_of_net = design["nets"]
    net_of_pin = {}
    for net, connections in pins_of_net.items():
        for component, pin in connections:
            net_of_pin[(component, pin)] = net
    masters = {name: component["master"] for name, component in design["components"].items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdf")}

    def next_stops(net, end_pin):
        """Scan inputs and the chain's end that a net reaches through buffers and inverters."""
        stops = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for component, pin in pins_of_net.get(current, []):
                if (component, pin) == end_pin or (pin == "SCD" and component in scan_flops):
                    stops.append((component, pin))
                elif pin == "A" and PASS_CELLS.match(masters.get(component, "")):
                    output = "Y" if "_inv_" in masters[component] else "X"
                    frontier.append(net_of_pin.get((component, output)))
        return stops

    def driver_of(net):
        for component, pin in pins_of_net.get(net, []):
            if pin in ("X", "Y", "Q", "p2c") and component in masters:
                return component
        return None

    chained = set()
    for chain in range(SCAN_CHAINS):
        start = net_of_pin.get((f"u_pad_adc_data_{chain}", "p2c"))
        driver = driver_of(net_of_pin.get((f"u_pad_out_data_{chain}", "c2p")))
        while driver and PASS_CELLS.match(masters.get(driver, "")):
            driver = driver_of(net_of_pin.get((driver, "A")))
        if start is None or driver is None or not masters[driver].startswith("sg13g2_mux2"):
            fail(f"chain {chain}: its pads or its scan mux are missing")
            continue
        end_pin = (driver, "A1")
        net = start
        flops = []
        while True:
            stops = next_stops(net, end_pin)
            if stops == [end_pin]:
                break
            flop_stops = [component for component, pin in stops if pin == "SCD"]
            if len(flop_stops) != 1 or flop_stops[0] in chained or end_pin in stops:
                fail(f"chain {chain} breaks after {len(flops)} flops: {len(stops)} scan inputs follow")
                break
            flops.append(flop_stops[0])
            chained.add(flop_stops[0])
            net = net_of_pin.get((flop_stops[0], "Q"))
        print(f"chain {chain}: {len(flops)} flops")
        if not flops:
            fail(f"chain {chain} holds no flops")
    missing = scan_flops - chained
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of a placed DEF and the flow settings.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the platform's technology, cells and pads, the kit's SRAMs)")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="placed: utilization may read low before the tree and repairs; final: signal layers are checked too")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(platform, name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef")]
        lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef")))
    macros = read_lef(lefs)

    settings = read_config(args.config)
    check_settings(settings)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    # Rows are cut around macros, so the core comes from the flow settings, and every row must lie inside it.
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    row_height = macros["sg13g2_inv_1"]["size"][1]
    for x, y, count, step in design["rows"]:
        if x / dbu < core[0] - 0.01 or y / dbu < core[1] - 0.01 or (x + count * step) / dbu > core[2] + 0.01 \
                or y / dbu + row_height > core[3] + 0.01:
            fail(f"a row at ({x / dbu:.2f}, {y / dbu:.2f}) lies outside the core of the flow settings")
            break
    die = check_die(design, core)
    check_utilization(design, macros, core, args.stage)
    check_pads(design, macros, die)
    macro_boxes = check_macros(design, macros, core)
    check_grid(design, core, macro_boxes)
    check_scan(design)
    if args.stage == "final" and not check_signal_layers(design):
        fail("the final DEF has no routed signal net")

    if failures:
        print(f"floorplan check: {len(failures)} failures")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
