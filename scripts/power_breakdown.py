#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

TOLERANCE = 0.001
QUIET_SHARE = 0.01
QUIET_GROUPS = 30
FLOW_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "clock_pin_power.tcl")


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def milliwatts(value):
    return f"{0.0 if abs(value) < 5e-7 else value * 1e3:.3f}"


# SIGN-OFF RUN
def tcl_setting(text, name, path):
    match = re.search(r"^set ::so::" + name + r" (\[list (.*)\]|\"(.*)\")$", text, re.M)
    if not match:
        fail(f"{path} sets no ::so::{name}")
    if match.group(2) is not None:
        return re.findall(r'"([^"]*)"', match.group(2))
    return match.group(3)


def read_power_script(run):
    path = os.path.abspath(need(os.path.join(run, "power", "power.tcl")))
    text = open(path).read()
    if "source ports.sdc" not in text:
        fail(f"{path} no longer sources ports.sdc")
    settings = {name: tcl_setting(text, name, path) for name in ("libs", "odb", "spef", "annotate")}
    export = need(os.path.join(run, "layout", "export.tcl"))
    settings["lefs"] = tcl_setting(open(export).read(), "lefs", export)
    settings["def"] = os.path.splitext(settings["odb"])[0] + ".def"
    settings["ports"] = os.path.join(os.path.dirname(path), "ports.sdc")
    for key in ("libs", "lefs"):
        for one in settings[key]:
            need(one)
    for key in ("def", "spef", "annotate", "ports"):
        need(settings[key])
    return settings


def read_instances(path):
    instances = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                fail(f"{path}:{number}: parts do not add up to the total")
            instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                    "leakage": leakage, "total": total}
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def read_report(path):
    try:
        figures = json.load(open(need(path)))["figures"]
        return figures["power_mw"]
    except (ValueError, KeyError) as error:
        fail(f"{path} has no figure power_mw ({error})")


SET_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
LOOP_LINES = ("foreach ", "set name ", "if {[info exists ::so::activity($name)]}", "}")


def read_activity(path):
    activity = {}
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            match = SET_LINE.match(line)
            if match:
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse {line[:80]!r}")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
            elif not line.strip().startswith(LOOP_LINES):
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        pin_depth = 0
        with open(path) as text:
            for line in text:
                line = line.split("/*")[0]
                group = re.match(r"\s*(cell|pin|bus|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "flop": False,
                                                       "gate": False, "function": {}})
                    elif kind in ("pin", "bus") and cell is not None:
                        pin, pin_depth = re.sub(r"\[.*", "", name), depth + 1
                        cell["pins"].setdefault(pin, "input")
                    elif kind == "ff" and cell is not None:
                        cell["flop"] = True
                elif cell is not None:
                    attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "clock_gating_integrated_cell":
                            cell["gate"] = True
                        elif pin is not None and depth >= pin_depth:
                            if key == "direction":
                                cell["pins"][pin] = value
                            elif key == "clock" and value == "true":
                                cell["clocks"].add(pin)
                            elif key == "function":
                                cell["function"][pin] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None
    return cells


def is_repeater(cell):
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    if len(outputs) != 1 or len(inputs) != 1:
        return False
    function = re.sub(r"[\s()]", "", cell["function"].get(outputs[0], ""))
    return function in (inputs[0], "!" + inputs[0])


# NETLIST
TOKEN = re.compile(r"\\\S+|\.\w+|[(){},;]|[^\s(){},;\\]+")


def read_netlist(path, cells):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(need(path)).read(), flags=re.S)
    tokens = [token.group(0) for token in TOKEN.finditer(text)]
    names = lambda token: token[1:] if token.startswith("\\") else token
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    position = 0
    statement = []
    modules = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words or words[0] in ("wire", "input", "output", "inout", "endmodule"):
            continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] == "assign" or words[0] not in cells or len(words) < 4 or words[2] != "(":
            fail(f"{path}: cannot parse the statement {' '.join(words[:6])!r}")
        cell, name = words[0], names(words[1])
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if not words[index].startswith(".") or words[index + 1] != "(":
                fail(f"{path}: cannot parse the connections of {name}")
            pin = words[index][1:]
            index += 2
            nets = []
            nesting = 1
            while nesting:
                word = words[index]
                if word == "(":
                    nesting += 1
                elif word == ")":
                    nesting -= 1
                elif word not in ("{", "}", ","):
                    nets.append(names(word))
                index += 1
            pins[pin] = nets
        instances[name] = (cell, pins)
        for pin, nets in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                fail(f"{path}: {cell} has no pin {pin} (instance {name})")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if modules != 1:
        fail(f"{path}: expected one flat module, found {modules}")
    return instances, drivers, loads


