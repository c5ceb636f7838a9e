#!/usr/bin/env python3

import argparse
import fnmatch
import hashlib
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PHYSICAL_ONLY = ["bondpad_70x70", "sg13g2_Corner", "sg13g2_Filler*", "sg13g2_fill_*"]
SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PAD_CORNERS = {"slow": "slow_1p08V_3p0V_125C", "typ": "typ_1p2V_3p3V_25C", "fast": "fast_1p32V_3p6V_m40C"}

# rst_n and irq are bounded by max-delay exceptions, which the timing model cannot hold.
# scan_en and scan_mode are held at 0 in func.
UNCOMPARED_PORTS = {"rst_n", "irq", "scan_en", "scan_mode", "adc_clk", "spi_sck", "out_clk"}
# adc_data[8] into chain 8's scan input keeps only a bound in func mode, which
# the models leave out, so sign-off's paths from it to a scan data pin are not compared.
BOUNDED_SCAN_INPUT = ("adc_data[8]", "SCD")

PIN_TOLERANCE_UM = 0.001
SLACK_TOLERANCE_NS = 0.1
REFERENCE_TOLERANCE_NS = 0.005
CAP_TOLERANCE = 0.01
VOLTAGE_TOLERANCE = 0.005


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.count += 1


def unescape(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    die = None
    pins = {}
    components = {}
    section = None
    current = None
    port = None
    units = 1000.0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = (int(words[6]) / units, int(words[7]) / units)
        elif words[0] in ("PINS", "COMPONENTS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "COMPONENTS"):
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            components[unescape(words[1])] = words[2]
        elif section == "PINS":
            if words[0] == "-":
                current = {"direction": None, "use": None, "ports": []}
                pins[unescape(words[1])] = current
                port = None
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    current["direction"] = words[index + 1]
                elif word == "USE":
                    current["use"] = words[index + 1]
                elif word == "PORT":
                    port = {}
                    current["ports"].append(port)
                elif word == "LAYER":
                    if port is None:
                        port = {}
                        current["ports"].append(port)
                    port["layer"] = words[index + 1]
                    port["box"] = [int(words[index + n]) for n in (3, 4, 7, 8)]
                elif word in ("FIXED", "PLACED"):
                    port["origin"] = (int(words[index + 2]), int(words[index + 3]))
                    port["orient"] = words[index + 5]
    shapes = {}
    for name, pin in pins.items():
        shapes[name] = []
        for port in pin["ports"]:
            if port.get("orient") != "N":
                raise ValueError(f"pin {name}: orientation {port.get('orient')} is not handled")
            x, y = port["origin"]
            x1, y1, x2, y2 = port["box"]
            box = tuple(round(value / units, 3) for value in (x + x1, y + y1, x + x2, y + y2))
            shapes[name].append((port["layer"], box))
    return die, pins, shapes, components


# LEF
def read_lef(path):
    size = None
    pins = {}
    current = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = current
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif in_obs or current is None:
            continue
        elif words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif words[0] == "USE":
            current["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value), 3) for value in words[1:5])
            current["shapes"].append((layer, box))
    return size, pins


def check_pins(failures, lef_path, def_data):
    die, def_pins, def_shapes, _ = def_data
    size, lef_pins = read_lef(lef_path)
    failures.check(size == die, f"abstract size {size} um against the DEF die {die} um")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    failures.check(not missing and not extra,
                   f"{len(lef_pins)} abstract pins against {len(def_pins)} DEF pins"
                   f" (missing {missing[:5]}, extra {extra[:5]})")
    shape_faults = []
    kind_faults = []
    shape_count = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = sorted(def_shapes[name])
        found = sorted(lef_pins[name]["shapes"])
        shape_count += len(expected)
        same = len(expected) == len(found) and all(
            layer_a == layer_b and all(abs(a - b) <= PIN_TOLERANCE_UM for a, b in zip(box_a, box_b))
            for (layer_a, box_a), (layer_b, box_b) in zip(expected, found))
        if not same:
            shape_faults.append(f"{name}: DEF {expected[:2]} LEF {found[:2]}")
        if (def_pins[name]["direction"], def_pins[name]["use"]) != (lef_pins[name]["direction"], lef_pins[name]["use"]):
            kind_faults.append(name)
    failures.check(not shape_faults,
                   f"{shape_count} pin shapes agree in layer and position within {PIN_TOLERANCE_UM} um"
                   f" ({len(shape_faults)} differ) {shape_faults[:3]}")
    failures.check(not kind_faults, f"pin direction and use agree ({len(kind_faults)} differ) {kind_faults[:5]}")


# NETLISTS
def read_netlist(path):
    ports = {}
    instances = {}
    supplied = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    instance = None
    for line in open(path):
        declaration = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        cell = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if cell and cell.group(1) not in keywords:
            instance = unescape(cell.group(2))
            instances[instance] = cell.group(1)
            supplied[instance] = False
        if instance is not None:
            for net in re.findall(r"\.(?:\\\S+|\w+)\s*\(\s*([\w$]+)\s*\)", line):
                if net in SUPPLY_NETS:
                    supplied[instance] = True
            if ");" in line:
                instance = None
    return ports, instances, supplied


def check_netlist(failures, path, def_data, with_supplies):
    _, def_pins, _, components = def_data
    ports, instances, supplied = read_netlist(path)
    label = Path(path).name
    logical = {name: master for name, master in components.items()
               if not any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_ONLY)}
    missing = sorted(set(logical) - set(instances))
    extra = sorted(set(instances) - set(logical))
    failures.check(not missing and not extra,
                   f"{label}: {len(instances)} instances against {len(logical)} DEF components"
                   f" without the {len(components) - len(logical)} physical-only ones"
                   f" (missing {len(missing)} {missing[:3]}, extra {len(extra)} {extra[:3]})")
    masters = [name for name in set(logical) & set(instances) if logical[name] != instances[name]]
    failures.check(not masters, f"{label}: every instance has its DEF master ({len(masters)} differ) {masters[:3]}")
    expected = {name for name, pin in def_pins.items() if with_supplies or pin["use"] == "SIGNAL"}
    failures.check(set(ports) == expected,
                   f"{label}: {len(ports)} ports against {len(expected)} DEF pins"
                   f" (missing {sorted(expected - set(ports))[:5]}, extra {sorted(set(ports) - expected)[:5]})")
    directions = [name for name in set(ports) & expected
                  if def_pins[name]["use"] == "SIGNAL" and ports[name] != def_pins[name]["direction"].lower()]
    failures.check(not directions, f"{label}: port directions agree with the DEF ({len(directions)} differ)")
    if with_supplies:
        unsupplied = sorted(name for name, flag in supplied.items() if not flag)
        failures.check(not unsupplied,
                       f"{label}: every instance connects a supply net ({len(unsupplied)} do not) {unsupplied[:3]}")


# PARASITICS
def read_spef_caps(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    for line in open(path):
        if line.startswith("*C_UNIT"):
            words = line.split()
            scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line:
            key, name = line.split(None, 1)
            names[key] = unescape(name.strip())
        elif line.startswith("*D_NET"):
            in_map = False
            _, key, total = line.split()
            caps[names.get(key, unescape(key))] = float(total) * scale
    if scale is None:
        raise ValueError(f"{path}: no *C_UNIT line")
    return caps


def check_parasitics(failures, view_path, signoff_path):
    view = read_spef_caps(view_path)
    signoff = read_spef_caps(signoff_path)
    missing = sorted(set(signoff) - set(view))
    extra = sorted(set(view) - set(signoff))
    failures.check(not missing and not extra,
                   f"{Path(view_path).name}: {len(view)} nets against {len(signoff)} in sign-off's {Path(signoff_path).name}"
                   f" (missing {missing[:3]}, extra {extra[:3]})")
    worst = 0.0
    worst_net = None
    outside = 0
    for net in set(view) & set(signoff):
        difference = abs(view[net] - signoff[net])
        relative = difference / max(signoff[net], 0.1)
        if difference > 0.1 and relative > CAP_TOLERANCE:
            outside += 1
        if relative > worst:
            worst, worst_net = relative, net
    total_view = sum(view.values()) / 1e3
    total_signoff = sum(signoff.values()) / 1e3
    failures.check(outside == 0,
                   f"{Path(view_path).name}: total capacitance of every net within {CAP_TOLERANCE:.0%} or 0.1 fF of sign-off's"
                   f" ({outside} outside, worst {worst:.2%} on {worst_net}, sums {total_view:.3f} pF"
                   f" and {total_signoff:.3f} pF)")


# SUPPLY VOLTAGES
def read_kit_voltage(path, pattern):
    values = re.findall(pattern, Path(path).read_text())
    if len(set(values)) != 1:
        raise ValueError(f"{path}: {len(values)} matches of {pattern}")
    return float(values[0])


def read_voltage_map(path):
    supplies = {}
    unread = []
    for line in open(path):
        if "voltage_map" not in line:
            continue
        entry = re.fullmatch(r'\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*(-?[0-9.]+)\s*\)\s*;\s*', line)
        if entry and entry.group(1) not in supplies:
            supplies[entry.group(1)] = float(entry.group(2))
        else:
            unread.append(line.strip())
    return supplies, unread


def check_supplies(failures, corner, model_path, pdk_root):
    label = f"{corner} Liberty {Path(model_path).name}"
    kit = Path(pdk_root or "") / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CORNERS[corner]}.lib"
    pads = kit / "sg13g2_io" / "lib" / f"sg13g2_io_{PAD_CORNERS[corner]}.lib"
    pad_supply = r"voltage_map\s*\(\s*{}\s*,\s*([0-9.]+)\s*\)"
    try:
        expected = {
            "VDD": read_kit_voltage(cells, r"\bnom_voltage\s*:\s*([0-9.]+)\s*;"),
            "VSS": read_kit_voltage(pads, pad_supply.format("vss")),
            "IOVDD": read_kit_voltage(pads, pad_supply.format("iovdd")),
            "IOVSS": read_kit_voltage(pads, pad_supply.format("iovss")),
        }
        found, unread = read_voltage_map(model_path)
    except (OSError, ValueError) as error:
        failures.check(False, f"{label}: supply voltages not read ({error})")
        return
    faults = [f"{name} is {found[name]:.2f} V, the kit's {value:.2f} V" if name in found else f"no {name}"
              for name, value in expected.items()
              if name not in found or abs(found[name] - value) > VOLTAGE_TOLERANCE]
    faults += [f"unknown supply {name}" for name in sorted(set(found) - set(expected))]
    faults += [f"unread line {line}" for line in unread]
    text = ", ".join(f"{name} {found[name]:.2f} V" for name in expected if name in found)
    failures.check(not faults, f"{label}: voltage_map {text} against {cells.name} and {pads.name}"
                   + (f" ({'; '.join(faults)})" if faults else ""))


# PORT TIMING
def read_context_slacks(path):
    slacks = {}
    for line in open(path):
        port, delay, value = line.split()
        key = (port, delay)
        slacks[key] = min(float(value), slacks.get(key, float(value)))
    return slacks


def read_flat(path):
    """The flat reference: each port's worst slack, and its repeat of sign-off's port paths."""
    ports, paths = {}, []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            key = (fields[1], fields[2])
            ports[key] = min(float(fields[3]), ports.get(key, float(fields[3])))
        elif fields[0] == "path":
            paths.append(fields[1:])
        else:
            raise ValueError(f"{path}: unread line {line!r}")
    return ports, paths


def check_reference(failures, corner, flat_paths):
    """The flat timing must repeat every port path that sign-off lists."""
    compared, left_out, faults = 0, [], []
    for delay, check, startpoint, endpoint, value, flat in flat_paths:
        port = endpoint if "/" not in endpoint else startpoint
        if port in UNCOMPARED_PORTS or (startpoint, endpoint.rsplit("/", 1)[-1]) == BOUNDED_SCAN_INPUT:
            left_out.append(f"{startpoint} to {endpoint}")
            continue
        if flat in ("none", "missing"):
            faults.append(f"{startpoint} to {endpoint} {delay}: sign-off {float(value):.3f}, flat {flat}")
            continue
        compared += 1
        if abs(float(flat) - float(value)) > REFERENCE_TOLERANCE_NS:
            faults.append(f"{startpoint} to {endpoint} {delay}: sign-off {float(value):.6f}, flat {float(flat):.6f}")
    failures.check(not faults and compared > 0,
                   f"{corner} flat reference: {compared} port paths of sign-off's func {CORNERS[corner]} repeated"
                   f" within {REFERENCE_TOLERANCE_NS * 1000:.0f} ps ({len(faults)} not, {len(left_out)} of bounded"
                   f" or uncompared ports left out) {faults[:4]}")


def check_timing(failures, corner, context_path, flat_path, def_pins):
    context = read_context_slacks(context_path)
    reference, flat_paths = read_flat(flat_path)
    check_reference(failures, corner, flat_paths)
    # A port's worst path can end at a register whose own worst path starts
    # elsewhere, so that sign-off's facts, one path per endpoint, do not list it.
    listed = {}
    for delay, _, startpoint, endpoint, value, _ in flat_paths:
        port = endpoint if "/" not in endpoint else startpoint
        listed[(port, delay)] = min(float(value), listed.get((port, delay), float(value)))
    signal_ports = sorted(name for name, pin in def_pins.items() if pin["use"] == "SIGNAL")
    compared = 0
    faults = []
    worst = (0.0, None)
    for port in signal_ports:
        if port in UNCOMPARED_PORTS:
            continue
        for delay in ("max", "min"):
            key = (port, delay)
            if key not in reference or key not in context:
                faults.append(f"{port} {delay}: flat {reference.get(key)} model {context.get(key)}")
                continue
            compared += 1
            difference = context[key] - reference[key]
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {delay}")
            if abs(difference) > SLACK_TOLERANCE_NS:
                faults.append(f"{port} {delay}: flat {reference[key]:.3f} model {context[key]:.3f}")
            if key in listed and reference[key] < listed[key] - REFERENCE_TOLERANCE_NS:
                print(f"     {port} {delay}: worst flat path {reference[key]:.3f} ns, below sign-off's listed"
                      f" {listed[key]:.3f} ns (its endpoint's worst path starts elsewhere)")
    failures.check(not faults and compared > 0,
                   f"{corner} Liberty: {compared} port slacks in their board against the flat reference at"
                   f" {CORNERS[corner]} within {SLACK_TOLERANCE_NS} ns (worst difference {worst[0]:+.3f} ns"
                   f" on {worst[1]}, {len(faults)} outside) {faults[:4]}")
    for delay in ("max", "min"):
        values = [(context[(port, delay)] - reference[(port, delay)], port) for port in signal_ports
                  if (port, delay) in context and (port, delay) in reference and port not in UNCOMPARED_PORTS]
        if values:
            low, high = min(values), max(values)
            print(f"     {delay} slack difference, model less flat: {low[0]:+.3f} ns ({low[1]})"
                  f" to {high[0]:+.3f} ns ({high[1]})")


# CONTEXT NETLIST
def write_context(netlist, out, top):
    ports, _, _ = read_netlist(netlist)
    buses = defaultdict(list)
    for name, direction in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses[(match.group(1), direction)].append(int(match.group(2)))
        else:
            buses[(name, direction)] = []
    lines = [f"module {top}_board ({', '.join(name for name, _ in buses)});"]
    for (name, direction), bits in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name, _ in buses)
    lines.append(f"  {top} chip ({connections});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="lacewing", help="the chip's top, which names its views")
    parser.add_argument("--views")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--signoff", help="sign-off output folder of a run on the same DEF")
    parser.add_argument("--context-dir", help="folder with the board netlist and the port slacks")
    parser.add_argument("--write-context", action="store_true")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=FILE",
                        help="check only the supply voltages of these timing models")
    args = parser.parse_args()

    failures = Failures()
    if args.model:
        for entry in args.model:
            corner, _, path = entry.partition("=")
            if corner not in CORNERS or not path:
                parser.error(f"--model {entry}: expected one of {sorted(CORNERS)}=FILE")
            check_supplies(failures, corner, path, args.pdk_root)
        print(f"{failures.count} checks failed")
        return 1 if failures.count else 0

    if not args.views or not args.def_path:
        parser.error("--views and --def are required")
    views = Path(args.views)

    if args.write_context:
        write_context(views / f"{args.name}.v", Path(args.context_dir) / "board.v", args.name)
        return 0

    def_data = read_def(args.def_path)
    check_pins(failures, views / f"{args.name}.lef", def_data)
    check_netlist(failures, views / f"{args.name}.v", def_data, with_supplies=False)
    check_netlist(failures, views / f"{args.name}.pg.v", def_data, with_supplies=True)
    for corner in CORNERS:
        check_supplies(failures, corner, views / f"{args.name}_{corner}.lib", args.pdk_root)

    signoff = Path(args.signoff)
    same = (hashlib.md5(Path(args.def_path).read_bytes()).hexdigest()
            == hashlib.md5((signoff / "layout" / "final.def").read_bytes()).hexdigest())
    failures.check(same, f"sign-off run {signoff} read the same DEF")
    for corner, rc in (("slow", "max"), ("typ", "nom"), ("fast", "min")):
        check_parasitics(failures, views / f"{args.name}_{rc}.spef", signoff / "parasitics" / f"{CORNERS[corner]}.spef")
    for corner in CORNERS:
        check_timing(failures, corner, Path(args.context_dir) / f"ports_{corner}.tsv",
                     Path(args.context_dir) / f"flat_{corner}.tsv", def_data[1])

    print(f"{failures.count} checks failed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
