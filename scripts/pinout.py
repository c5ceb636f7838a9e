#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

PAD_COUNT = 68
EDGES = ("west", "east", "north", "south")
ALONG = {"west": 1, "east": 1, "north": 0, "south": 0}  # coordinate that runs along the edge
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
RAILS = ("VDD", "VSS", "IOVDD", "IOVSS")
DIRECTIONS = {"PAD INPUT": "in", "PAD OUTPUT": "out", "PAD INOUT": "inout", "PAD POWER": "supply"}
SUPPLY_PREFIX = "u_pad_"

failures = []


def fail(message):
    failures.append(message)
    print("pinout FAIL " + message)


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return macros


# DEF
def connections(words):
    found = []
    for index in range(len(words) - 3):
        if words[index] == "(" and words[index + 3] == ")":
            found.append((unescape(words[index + 1]), unescape(words[index + 2])))
    return found


def read_def(path):
    design = {"dbu": None, "die": None, "components": {}, "nets": defaultdict(set)}
    section = None
    statement = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            # Only the connection list of a net is read, so the routing that follows it is skipped.
            if words[0] == "-":
                statement = {"words": words[1:], "open": True}
            elif statement is not None and statement["open"]:
                statement["words"] += words
            else:
                continue
            stop = ";" if section == "COMPONENTS" else "+"
            if stop not in statement["words"] and ";" not in statement["words"]:
                continue
            statement["open"] = False
            collected = statement["words"]
            if section == "COMPONENTS":
                add_component(design, collected, path)
            else:
                net = unescape(collected[0])
                design["nets"][net].update(connections(collected))
    if design["dbu"] is None or design["die"] is None:
        fail(f"{path} gives no UNITS or DIEAREA")
    return design


def add_component(design, words, path):
    name, master = unescape(words[0]), words[1]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            design["components"][name] = {"master": master, "origin": (x, y), "orient": orient}
            return
    design["components"][name] = {"master": master, "origin": None, "orient": None}


# DOCUMENTS
def list_tables(path):
    """Every list-table of a reStructuredText file, with the section it stands in."""
    with open(path) as document:
        lines = document.read().splitlines()
    section = None
    tables = []
    index = 0
    while index < len(lines):
        line = lines[index]
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([=\-~^])\1{2,}", following.strip()) \
                and len(following.strip()) >= len(line.strip()):
            section = line.strip()
        if line.strip() == ".. list-table::":
            indent = len(line) - len(line.lstrip())
            rows = []
            cell = None
            index += 1
            while index < len(lines):
                text = lines[index]
                if text.strip() and len(text) - len(text.lstrip()) <= indent:
                    break
                row_match = re.match(r"\s*\* -(?:\s+(.*))?$", text)
                cell_match = re.match(r"\s*-(?:\s+(.*))?$", text)
                if row_match:
                    rows.append([(row_match.group(1) or "").strip()])
                    cell = rows[-1]
                elif cell_match and rows:
                    rows[-1].append((cell_match.group(1) or "").strip())
                    cell = rows[-1]
                elif text.strip() and cell is not None and not text.strip().startswith(":"):
                    cell[-1] = (cell[-1] + " " + text.strip()).strip()
                index += 1
            tables.append((section, [[plain(value) for value in row] for row in rows]))
            continue
        index += 1
    return tables


def plain(text):
    return text.replace("``", "").strip()


def find_table(path, section, header):
    found = [rows for title, rows in list_tables(path) if title == section and rows and rows[0][:len(header)] == header]
    if len(found) != 1:
        fail(f"{path} holds {len(found)} tables headed {', '.join(header)} in its section {section}, not one")
        return None
    return found[0]


def expand(port):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not match:
        return [port]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]


def read_interface(path):
    rows = find_table(path, "Ports", ["Port", "Dir", "Pad", "Edge"])
    ports = {}
    for row in (rows or [])[1:]:
        if len(row) < 4:
            fail(f"{path}: the port row {row} has fewer than four columns")
            continue
        for bit in expand(row[0]):
            if bit in ports:
                fail(f"{path}: port {bit} is listed twice")
            ports[bit] = {"direction": row[1], "cell": row[2], "edge": row[3].lower()}
    if rows is not None and not ports:
        fail(f"{path}: the port table lists no port")
    return ports