# CLOCK PIN POWER
def run_timer(timer, settings, work):
    # The timer runs in the work folder, so every path it is given is absolute.
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    table = os.path.join(work, "clock_alone.json")
    environment = dict(os.environ, POWER_LEFS=" ".join(settings["lefs"]), POWER_LIBS=" ".join(settings["libs"]),
                       POWER_DEF=settings["def"], POWER_SPEF=settings["spef"], POWER_PORTS=settings["ports"],
                       POWER_ACTIVITY=settings["annotate"], POWER_TABLE=table)
    if os.path.exists(table):
        os.remove(table)
    log = os.path.join(work, "clock_pin_power.log")
    with open(log, "w") as output:
        status = subprocess.run([timer, "-no_splash", "-no_init", "-threads", "2", "-exit",
                                 os.path.abspath(FLOW_SCRIPT)], cwd=work, env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(table):
        fail(f"the clock pin power run failed (exit {status}), see {log}")
    return table


def read_clock_alone(path, instances, flops):
    try:
        # The timer writes names with Tcl escapes, which JSON does not accept.
        entries = json.loads(re.sub(r'\\([^"\\/bfnrtu])', r"\1", open(need(path)).read()))
        powers = {re.sub(r"\\(.)", r"\1", entry["name"]): entry for entry in entries}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot parse {path} ({error})")
    clock_pins = {}
    for name, signed in instances.items():
        alone = powers.get(name)
        if alone is None:
            fail(f"{path} has no power of {name}")
        keys = ("leakage",) if name in flops else ("internal", "switching", "leakage")
        for key in keys:
            if abs(alone[key] - signed[key]) > 1e-6 * abs(signed[key]) + 1e-15:
                fail(f"{key} power of {name} is {alone[key]:.6g} W in {path} and {signed[key]:.6g} W in "
                     "sign-off, so the inputs differ")
        if name in flops:
            if alone["switching"] != 0.0 or alone["internal"] > signed["internal"] * (1 + 1e-6):
                fail(f"{name} keeps data activity in {path}")
            clock_pins[name] = alone["internal"]
    return clock_pins


# UNITS
UNIT_RULES = [
    ("Front end", "capture", r"u_core\.u_front\.u_capture\."),
    ("Front end", "oscillator (NCO)", r"u_core\.u_front\.u_nco\."),
    ("Front end", "mixer", r"u_core\.u_front\.u_mixer\."),
    ("Front end", "CIC decimator", r"u_core\.u_front\.u_cic\."),
    ("Front end", "CORDIC", r"u_core\.u_front\.u_cordic\."),
    ("Front end", "tracking loop", r"u_core\.u_front\.u_loop\."),
    ("Front end", "band decimator", r"u_core\.u_front\.u_bands\."),
    ("Front end", "output stream", r"u_core\.u_front\.u_stream\."),
    ("Front end", "front end glue", r"u_core\.u_front\.[^.]+$"),
    ("Transform engine", "banks", r"u_core\.u_xform\.u_bank\[\d+\]\."),
    ("Transform engine", "butterfly", r"u_core\.u_xform\.u_butterfly\."),
    ("Transform engine", "multiplier", r"u_core\.u_xform\.u_cmul\."),
    ("Transform engine", "averager", r"u_core\.u_xform\.(u_averager|u_average_gate)\."),
    ("Transform engine", "accumulators", r"u_core\.u_xform\.u_accum\[\d+\]\."),
    ("Transform engine", "window", r"u_core\.u_xform\.u_window\."),
    ("Transform engine", "frame buffers", r"u_core\.u_xform\.u_frames\."),
    ("Transform engine", "sequencer and schedule", r"u_core\.u_xform\.u_(sequencer|schedule)\."),
    ("Transform engine", "host port", r"u_core\.u_xform\.u_host\."),
    ("Transform engine", "read registers",
     r"u_core\.u_xform\.((accum|window|bank_a|bank_b)_word\[|g_accum_word\[\d+\]\.|(accum|window)_accessed\b"
     r"|u_window_word_gate\.)"),
    ("Transform engine", "engine glue", r"u_core\.u_xform\.[^.]+$"),
    ("Host interface", "SPI", r"u_core\.u_host\.u_spi\."),
    ("Host interface", "crossing", r"u_core\.u_host\.u_crossing\."),
    ("Host interface", "registers", r"u_core\.u_host\.u_regs\."),
    ("Host interface", "access and resets", r"u_core\.u_host\.(u_access|u_host_reset|u_frame_reset)\."),
    ("Host interface", "host glue", r"u_core\.u_host\.[^.]+$"),
    ("Core", "reset control", r"u_core\.u_reset\."),
    ("Core", "core glue and scan outputs", r"u_core\.([^.]+|g_scan_out\[\d+\]\..*)$"),
    ("Pads", "pads and bond pads", r"(u_pad_|IO_BOND_u_pad_)"),
    ("Physical", "fillers, decaps and antenna diodes", r"(DECAP_|FILLER_|ANTENNA_|IO_FILL_|IO_CORNER_)"),
]
REPAIR = re.compile(r"(rebuffer|hold|wire|max_cap|load_slew|fanout|split|remap)\d+$")
CLOCK_TREE = ("Clock", "clock tree")
SHARED_REPAIR = ("Repair", "repair buffers (shared)")
UNIT_PATTERNS = [(section, unit, re.compile(pattern)) for section, unit, pattern in UNIT_RULES]


def unit_by_name(name):
    for section, unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return section, unit
    return None


def assign_units(instances, netlist, clock_cells):
    cells, pins_of, drivers, loads = netlist
    units = {}
    repairs = []
    for name in instances:
        if name in clock_cells:
            units[name] = CLOCK_TREE
        elif REPAIR.match(name):
            repairs.append(name)
        else:
            unit = unit_by_name(name)
            if unit is None:
                fail(f"{name} ({instances[name]['cell']}) falls in no group")
            units[name] = unit

    # A repair cell belongs to the unit of everything it drives, found through
    # chains of repair cells, or stays shared when its loads span units.
    def resolve(name, seen):
        if name in units:
            return units[name]
        if name in seen or name not in pins_of:
            return SHARED_REPAIR
        seen.add(name)
        cell, pins = pins_of[name]
        found = set()
        for pin, nets in pins.items():
            if cells[cell]["pins"].get(pin) != "output":
                continue
            for net in nets:
                for load, _ in loads.get(net, []):
                    found.add(resolve(load, seen))
        found.discard(CLOCK_TREE)
        logic = {unit for unit in found if unit[0] not in ("Pads", "Physical", "Repair")}
        return logic.pop() if len(logic) == 1 and len(found) == 1 else SHARED_REPAIR

    for name in repairs:
        units[name] = resolve(name, set())
    return units


# CLOCK TREES
def trace_clock(root, netlist):
    cells, pins_of, drivers, loads = netlist
    pad = pins_of.get(root)
    if pad is None:
        fail(f"the netlist has no clock pad {root}")
    start = pad[1].get("p2c", [None])[0]
    if start is None:
        fail(f"{root} has no p2c connection")
    tree = {"pad": root, "first_level": [], "cells": {}, "gates": {}, "sinks": {}, "other": set()}

    def walk(net, owner, level):
        for load, pin in loads.get(net, []):
            cell = cells[pins_of[load][0]]
            if cell["gate"] and pin in cell["clocks"]:
                tree["cells"][load] = owner
                tree["gates"][load] = owner
                for output in [p for p, d in cell["pins"].items() if d == "output"]:
                    for below in pins_of[load][1].get(output, []):
                        walk(below, load, level + 1)
            elif is_repeater(cell) and not load.startswith("u_pad_"):
                tree["cells"][load] = owner
                if level == 0:
                    tree["first_level"].append(load)
                output = [p for p, d in cell["pins"].items() if d == "output"][0]
                for below in pins_of[load][1].get(output, []):
                    walk(below, owner, level + 1)
            elif pin in cell["clocks"]:
                tree["sinks"][load] = owner
            else:
                tree["other"].add(load)

    walk(start, None, 0)
    return tree


def gate_duty(gate, activity):
    clock = activity.get(f"{gate}.CLK")
    gated = activity.get(f"{gate}.GCLK")
    if clock is None or gated is None:
        fail(f"the activity has no CLK or GCLK rate of {gate}")
    return gated[0] / clock[0] if clock[0] else 0.0


# OUTPUT
def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def heading(text, mark="~"):
    return f"{text}\n{mark * len(text)}\n"


def register_prefix(name):
    base = name.split("$")[0]
    base = re.sub(r"(\[\d+\])+$", "", base)
    if re.search(r"\._\d+_$", base):
        base = base.rsplit(".", 1)[0] + ".(unnamed)"
    return base


PAD_FUNCTIONS = [
    ("ADC inputs (data, channel, clock)", r"u_pad_adc_"),
    ("stream data, valid and channel", r"u_pad_out_(data|valid|chan)"),
    ("stream clock (out_clk)", r"u_pad_out_clk$"),
    ("SPI and interrupt", r"u_pad_(spi_|irq)"),
    ("reset and scan", r"u_pad_(rst_n|scan_)"),
    ("supply pads", r"u_pad_(io)?v(dd|ss)_"),
    ("bond pads", r"IO_BOND_"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--netlist", required=True, help="final netlist of that layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="scratch folder for the clock pin power run, a new temporary one if not given")
    parser.add_argument("--timer", default="openroad", help="timer that runs flow/clock_pin_power.tcl")
    parser.add_argument("--clock-alone", help="power table of an earlier clock pin power run on the same run")
    arguments = parser.parse_args()

    run = arguments.run.rstrip("/")
    settings = read_power_script(run)
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    signed_mw = read_report(os.path.join(run, "report.json"))
    total_w = sum(one["total"] for one in instances.values())
    if abs(total_w * 1e3 - signed_mw) > TOLERANCE * signed_mw:
        fail(f"the instances add up to {total_w * 1e3:.3f} mW, the report says {signed_mw:.3f} mW")
    activity = read_activity(settings["annotate"])
    cells = read_liberty(settings["libs"])
    pins_of, drivers, loads = read_netlist(arguments.netlist, cells)
    netlist = (cells, pins_of, drivers, loads)
    for name, one in instances.items():
        if name in pins_of and pins_of[name][0] != one["cell"]:
            fail(f"{name} is a {one['cell']} in sign-off and a {pins_of[name][0]} in the netlist")
        if one["cell"] not in cells:
            if one["total"] != 0.0:
                fail(f"{name}: no Liberty cell {one['cell']}")
            cells[one["cell"]] = {"pins": {}, "clocks": set(), "flop": False, "gate": False, "function": {}}
    missing = [name for name in pins_of if name not in instances]
    if missing:
        fail(f"{len(missing)} netlist instances are missing from the sign-off table, first {missing[0]}")

    flops = {name for name, one in instances.items() if cells[one["cell"]]["flop"]}
    work = arguments.work or tempfile.mkdtemp(prefix="power_breakdown_")
    table_path = arguments.clock_alone or run_timer(arguments.timer, settings, work)
    clock_pins = read_clock_alone(table_path, instances, flops)

    # clock trees
    trees = {"adc_clk": trace_clock("u_pad_adc_clk", netlist),
             "spi_sck": trace_clock("u_pad_spi_sck", netlist)}
    clock_cells = {}
    for clock, tree in trees.items():
        for name in tree["cells"]:
            clock_cells[name] = clock
    strays = [name for name in instances if re.match(r"clkbuf_|clkload|.*_gate(\[\d+\])?\.u_cell$", name)
              and name not in clock_cells]
    if strays:
        fail(f"{len(strays)} clock cells lie on neither traced tree, first {strays[0]}")
    unreached = [name for name in flops if not any(name in tree["sinks"] for tree in trees.values())]

    units = assign_units(instances, netlist, clock_cells)

    # kinds per instance
    kinds = collections.Counter()
    rows = collections.OrderedDict()
    for section, unit, _ in UNIT_RULES:
        rows[(section, unit)] = collections.Counter()
    for key in (CLOCK_TREE, SHARED_REPAIR):
        rows[key] = collections.Counter()
    for name, one in instances.items():
        dynamic = one["internal"] + one["switching"]
        cell = cells[one["cell"]]
        row = rows[units[name]]
        row["cells"] += 1
        row["leakage"] += one["leakage"]
        row["total"] += one["total"]
        kinds["leakage"] += one["leakage"]
        if name in clock_cells:
            kind = "clock tree"
        elif name in flops:
            row["flops"] += 1
            clock_part = clock_pins[name]
            row["clock pin"] += clock_part
            kinds["clock pin"] += clock_part
            dynamic -= clock_part
            kind = "sequential"
        elif name.startswith("u_pad_"):
            kind = "pads"
        elif not cell["function"] and any(direction == "output" for direction in cell["pins"].values()) \
                and cell["clocks"]:
            kind = "SRAM"
        else:
            kind = "combinational"
        row[kind] += dynamic
        kinds[kind] += dynamic

    # Sums over some 190,000 instances in two power computations part in the
    # last digits, so the kinds must agree to 0.1 ppm, far below the 1 uW shown.
    accounted = sum(kinds.values())
    if abs(accounted - total_w) > 1e-7 * abs(total_w):
        fail(f"the kinds add up to {accounted * 1e3:.6f} mW, not {total_w * 1e3:.6f} mW")

    # gated subtrees
    tree_rows = []
    adc = trees["adc_clk"]
    first = set(adc["first_level"])
    dynamic_of = lambda name: instances[name]["internal"] + instances[name]["switching"]
    clock_pin_of = lambda name: clock_pins.get(name, 0.0)
    trunk = sum(dynamic_of(name) for name in first)
    always = [name for name, owner in adc["cells"].items() if owner is None and name not in first]
    always_sinks = [name for name, owner in adc["sinks"].items() if owner is None]
    tree_rows.append(["adc_clk trunk (first buffer level)", "", "", str(len(first)), "", milliwatts(trunk), ""])
    tree_rows.append(["adc_clk always-on", "", str(len(always_sinks)), str(len(always)), "1.000",
                      milliwatts(sum(dynamic_of(name) for name in always)),
                      milliwatts(sum(clock_pin_of(name) for name in always_sinks))])
    gates = sorted(adc["gates"], key=lambda gate: -sum(dynamic_of(name) for name, owner in adc["cells"].items()
                                                      if owner == gate or name == gate))
    for gate in gates:
        members = [name for name, owner in adc["cells"].items() if owner == gate and name not in adc["gates"]]
        sinks = [name for name, owner in adc["sinks"].items() if owner == gate]
        power = dynamic_of(gate) + sum(dynamic_of(name) for name in members)
        tree_rows.append([f"``{gate}``", "", str(len(sinks)), str(len(members)),
                          f"{gate_duty(gate, activity):.3f}", milliwatts(power),
                          milliwatts(sum(clock_pin_of(name) for name in sinks))])
    spi = trees["spi_sck"]
    tree_rows.append(["spi_sck tree", "", str(len(spi["sinks"])), str(len(spi["cells"])), "",
                      milliwatts(sum(dynamic_of(name) for name in spi["cells"])),
                      milliwatts(sum(clock_pin_of(name) for name in spi["sinks"]))])
    tree_total = trunk + sum(dynamic_of(name) for tree in trees.values() for name in tree["cells"] if name not in first)
    if abs(tree_total - kinds["clock tree"]) > 1e-12:
        fail("the clock tree rows do not add up to the clock tree kind")
    for row in tree_rows:
        row.pop(1)

    # quiet registers
    quiet = collections.defaultdict(lambda: [0, 0.0])
    for name in flops:
        pin = sorted(cells[instances[name]["cell"]]["clocks"])[0]
        clock = activity.get(f"{name}.{pin}")
        output = activity.get(f"{name}.Q")
        if clock is None or output is None:
            fail(f"the activity has no {pin} or Q rate of {name}")
        if output[0] < QUIET_SHARE * clock[0]:
            group = quiet[register_prefix(name)]
            group[0] += 1
            group[1] += clock_pins[name]
    quiet_groups = sorted(quiet.items(), key=lambda item: -item[1][1])

    # transform data activity
    xform = [name for name in flops if name.startswith("u_core.u_xform.")]
    xform_still = [name for name in xform if activity[f"{name}.Q"][0] == 0.0]
    xform_clock = sum(clock_pins[name] for name in xform)
    xform_flop_power = sum(instances[name]["internal"] + instances[name]["switching"] for name in xform)

    # channel split of the front end
    channel_rows = []
    for section, unit, pattern in UNIT_RULES:
        if section != "Front end":
            continue
        split = collections.defaultdict(lambda: [0, 0.0])
        for name in flops:
            if units[name] != (section, unit):
                continue
            register = name.rsplit(".", 1)[-1].split("$")[0]
            register = re.sub(r"(\[\d+\])+$", "", register)
            channel = "a" if re.search(r"_a$", register) else "b" if re.search(r"_b$", register) else "shared"
            split[channel][0] += 1
            split[channel][1] += instances[name]["total"]
        if split["a"][0] or split["b"][0]:
            channel_rows.append([unit] + [str(split[key][0]) for key in ("a", "b", "shared")]
                                + [milliwatts(split[key][1]) for key in ("a", "b", "shared")])

    # pads
    pad_rows = []
    pad_total = 0.0
    pad_names = [name for name, unit in units.items() if unit == ("Pads", "pads and bond pads")]
    placed = set()
    for function, pattern in PAD_FUNCTIONS:
        members = [name for name in pad_names if re.match(pattern, name)]
        placed.update(members)
        power = sum(instances[name]["total"] for name in members)
        pad_total += power
        pad_rows.append([function, str(len(members)), milliwatts(power)])
    if set(pad_names) - placed:
        fail(f"pad {sorted(set(pad_names) - placed)[0]} has no function")
    for row in pad_rows:
        row.append(f"{float(row[2]) / (pad_total * 1e3) * 100:.1f}" if pad_total else "0.0")

    # document
    document = []
    command = " ".join(["python3", "scripts/power_breakdown.py"] + sys.argv[1:])
    document.append(f".. Generated by {command}\n   from the sign-off run folder {arguments.run}, whose report.json "
                    f"gives power_mw = {signed_mw:.3f}. Do not edit.\n")
    document.append(heading("Power breakdown of the busy stretch", "="))
    document.append(
        f"The sign-off power check of the layout gives {signed_mw:.3f} mW over the busy stretch of the peak "
        "workload, at the typical corner with the extracted parasitics and the toggle rate and duty of every "
        "pin from the gate-level workload simulation. The tables below split that figure by unit, by kind, "
        "over the clock trees and over the pads. Every instance of the sign-off table is counted exactly once, "
        "and each table adds up to the sign-off figure.\n")
    document.append(
        "The clock pin part of a flop is the flop's internal power with its clock alone toggling. It comes from "
        "a second power computation in the timer that sign-off runs, with the sign-off libraries, layout, parasitics, port loads "
        "and activity, in which every other pin of every flop has its toggle rate set to zero and keeps its "
        "duty, so that the state-dependent tables are weighted as in sign-off. In that run every other instance, "
        "and the leakage of every flop, must come out exactly as in sign-off, or the file is not written. "
        "Sequential power is the rest of the flop power, that is the data and output internal power and the "
        "switching power of the flop outputs. Leakage is kept apart in every table.\n")
    unreached_text = (f"{len(unreached)} flops are reached by neither traced clock tree." if unreached
                      else "Every flop is reached by one of the two traced clock trees.")
    others = sorted(trees["adc_clk"]["other"] | trees["spi_sck"]["other"])
    document.append(heading("Notes"))
    document.append(
        f"Of the {len(xform)} flops of the transform engine, {len(xform_still)} hold outputs that never toggle "
        f"in the busy stretch, so {xform_clock / xform_flop_power * 100:.0f}% of the engine's dynamic flop "
        f"power ({milliwatts(xform_clock)} of {milliwatts(xform_flop_power)} mW) is clock pin power.\n")
    document.append(
        "The front end is channel-interleaved: one oscillator, mixer, CIC decimator, CORDIC and tracking loop "
        "serve both channels on alternate cycles. Only registers whose names end in _a or _b are split per "
        "channel below, and the rest are shared.\n")
    document.append(
        "Repair buffers are counted with the unit whose cells they drive. Those whose loads span several units, "
        "pads or nothing are listed as shared.\n")

    def share(value):
        return f"{value / total_w * 100:.1f}"

    document.append(heading("By unit"))
    unit_rows = []
    for (section, unit), row in rows.items():
        if not row["cells"]:
            continue
        unit_rows.append([section, unit, str(row["cells"]), str(row["flops"]), milliwatts(row["sequential"]),
                          milliwatts(row["clock pin"]), milliwatts(row["combinational"]),
                          milliwatts(row["clock tree"]), milliwatts(row["SRAM"]), milliwatts(row["pads"]),
                          milliwatts(row["leakage"]), milliwatts(row["total"]), share(row["total"])])
    unit_rows.append(["total", "", str(len(instances)), str(len(flops)),
                      *[milliwatts(kinds[kind]) for kind in ("sequential", "clock pin", "combinational",
                                                               "clock tree", "SRAM", "pads", "leakage")],
                      milliwatts(total_w), "100.0"])
    document.append(table(["Section", "Unit", "Cells", "Flops", "Sequential (mW)", "Clock pin (mW)",
                           "Combinational (mW)", "Clock tree (mW)", "SRAM (mW)", "Pads (mW)", "Leakage (mW)",
                           "Total (mW)", "Share (%)"], unit_rows))
    document.append(heading("By kind"))
    kind_rows = [[kind, milliwatts(kinds[kind]), share(kinds[kind])]
                 for kind in ("sequential", "clock pin", "combinational", "clock tree", "SRAM", "pads", "leakage")]
    kind_rows.append(["total", milliwatts(total_w), "100.0"])
    document.append(table(["Kind", "Power (mW)", "Share (%)"], kind_rows))
    document.append(
        f"The adc_clk input pad drives the trunk wire, and its {milliwatts(instances['u_pad_adc_clk']['total'])} "
        "mW are counted with the pads.\n")
    document.append(heading("Clock trees"))
    document.append(
        "The trees are traced in the netlist from the p2c output of each clock pad through buffers, inverters "
        "and clock gates down to the clock pins of flops and SRAMs. The enable duty of a gate is its GCLK toggle "
        "rate over its CLK toggle rate. Tree power is the dynamic power of the gate and of the buffers below it, "
        "up to the next gate. The last column is the clock pin power of the sinks that the row drives. "
        f"{unreached_text} Besides clock pins, the trees drive {', '.join(others) or 'nothing else'}.\n")
    document.append(table(["Part", "Sinks", "Buffers", "Enable duty", "Tree (mW)", "Sinks' clock pins (mW)"],
                          tree_rows))
    if channel_rows:
        document.append(heading("Front end registers by channel"))
        document.append(table(["Unit", "Flops A", "Flops B", "Flops shared", "A (mW)", "B (mW)", "Shared (mW)"],
                              channel_rows))
    document.append(heading("Pads by function"))
    document.append(table(["Function", "Pads", "Power (mW)", "Share of pads (%)"], pad_rows))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write("\n".join(document))

    print(f"power_breakdown: {total_w * 1e3:.3f} mW in {len(instances)} instances, written to {arguments.out}")
    print(f"flop groups whose Q toggles under {QUIET_SHARE:.0%} of their clock, by clock pin power:")
    for prefix, (count, power) in quiet_groups[:QUIET_GROUPS]:
        print(f"  {prefix:70s} {count:5d} {power * 1e3:8.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: FAIL, {error}")
        sys.exit(1)