def read_specification(path):
    slots = {edge: [] for edge in EDGES}
    header = ["Slot", "West", "East", "North", "South"]
    rows = find_table(path, "Pad ring", header)
    for number, row in enumerate((rows or [])[1:], start=1):
        if len(row) != len(header) or row[0] != str(number):
            fail(f"{path}: slot row {number} reads {row}")
            continue
        for edge, name in zip(EDGES, row[1:]):
            if name and len(slots[edge]) != number - 1:
                fail(f"{path}: the {edge} edge has an empty slot before slot {number}")
            if name:
                slots[edge].append(name)

    counts = {}
    header = ["Edge", "Signal"] + list(RAILS) + ["Total"]
    rows = find_table(path, "Pad ring", header)
    for row in (rows or [])[1:]:
        try:
            counts[row[0].lower()] = [int(value) for value in row[1:len(header)]]
        except ValueError:
            fail(f"{path}: the pad count row {row} does not parse")
    for edge in EDGES + ("all",):
        if edge not in counts:
            fail(f"{path}: the pad count table has no row for {edge}")
    return slots, counts


# PADS OF THE DEF
def placed_box(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"][0] / dbu, component["origin"][1] / dbu
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def edge_distances(point, die):
    x, y = point
    return {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}


def nearest_edge(point, die):
    distances = edge_distances(point, die)
    return min(distances, key=distances.get)


def collect_pads(design, macros):
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    pads = {}
    bonds = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("sg13g2_IOPad") and master not in macros:
            fail(f"pad {name} uses {master}, which no LEF given defines")
            continue
        is_bond = master.startswith("bondpad")
        is_pad = master in macros and macros[master]["class"] in DIRECTIONS
        if not (is_bond or is_pad):
            continue
        if master not in macros or macros[master]["size"] is None:
            fail(f"{name} uses {master}, which no LEF given defines with a size")
            continue
        if component["origin"] is None:
            fail(f"{name} ({master}) is not placed")
            continue
        box = placed_box(component, macros, dbu)
        entry = {"name": name, "master": master, "box": box, "centre": centre(box), "edge": nearest_edge(centre(box), die)}
        (bonds if is_bond else pads)[name] = entry
    return pads, bonds, die


def pair_bond_pads(pads, bonds, die):
    """A bond pad belongs to the pad cell on its edge that spans its centre along the edge, on the die side of it."""
    bonds_of_pad = defaultdict(list)
    pads_of_bond = defaultdict(list)
    for bond in bonds.values():
        axis = ALONG[bond["edge"]]
        for pad in pads.values():
            if pad["edge"] != bond["edge"]:
                continue
            inside = pad["box"][axis] <= bond["centre"][axis] <= pad["box"][axis + 2]
            outward = edge_distances(bond["centre"], die)[bond["edge"]] < edge_distances(pad["centre"], die)[pad["edge"]]
            if inside and outward:
                bonds_of_pad[pad["name"]].append(bond["name"])
                pads_of_bond[bond["name"]].append(pad["name"])
    for pad in sorted(pads):
        if len(bonds_of_pad[pad]) != 1:
            fail(f"pad {pad} has {len(bonds_of_pad[pad])} bond pads {sorted(bonds_of_pad[pad])}, not one")
    for bond in sorted(bonds):
        if not pads_of_bond[bond]:
            fail(f"bond pad {bond} belongs to no pad cell")
    return {pad: names[0] for pad, names in bonds_of_pad.items() if len(names) == 1}


def name_pads(design, pads, bond_of_pad, macros):
    nets_of_instance = defaultdict(set)
    ports_of_net = defaultdict(set)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                ports_of_net[net].add(pin)
            else:
                nets_of_instance[instance].add(net)

    for pad in pads.values():
        pad["direction"] = DIRECTIONS[macros[pad["master"]]["class"]]
        drive = re.search(r"(\d+)mA$", pad["master"])
        pad["drive"] = f"{drive.group(1)} mA" if pad["direction"] in ("out", "inout") and drive else "none"
        if pad["direction"] in ("out", "inout") and not drive:
            fail(f"output pad {pad['name']} uses {pad['master']}, whose name gives no drive strength")
        pad["signal"] = None
        bond = bond_of_pad.get(pad["name"])
        if bond is None:
            continue
        nets = nets_of_instance[bond]
        if len(nets) != 1:
            fail(f"bond pad {bond} of {pad['name']} is on {len(nets)} nets, not one")
            continue
        net = next(iter(nets))
        ports = ports_of_net[net]
        if len(ports) != 1:
            fail(f"bond pad {bond} of {pad['name']} is on net {net}, which reaches {len(ports)} ports, not one")
            continue
        pad["signal"] = next(iter(ports))

        if pad["direction"] == "supply":
            rail = SUPPLY_CELLS.get(pad["master"])
            if rail != pad["signal"]:
                fail(f"supply pad {pad['name']} ({pad['master']}) is bonded to {pad['signal']}")
            pad["slot_name"] = pad["name"][len(SUPPLY_PREFIX):] if pad["name"].startswith(SUPPLY_PREFIX) else pad["name"]
        else:
            if net not in nets_of_instance[pad["name"]]:
                fail(f"pad {pad['name']} is not on net {net} of its bond pad {bond}")
            pad["slot_name"] = pad["signal"]


# CHECKS AGAINST THE DOCUMENTS
def check_counts(pads):
    if len(pads) != PAD_COUNT:
        fail(f"the DEF holds {len(pads)} pad cells, not {PAD_COUNT}")


def check_interface(pads, ports):
    seen = defaultdict(list)
    for pad in pads.values():
        if pad["direction"] == "supply" or pad["signal"] is None:
            continue
        seen[pad["signal"]].append(pad["name"])
        port = ports.get(pad["signal"])
        if port is None:
            fail(f"pad {pad['name']} carries {pad['signal']}, which the interface does not list")
            continue
        if port["edge"] != pad["edge"]:
            fail(f"{pad['signal']} is on the {pad['edge']} edge, the interface puts it on the {port['edge']} edge")
        if port["direction"] != pad["direction"]:
            fail(f"{pad['signal']} is an {pad['direction']} pad, the interface gives {port['direction']}")
        if port["cell"] != pad["master"]:
            fail(f"{pad['signal']} uses {pad['master']}, the interface gives {port['cell']}")
    for port in ports:
        if len(seen[port]) != 1:
            fail(f"port {port} of the interface is on {len(seen[port])} pads {seen[port]}, not one")


def check_specification(by_edge, slots, counts):
    for edge in EDGES:
        placed = [pad.get("slot_name") or f"{pad['name']} with no signal" for pad in by_edge[edge]]
        listed = slots[edge]
        for slot in range(max(len(placed), len(listed))):
            have = placed[slot] if slot < len(placed) else "no pad"
            want = listed[slot] if slot < len(listed) else "no pad"
            if have != want:
                fail(f"{edge} slot {slot + 1} holds {have} in the DEF, {want} in the specification")
        for pad in by_edge[edge]:
            name = pad.get("slot_name") or ""
            if pad["direction"] == "supply" and name.split("_")[0].upper() != pad["signal"]:
                fail(f"supply pad {pad['name']} is on {pad['signal']}, but its slot name is {name}")

    total = [0] * (len(RAILS) + 2)
    for edge in EDGES:
        found = [sum(pad["direction"] != "supply" for pad in by_edge[edge])]
        found += [sum(pad["signal"] == rail for pad in by_edge[edge]) for rail in RAILS]
        found.append(len(by_edge[edge]))
        total = [a + b for a, b in zip(total, found)]
        if edge in counts and counts[edge] != found:
            fail(f"the {edge} edge counts {found} (signal, {', '.join(RAILS)}, total), the specification {counts[edge]}")
    if "all" in counts and counts["all"] != total:
        fail(f"the ring counts {total} in all, the specification {counts['all']}")
    if "all" in counts and counts["all"][-1] != PAD_COUNT:
        fail(f"the specification gives {counts['all'][-1]} pads in all, not {PAD_COUNT}")


# OUTPUT
def microns(value):
    return f"{value:.3f}"


def write_pinout(path, by_edge, die, arguments):
    lines = []
    title = arguments.title
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += [
        "This file is generated by ``scripts/pinout.py`` from the final DEF",
        f"(``{arguments.def_file}``) with ``{arguments.command}``, and must not be edited by hand.",
        "The script checks the pad order against the section Pad ring of the",
        "Lacewing-PNA specification and every signal pad against the section Ports",
        "of the Lacewing-PNA interface, and writes nothing when they disagree.",
        "",
        f"The die is {die[2] - die[0]:,g} x {die[3] - die[1]:,g} um. Coordinates are the centres of the",
        "bond pads (``bondpad_70x70``) in um from the lower left corner of the die,",
        "and the pitch is that of the bond pad centres. Slots count from south to",
        "north on the west and east edges and from west to east on the north and",
        "south edges. Drive is the output strength of the pad cell, and supply pads",
        "are named by their net.",
        "",
    ]

    rows = [["Edge", "Pads", "Signal", "Supply", "Smallest pitch (um)"]]
    for edge in EDGES:
        pads = by_edge[edge]
        axis = ALONG[edge]
        positions = [pad["bond_centre"][axis] for pad in pads]
        pitch = min((b - a for a, b in zip(positions, positions[1:])), default=None)
        signal = sum(pad["direction"] != "supply" for pad in pads)
        rows.append([edge.capitalize(), str(len(pads)), str(signal), str(len(pads) - signal),
                     microns(pitch) if pitch is not None else "none"])
    lines += simple_table(rows)

    for edge in EDGES:
        heading = f"{edge.capitalize()} edge"
        lines += [heading, "=" * len(heading), ""]
        rows = [["Slot", "Instance", "Cell", "Signal", "Direction", "Drive", "X (um)", "Y (um)"]]
        for slot, pad in enumerate(by_edge[edge], start=1):
            x, y = pad["bond_centre"][0] - die[0], pad["bond_centre"][1] - die[1]
            rows.append([str(slot), f"``{pad['name']}``", f"``{pad['master']}``", f"``{pad['signal']}``",
                         pad["direction"], pad["drive"], microns(x), microns(y)])
        lines += simple_table(rows)

    with open(path, "w") as output:
        output.write("\n".join(lines).rstrip("\n") + "\n")


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    return [rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Pinout of the chip from its final DEF, checked against the documents.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the platform's pads and bond pad)")
    parser.add_argument("--out", help="pinout to write (default: check only)")
    parser.add_argument("--title", default="Lacewing-PNA pinout")
    parser.add_argument("--command", default="make pinout", help="the command that writes the pinout")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
        lefs = [os.path.join(platform, "sg13g2_io.lef"), os.path.join(platform, "bondpad_70x70.lef")]
    for path in [arguments.def_file, arguments.interface, arguments.specification] + lefs:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if failures:
        return 1

    macros = read_lef(lefs)
    ports = read_interface(arguments.interface)
    slots, counts = read_specification(arguments.specification)
    design = read_def(arguments.def_file)
    if failures:
        return 1

    pads, bonds, die = collect_pads(design, macros)
    check_counts(pads)
    if len(bonds) != len(pads):
        fail(f"the DEF holds {len(bonds)} bond pads for {len(pads)} pad cells")
    bond_of_pad = pair_bond_pads(pads, bonds, die)
    name_pads(design, pads, bond_of_pad, macros)
    for name, bond in bond_of_pad.items():
        pads[name]["bond_centre"] = bonds[bond]["centre"]

    by_edge = {edge: [] for edge in EDGES}
    for pad in pads.values():
        by_edge[pad["edge"]].append(pad)
    for edge in EDGES:
        by_edge[edge].sort(key=lambda pad: pad["centre"][ALONG[edge]])
    check_interface(pads, ports)
    check_specification(by_edge, slots, counts)

    if failures:
        print(f"pinout FAIL {len(failures)} problem{'s' if len(failures) != 1 else ''}, nothing written")
        return 1
    if arguments.out:
        write_pinout(arguments.out, by_edge, die, arguments)
    print(f"pinout PASS {len(pads)} pads, each with one bond pad, agree with the specification and the interface")
    return 0


if __name__ == "__main__":
    sys.exit(main())
