#!/usr/bin/env python3
import argparse
import collections
import glob
import itertools
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time

from pysat.solvers import Solver

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DEFAULT_LIBERTY = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
DEFAULT_LEFS = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/*.lef",
                f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"]
SPARE_NAME = re.compile(r"^spare_g(\d+)_(.+)_(\d+)$")
BLACK_BOX_OUTPUT = re.compile(r"^p2c$|_DOUT")


class EcoError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LIBERTY
# Only what a functional comparison needs: pin directions, output functions,
# flop and clock gate groups.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in ("+", "|", ")", "^"):
                break
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_not()
        while peek() == "^":
            take()
            node = ("xor", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise EcoError(f"bad function {text!r}")
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"bad function {text!r}")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(arg) for arg in tree[1:]))


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.flop = None
        self.latch = False
        self.gate = None
        self.enable_pin = None
        self.test_pin = None

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    group_start = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as handle:
        for line in handle:
            match = group_start.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                elif kind == "pin" and cell is not None and stack[-2] == "cell":
                    pin = argument
                elif kind == "ff" and cell is not None and stack[-2] == "cell":
                    cell.flop = {"state": [s.strip() for s in argument.split(",")]}
                elif kind == "latch" and cell is not None and stack[-2] == "cell":
                    cell.latch = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            match = attribute.match(line)
            if match and cell is not None:
                name, value = match.group(1), match.group(2).strip()
                if stack[-1] == "pin" and stack[-2] == "cell" and pin is not None:
                    if name == "direction":
                        cell.direction[pin] = value
                    elif name == "function":
                        cell.function[pin] = parse_function(value)
                    elif name == "clock_gate_enable_pin" and value == "true":
                        cell.enable_pin = pin
                    elif name == "clock_gate_test_pin" and value == "true":
                        cell.test_pin = pin
                elif stack[-1] == "ff" and stack[-2] == "cell" and cell.flop is not None:
                    if name in ("next_state", "clear", "preset", "clocked_on"):
                        cell.flop[name] = parse_function(value)
                elif stack[-1] == "cell" and name == "clock_gating_integrated_cell":
                    cell.gate = value
            for _ in range(line.count("}")):
                if stack:
                    closed = stack.pop()
                    if closed == "cell":
                        cell = None
                    elif closed == "pin":
                        pin = None
    return cells


# DRIVE
# For the timing of a tap on a base net: each cell's output slope (delay per
# load, the steepest of its arcs' rise and fall tables at their middle input
# slew, in ps per fF) and each input pin's capacitance in fF. The Liberty
# tables give delay in ns against load in pF.
def read_drive(path):
    text = open(path).read()
    drive = {}
    table = re.compile(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;"
                       r"\s*index_2\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*values\s*\(([^;]*)\)\s*;")
    for cell_match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.M):
        body = block_text(text, cell_match.end() - 1)
        slopes = []
        caps = {}
        for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = block_text(body, pin_match.end() - 1)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            if direction and direction.group(1) == "input":
                cap = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", pin_body, flags=re.M)
                if cap:
                    caps[pin_match.group(1)] = float(cap.group(1)) * 1000.0
            elif direction and direction.group(1) == "output":
                for match in table.finditer(pin_body):
                    loads = [float(v) for v in match.group(2).split(",")]
                    rows = [[float(v) for v in row.split(",")]
                            for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
                    if len(loads) < 5 or len(rows) < 3:
                        continue
                    row = rows[len(rows) // 2]
                    slopes.append((row[4] - row[1]) / (loads[4] - loads[1]))
        if slopes or caps:
            drive[cell_match.group(1)] = {"slope": max(slopes) if slopes else None, "caps": caps}
    return drive


def block_text(text, start):
    # The text between the brace at start and its partner
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise EcoError("unbalanced braces in the Liberty file")


def read_slack(path):
    # Net, worst setup slack (ns), load (fF), driver cell: the base's timing
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4:
                raise EcoError(f"{path}:{number}: expected net, slack, load and cell, found {line.strip()!r}")
            try:
                value = float(words[1])
                load = float(words[2])
            except ValueError:
                raise EcoError(f"{path}:{number}: unreadable slack or load in {line.strip()!r}")
            slack[unescape(words[0])] = (value, load, words[3])
    if not slack:
        raise EcoError(f"{path} lists no nets")
    return slack


def read_lef_sizes(patterns):
    sizes = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            macro = None
            with open(path, errors="replace") as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                        sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DESIGN
# Instances keep unescaped names. The DEF spelling is kept for the patch file.
class Design:
    def __init__(self, source):
        self.source = source
        self.insts = {}
        self.ports = {}
        self.port_net = {}
        self.port_place = {}
        self.place = {}
        self.inst_spelling = {}
        self.net_spelling = {}
        self.dbu = 1000.0
        self.supply_ports = set()
        self.port_alias = {}
        self._nets = None

    def nets(self):
        if self._nets is None:
            self._nets = collections.defaultdict(list)
            for name, (master, pins) in self.insts.items():
                for pin, net in pins.items():
                    if net is not None:
                        self._nets[net].append((name, pin))
            for net in self.port_net.values():
                self._nets[net]
        return self._nets

    def changed(self):
        self._nets = None

    def def_inst(self, name):
        return self.inst_spelling.get(name, name)

    def def_net(self, name):
        return self.net_spelling.get(name, name)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def read_verilog(path, top=None):
    text = strip_comments(open(path).read())
    token_pattern = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
    tokens = []
    for match in token_pattern.finditer(text):
        if match.group(1) is not None:
            tokens.append(("id", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("id", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("const", match.group(3)))
        elif match.group(4) is not None:
            tokens.append(("num", match.group(4)))
        else:
            tokens.append(("sym", match.group(5)))

    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index][1] != value:
            raise EcoError(f"{path}: expected {value!r} near {tokens[index][1]!r}")
        index += 1

    def constant_bits(literal):
        size, _, rest = literal.partition("'")
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].replace("_", "")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        width = int(size) if size else max(1, value.bit_length())
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]

    while index < len(tokens):
        if tokens[index] != ("id", "module"):
            index += 1
            continue
        index += 1
        design = Design(path)
        name = tokens[index][1]
        index += 1
        widths = {}
        while tokens[index][1] != ";":
            index += 1
        index += 1

        def parse_range():
            nonlocal index
            if tokens[index][1] != "[":
                return None
            index += 1
            msb = int(tokens[index][1])
            index += 2
            lsb = int(tokens[index][1])
            index += 2
            return msb, lsb

        def bits_of(net):
            if net in widths and widths[net] is not None:
                msb, lsb = widths[net]
                step = -1 if msb >= lsb else 1
                return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [net]

        def parse_expression():
            nonlocal index
            kind, value = tokens[index]
            if value == "{":
                index += 1
                bits = []
                while tokens[index][1] != "}":
                    bits.extend(parse_expression())
                    if tokens[index][1] == ",":
                        index += 1
                index += 1
                return bits
            if kind == "const":
                index += 1
                return constant_bits(value)
            if kind == "num":
                index += 1
                return constant_bits(f"32'd{value}")
            index += 1
            if index < len(tokens) and tokens[index][1] == "[":
                index += 1
                msb = int(tokens[index][1])
                index += 1
                if tokens[index][1] == ":":
                    lsb = int(tokens[index + 1][1])
                    index += 3
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                index += 1
                return [f"{value}[{msb}]"]
            return bits_of(value)

        aliases = []
        while tokens[index] != ("id", "endmodule"):
            word = tokens[index][1]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                if tokens[index][1] == "wire":
                    index += 1
                bus = parse_range()
                while True:
                    net = tokens[index][1]
                    index += 1
                    widths[net] = bus
                    if word != "wire":
                        for bit in bits_of(net):
                            design.ports[bit] = word
                            design.port_net[bit] = bit
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    break
                expect(";")
            elif word == "assign":
                index += 1
                left = parse_expression()
                expect("=")
                right = parse_expression()
                expect(";")
                aliases.extend(zip(left, right))
            else:
                master = word
                index += 1
                if tokens[index][1] == "#":
                    depth = 0
                    while True:
                        index += 1
                        if tokens[index][1] == "(":
                            depth += 1
                        elif tokens[index][1] == ")":
                            depth -= 1
                            if depth == 0:
                                index += 1
                                break
                inst = tokens[index][1]
                index += 1
                expect("(")
                pins = {}
                while tokens[index][1] != ")":
                    expect(".")
                    pin = tokens[index][1]
                    index += 1
                    expect("(")
                    bits = []
                    if tokens[index][1] != ")":
                        bits = parse_expression()
                    expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for position, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                    if tokens[index][1] == ",":
                        index += 1
                expect(")")
                expect(";")
                design.insts[inst] = [master, pins]
        index += 1

        # Aliases become one net, named after a port where there is one.
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            left, right = find(left), find(right)
            if left == right:
                continue
            if left in design.ports and right not in design.ports:
                parent[right] = left
            elif right in design.ports and left in design.ports:
                design.port_alias[left] = right
            else:
                parent[left] = right
        if parent:
            for master, pins in design.insts.values():
                for pin, net in pins.items():
                    pins[pin] = find(net)
            for port in design.port_net:
                design.port_net[port] = find(port)
        modules[name] = design

    if top is None:
        if len(modules) != 1:
            raise EcoError(f"{path}: {len(modules)} modules, give the top")
        top = next(iter(modules))
    return modules[top]


def read_def(path, sizes):
    design = Design(path)
    section = None
    statement = []
    skipping = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design.dbu = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in words:
                if skipping:
                    if word == ";":
                        skipping = False
                        statement = []
                    continue
                if word == "+" and section in ("NETS", "SPECIALNETS"):
                    skipping = True
                    def_statement(design, section, statement, sizes)
                    continue
                if word == ";":
                    def_statement(design, section, statement, sizes)
                    statement = []
                    continue
                statement.append(word)
    return design


def def_statement(design, section, words, sizes):
    if not words or words[0] != "-":
        return
    if section == "COMPONENTS":
        spelling, master = words[1], words[2]
        name = unescape(spelling)
        design.insts[name] = [master, {}]
        design.inst_spelling[name] = spelling
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                x = float(words[position + 2]) / design.dbu
                y = float(words[position + 3]) / design.dbu
                orient = words[position + 5]
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                design.place[name] = (x + width / 2, y + height / 2)
    elif section == "PINS":
        port = unescape(words[1])
        for position, word in enumerate(words):
            if word == "NET":
                design.port_net[port] = unescape(words[position + 1])
            elif word == "DIRECTION":
                design.ports[port] = words[position + 1].lower()
            elif word == "USE" and words[position + 1] != "SIGNAL":
                design.supply_ports.add(port)
            elif word in ("PLACED", "FIXED") and words[position + 1] == "(":
                design.port_place[port] = (float(words[position + 2]) / design.dbu,
                                           float(words[position + 3]) / design.dbu)
    elif section in ("NETS", "SPECIALNETS"):
        spelling = words[1]
        net = unescape(spelling)
        # Pads reach their signal ports through special nets. Supplies are left out.
        if section == "SPECIALNETS":
            signal_nets = {design.port_net[port] for port in design.port_net if port not in design.supply_ports}
            if net not in signal_nets:
                return
        design.net_spelling[net] = spelling
        position = 2
        while position < len(words):
            if words[position] == "(":
                owner, pin = words[position + 1], unescape(words[position + 2])
                if owner not in ("PIN", "*"):
                    inst = unescape(owner)
                    if inst not in design.insts:
                        raise EcoError(f"{design.source}: net {spelling} names unknown instance {owner}")
                    design.insts[inst][1][pin] = net
                end = words.index(")", position)
                position = end + 1
            else:
                position += 1


# AND-INVERTER GRAPH
# A literal is twice the node plus its inversion. Node 0 is constant false.
class Graph:
    def __init__(self):
        self.left = [-1]
        self.right = [-1]
        self.key = [("const",)]
        self.inputs = {}
        self.table = {}

    def input(self, key):
        node = self.inputs.get(key)
        if node is None:
            node = len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            self.key.append(key)
            self.inputs[key] = node
        return 2 * node

    def conj(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        if a > b:
            a, b = b, a
        node = self.table.get((a, b))
        if node is None:
            node = len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.key.append(None)
            self.table[(a, b)] = node
        return 2 * node

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def evaluate(self, tree, value):
        kind = tree[0]
        if kind == "pin":
            return value(tree[1])
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], value) ^ 1
        a = self.evaluate(tree[1], value)
        b = self.evaluate(tree[2], value)
        if kind == "and":
            return self.conj(a, b)
        if kind == "or":
            return self.disj(a, b)
        return self.xor(a, b)


# MODEL OF ONE NETLIST
# Register, clock gate and macro outputs are free inputs named so that both
# netlists share them. Points are what the comparison must match.
class Model:
    def __init__(self, design, cells, graph, tag, settings, revision_keys=None, register_alias=None):
        self.design = design
        self.cells = cells
        self.graph = graph
        self.tag = tag
        self.revision_keys = revision_keys or {}
        self.register_alias = register_alias or {}
        self.points = {}
        self.clocks = {}
        self.registers = {}
        self.lit = {}
        self.floating = []
        self.nets = design.nets()
        self.driver = {}
        self.constant = {}

        for port, net in design.port_net.items():
            if design.ports.get(port) == "input":
                self.constant.setdefault(net, None)
        # A held port is constant at its pad's output, or at the port where no pad is.
        for port, value in settings.hold.items():
            net = design.port_net.get(port)
            if net is None:
                raise EcoError(f"{design.source}: no port {port} to hold")
            self.constant[net] = value
            for inst, pin in self.nets[net]:
                master, pins = design.insts[inst]
                if master in cells:
                    continue
                for other, other_net in pins.items():
                    if BLACK_BOX_OUTPUT.search(other) and other_net is not None:
                        self.constant[other_net] = value

        for inst, (master, pins) in design.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is None:
                    output = BLACK_BOX_OUTPUT.search(pin) is not None
                else:
                    if pin not in cell.direction:
                        raise EcoError(f"{design.source}: {master} has no pin {pin} ({inst})")
                    output = cell.direction[pin] == "output"
                if output:
                    if net in self.driver:
                        raise EcoError(f"{design.source}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)

    def register_key(self, inst):
        return ("reg", self.register_alias.get(inst, inst))

    def net_lit(self, net):
        if net in self.lit:
            return self.lit[net]
        graph = self.graph
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in self.lit:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.lit[current] = int(current[-1])
                stack.pop()
                continue
            if current in self.constant:
                value = self.constant[current]
                self.lit[current] = graph.input(("port", current)) if value is None else value
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.floating.append(current)
                self.lit[current] = graph.input(("float", self.tag, current))
                stack.pop()
                continue
            inst, pin = driver
            master, pins = self.design.insts[inst]
            cell = self.cells.get(master)
            if cell is None:
                self.lit[current] = graph.input(("bb", inst, pin))
                stack.pop()
                continue
            if inst in self.revision_keys:
                self.lit[current] = graph.input(self.revision_keys[inst])
                stack.pop()
                continue
            tree = cell.function.get(pin)
            if cell.flop is not None:
                state = cell.flop["state"]
                if tree is None or tree[0] != "pin" or tree[1] not in state:
                    raise EcoError(f"{master}.{pin}: output is not a flop state")
                lit = graph.input(self.register_key(inst))
                self.lit[current] = lit ^ state.index(tree[1])
                stack.pop()
                continue
            if cell.latch:
                raise EcoError(f"{design_name(self.design)}: latch {inst} ({master}) is not handled")
            if cell.gate is not None or tree is None:
                self.lit[current] = graph.input(("gclk" if cell.gate else "opaque", inst, pin))
                stack.pop()
                continue
            missing = [pins[name] for name in sorted(function_pins(tree))
                       if pins.get(name) is not None and pins[name] not in self.lit]
            if missing:
                if current in opened:
                    raise EcoError(f"{design_name(self.design)}: combinational loop through {current}")
                opened.add(current)
                stack.extend(missing)
                continue
            self.lit[current] = graph.evaluate(tree, lambda name: self.pin_lit(pins, name))
            stack.pop()
        return self.lit[net]

    def pin_lit(self, pins, name):
        net = pins.get(name)
        if net is None:
            raise EcoError(f"unconnected input pin {name}")
        return self.net_lit(net)

    def build(self):
        design, cells, graph = self.design, self.cells, self.graph
        port_nets = set(design.port_net.values())
        for inst, (master, pins) in design.insts.items():
            cell = cells.get(master)
            if cell is None:
                for pin, net in pins.items():
                    if net is not None and not BLACK_BOX_OUTPUT.search(pin) and net not in port_nets:
                        self.points[("pin", inst, pin)] = self.net_lit(net)
                continue
            if cell.flop is not None:
                connected = {pin for pin, net in pins.items() if net is not None}
                if not connected & set(cell.outputs()):
                    continue
                value = lambda name: self.pin_lit(pins, name)
                name = self.register_alias.get(inst, inst)
                self.registers[name] = inst
                self.points[("D", name)] = graph.evaluate(cell.flop["next_state"], value)
                for part, label in (("clear", "R"), ("preset", "S")):
                    tree = cell.flop.get(part)
                    self.points[(label, name)] = graph.evaluate(tree, value) if tree else 0
                self.clocks[name] = graph.evaluate(cell.flop["clocked_on"], value)
            elif cell.gate is not None:
                if pins.get(cell.enable_pin) is None:
                    raise EcoError(f"{inst}: clock gate without enable")
                enable = self.net_lit(pins[cell.enable_pin])
                if cell.test_pin and pins.get(cell.test_pin) is not None:
                    enable = graph.disj(enable, self.net_lit(pins[cell.test_pin]))
                self.points[("G", inst)] = enable
        for port, net in design.port_net.items():
            if design.ports.get(port) == "output" and net in self.driver:
                self.points[("out", port)] = self.net_lit(net)
        for net in self.nets:
            if net in self.driver or net in self.constant:
                self.net_lit(net)
        return self


def prune_dead(model):
    # Registers that reach no macro or port
    graph = model.graph
    owners = collections.defaultdict(list)
    for key in model.points:
        if key[0] in ("D", "R", "S"):
            owners[("reg", key[1])].append(key)
        elif key[0] == "G":
            owners[("gclk", key[1])].append(key)
    work = [key for key in model.points if key[0] in ("pin", "out")]
    live = set(work)
    seen = bytearray(len(graph.left))
    while work:
        key = work.pop()
        stack = [model.points[key] >> 1]
        if key[0] == "D":
            stack.append(model.clocks[key[1]] >> 1)
        while stack:
            node = stack.pop()
            if seen[node]:
                continue
            seen[node] = 1
            if graph.left[node] < 0:
                input_key = graph.key[node]
                owner = input_key[:2] if input_key[0] == "gclk" else input_key
                for point in owners.get(owner, ()):
                    if point not in live:
                        live.add(point)
                        work.append(point)
                continue
            stack.append(graph.left[node] >> 1)
            stack.append(graph.right[node] >> 1)
    model.dead = sorted(key for key in model.points if key not in live)
    for key in model.dead:
        del model.points[key]
    return model


def design_name(design):
    return os.path.basename(design.source)


def point_name(key):
    if key[0] == "pin":
        return f"{key[1]}/{key[2]}"
    label = {"D": "data", "R": "clear", "S": "preset", "G": "gate enable", "out": "port"}[key[0]]
    return f"{key[1]} ({label})"


# SWEEP
# Random simulation proposes equal nodes, the solver proves or refutes each,
# and every counterexample is simulated again to split the classes.
class Sweep:
    def __init__(self, graph, seed, width, budget):
        self.graph = graph
        self.random = random.Random(seed)
        self.width = width
        self.budget = budget
        count = len(graph.left)
        self.rep = list(range(0, 2 * count, 2))
        self.fanin = {}
        self.sig = [0] * count
        self.order = []
        self.solver = Solver(name="minisat22")
        self.solver.add_clause([-1])
        self.encoded = bytearray(count)
        self.encoded[0] = 1
        self.pending = []
        self.stats = collections.Counter()

    def canon(self, lit):
        return self.rep[lit >> 1] ^ (lit & 1)

    def value(self, lit):
        sig = self.sig[lit >> 1]
        return sig ^ self.mask if lit & 1 else sig

    def sat_lit(self, lit):
        var = (lit >> 1) + 1
        return -var if lit & 1 else var

    def encode(self, lit):
        stack = [lit >> 1]
        while stack:
            node = stack.pop()
            if self.encoded[node]:
                continue
            if node not in self.fanin:
                self.encoded[node] = 1
                continue
            a, b = self.fanin[node]
            if not self.encoded[a >> 1] or not self.encoded[b >> 1]:
                stack.append(node)
                stack.extend((a >> 1, b >> 1))
                continue
            out = node + 1
            sa, sb = self.sat_lit(a), self.sat_lit(b)
            self.solver.add_clause([-out, sa])
            self.solver.add_clause([-out, sb])
            self.solver.add_clause([out, -sa, -sb])
            self.encoded[node] = 1

    def prove(self, a, b, budget):
        # True when equal, False with a counterexample, None when undecided
        self.encode(a)
        self.encode(b)
        sa, sb = self.sat_lit(a), self.sat_lit(b)
        for assumption in ([sa, -sb], [-sa, sb]):
            self.stats["calls"] += 1
            if budget:
                self.solver.conf_budget(budget)
                result = self.solver.solve_limited(assumptions=assumption)
            else:
                result = self.solver.solve(assumptions=assumption)
            if result is None:
                self.stats["undecided"] += 1
                return None
            if result:
                self.stats["refuted"] += 1
                self.keep_counterexample()
                return False
        self.solver.add_clause([-sa, sb])
        self.solver.add_clause([sa, -sb])
        self.stats["proved"] += 1
        return True

    def add_and(self, a, b):
        # Patch logic made after the sweep
        node = len(self.rep)
        self.rep.append(2 * node)
        self.fanin[node] = (a, b)
        self.encoded.append(0)
        self.sig.append(self.value(a) & self.value(b))
        self.order.append(node)
        return 2 * node

    def holds(self, assumptions, budget):
        # True when the assumptions conflict, None when undecided
        for lit in assumptions:
            self.encode(lit)
        self.solver.conf_budget(budget)
        self.stats["calls"] += 1
        result = self.solver.solve_limited(assumptions=[self.sat_lit(lit) for lit in assumptions])
        if result:
            self.keep_counterexample()
        return None if result is None else not result

    def keep_counterexample(self):
        model = self.solver.get_model()
        values = {}
        for node in self.graph.inputs.values():
            var = node + 1
            if var <= len(model):
                values[node] = 1 if model[var - 1] > 0 else 0
            else:
                values[node] = self.random.getrandbits(1)
        self.pending.append(values)

    def resimulate(self):
        if not self.pending:
            return
        patterns = self.pending
        self.pending = []
        count = len(patterns)
        words = [0] * len(self.sig)
        full = (1 << count) - 1
        for node in self.graph.inputs.values():
            word = 0
            for position, values in enumerate(patterns):
                if values[node]:
                    word |= 1 << position
            words[node] = word
        for node in self.order:
            if node in self.fanin:
                a, b = self.fanin[node]
                wa = words[a >> 1] ^ (full if a & 1 else 0)
                wb = words[b >> 1] ^ (full if b & 1 else 0)
                words[node] = wa & wb
        for node in self.graph.inputs.values():
            self.sig[node] = (self.sig[node] << count) | words[node]
        for node in self.order:
            if node in self.fanin:
                self.sig[node] = (self.sig[node] << count) | words[node]
        self.width += count
        self.mask = (1 << self.width) - 1
        self.stats["patterns"] += count
        self.classes = collections.defaultdict(list)
        self.classes[0].append(0)
        for node in self.order:
            self.enter(node)

    def enter(self, node):
        sig = self.sig[node]
        if sig & 1:
            self.classes[sig ^ self.mask].append(2 * node + 1)
        else:
            self.classes[sig].append(2 * node)

    def run(self):
        graph = self.graph
        self.mask = (1 << self.width) - 1
        for node in graph.inputs.values():
            self.sig[node] = self.random.getrandbits(self.width)
        self.classes = collections.defaultdict(list)
        self.classes[0].append(0)
        for node in sorted(graph.inputs.values()):
            self.order.append(node)
            self.enter(node)
        table = {}
        for node in range(1, len(graph.left)):
            if graph.left[node] < 0:
                continue
            a = self.canon(graph.left[node])
            b = self.canon(graph.right[node])
            if a > b:
                a, b = b, a
            if a == 0 or a == b ^ 1:
                self.rep[node] = 0
                continue
            if a == 1 or a == b:
                self.rep[node] = b
                continue
            if (a, b) in table:
                self.rep[node] = table[(a, b)]
                continue
            sig = self.value(a) & self.value(b)
            phase = sig & 1
            found = None
            for candidate in list(self.classes.get(sig ^ self.mask if phase else sig, ()))[:4]:
                self.fanin[node] = (a, b)
                result = self.prove(2 * node ^ phase, candidate, self.budget)
                if result:
                    found = candidate ^ phase
                    break
            if found is not None:
                del self.fanin[node]
                self.rep[node] = found
                table[(a, b)] = found
                continue
            self.fanin[node] = (a, b)
            self.sig[node] = sig
            self.order.append(node)
            self.enter(node)
            table[(a, b)] = 2 * node
            if len(self.pending) >= 64:
                self.resimulate()
        self.resimulate()
        return self


# COMPARISON
# The scan mode input stays free and shared. Points are compared with it low,
# and every equivalence used for a cut holds in both modes.
def compare_points(sweep, base, new, mode_lit, budget, max_undecided):
    result = {"equal": [], "changed": [], "new": [], "scan_only": [], "undecided": []}
    for key, new_lit in new.points.items():
        if len(result["undecided"]) > max_undecided:
            raise EcoError(f"{len(result['undecided'])} points undecided, such as "
                           f"{point_name(result['undecided'][0])}. The netlists may not belong together")
        if key not in base.points:
            result["new"].append(key)
            continue
        a, b = sweep.canon(base.points[key]), sweep.canon(new_lit)
        if a == b:
            result["equal"].append(key)
            continue
        verdict = sweep.prove(a, b, budget) if sweep.value(a) == sweep.value(b) else False
        if verdict:
            result["equal"].append(key)
            continue
        if verdict is None:
            result["undecided"].append(key)
            continue
        if mode_lit is None:
            result["changed"].append(key)
            continue
        low = mode_lit ^ 1
        first = sweep.holds([low, a, b ^ 1], budget)
        second = sweep.holds([low, a ^ 1, b], budget) if first else first
        if first and second:
            result["scan_only"].append(key)
        elif first is None or second is None:
            result["undecided"].append(key)
        else:
            result["changed"].append(key)
    result["base_only"] = [key for key in base.points if key not in new.points]
    return result


# REVISION FIELD
def revision_bits(design, cells, prefix):
    # Bit index from the generate name
    bits = collections.defaultdict(dict)
    for inst, (master, pins) in design.insts.items():
        if not inst.startswith(prefix) or master not in cells:
            continue
        cell = cells[master]
        outputs = cell.outputs()
        if len(outputs) != 1 or cell.function.get(outputs[0], ("",))[0] != "const":
            continue
        match = re.search(r"g_bit\[(\d+)\]", inst)
        if not match:
            raise EcoError(f"revision tie {inst} has no bit index")
        value = cell.function[outputs[0]][1]
        bits[int(match.group(1))][value] = (inst, outputs[0], pins.get(outputs[0]))
    return bits


def revision_ties(design, cells, prefix):
    ties = {}
    for inst, (master, pins) in design.insts.items():
        if not inst.startswith(prefix) or master not in cells:
            continue
        cell = cells[master]
        outputs = cell.outputs()
        if len(outputs) == 1 and cell.function.get(outputs[0], ("",))[0] == "const":
            net = pins.get(outputs[0])
            if net is not None and design.nets()[net] and len(design.nets()[net]) > 1:
                ties[inst] = (cell.function[outputs[0]][1], net)
    return ties


def forward_reach(design, cells, net):
    # Point inputs reached through logic
    nets = design.nets()
    reached = set()
    seen = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        for inst, pin in nets[current]:
            master, pins = design.insts[inst]
            cell = cells.get(master)
            if cell is None:
                if not BLACK_BOX_OUTPUT.search(pin):
                    reached.add(("pin", inst, pin))
                continue
            if cell.direction.get(pin) != "input":
                continue
            if cell.flop is not None or cell.gate is not None:
                reached.add(("reg", inst))
                continue
            for output in cell.outputs():
                out_net = pins.get(output)
                if out_net is not None and out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)
    return reached


def match_revision(base, new, cells, prefix):
    base_bits = revision_bits(base, cells, prefix)
    if not base_bits:
        return {}, {}, []
    base_reach = {}
    base_value = {}
    for bit, ties in base_bits.items():
        loaded = [(value, tie) for value, tie in ties.items()
                  if tie[2] is not None and len(base.nets()[tie[2]]) > 1]
        if len(loaded) != 1:
            raise EcoError(f"revision bit {bit}: expected one loaded tie in the base, found {len(loaded)}")
        base_value[bit] = loaded[0][0]
        base_reach[bit] = forward_reach(base, cells, loaded[0][1][2])
    new_ties = revision_ties(new, cells, prefix)
    if len(new_ties) != len(base_bits):
        raise EcoError(f"revision field: {len(base_bits)} bits in the base, {len(new_ties)} ties in the new netlist")
    new_reach = {inst: forward_reach(new, cells, net) for inst, (value, net) in new_ties.items()}
    bits = sorted(base_bits)
    insts = sorted(new_ties)

    def overlap(bit, inst):
        a, b = base_reach[bit], new_reach[inst]
        return len(a & b) / max(1, len(a | b))

    best = max(itertools.permutations(insts),
               key=lambda order: sum(overlap(bit, inst) for bit, inst in zip(bits, order)))
    scores = [overlap(bit, inst) for bit, inst in zip(bits, best)]
    if min(scores) < 0.5:
        raise EcoError("revision field: ties of the new netlist do not match the base bits by their loads")
    new_bit = dict(zip(best, bits))
    changes = []
    for inst, bit in new_bit.items():
        value = new_ties[inst][0]
        if value != base_value[bit]:
            changes.append((bit, value))
    base_keys = {base_bits[bit][base_value[bit]][0]: ("rev", bit) for bit in bits}
    new_keys = {inst: ("rev", bit) for inst, bit in new_bit.items()}
    return base_keys, new_keys, sorted(changes)


# SPARES
class Spare:
    def __init__(self, inst, master, group, kind, place):
        self.inst = inst
        self.master = master
        self.group = group
        self.kind = kind
        self.place = place
        self.used = False


def find_spares(design, cells):
    spares = []
    ties = collections.defaultdict(list)
    nets = design.nets()
    for inst, (master, pins) in design.insts.items():
        match = SPARE_NAME.match(inst)
        if not match:
            continue
        group, kind = int(match.group(1)), match.group(2)
        place = design.place.get(inst, (0.0, 0.0))
        if kind == "tie":
            ties[group].append(inst)
            continue
        cell = cells.get(master)
        if cell is None:
            raise EcoError(f"spare {inst}: {master} is not in the Liberty file")
        spare = Spare(inst, master, group, kind, place)
        spare.used = any(pins.get(pin) is not None and len(nets[pins[pin]]) > 1 for pin in cell.outputs())
        spares.append(spare)
    return spares, ties


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def half_perimeter(points):
    if not points:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# PATCH LOGIC
# The cone of each changed point is cut where a node equals a base net; the
# rest is written as a small module and mapped onto the spare types.
def patch_cone(sweep, outputs, cut_nodes):
    gates = {}
    cuts = set()
    stack = [lit >> 1 for lit in outputs]
    while stack:
        node = stack.pop()
        if node == 0 or node in cuts or node in gates:
            continue
        if node in cut_nodes:
            cuts.add(node)
            continue
        if node not in sweep.fanin:
            raise EcoError(f"free input {sweep.graph.key[node]} has no net in the base")
        gates[node] = sweep.fanin[node]
        stack.extend((gates[node][0] >> 1, gates[node][1] >> 1))
    return gates, cuts


def cone_size(sweep, lits, cut_nodes):
    seen = set()
    stack = [lit >> 1 for lit in lits]
    while stack:
        node = stack.pop()
        if node in seen or node in cut_nodes or node == 0:
            continue
        seen.add(node)
        if node in sweep.fanin:
            stack.extend((sweep.fanin[node][0] >> 1, sweep.fanin[node][1] >> 1))
    return seen


def write_patch_module(path, gates, cuts, outputs, phase, dual):
    def ref(lit):
        node = lit >> 1
        if node == 0:
            return f"1'b{lit}"
        if node in dual:
            return f"n{node}" if lit & 1 else f"c{node}"
        if node in cuts:
            return f"~c{node}" if (lit & 1) ^ phase[node] else f"c{node}"
        return f"~g{node}" if lit & 1 else f"g{node}"

    lines = ["module eco_patch ("]
    ports = [f"    input c{node}" for node in sorted(cuts)]
    ports += [f"    input n{node}" for node in sorted(dual & cuts)]
    ports += [f"    output o{k}" for k in range(len(outputs))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for node in sorted(gates):
        lines.append(f"    wire g{node};")
    for node in sorted(gates):
        a, b = gates[node]
        lines.append(f"    assign g{node} = {ref(a)} & {ref(b)};")
    for k, lit in enumerate(outputs):
        lines.append(f"    assign o{k} = {'~c0' if lit == 1 else ref(lit)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def restricted_liberty(source, path, weights):
    # Spare types only, areas weighted
    text = open(source).read()
    starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, flags=re.M)]
    if not starts:
        raise EcoError(f"{source}: no cells")
    parts = [text[:starts[0]]]
    for start in starts:
        depth = 0
        position = text.index("{", start)
        while True:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
            if depth == 0:
                break
        block = text[start:position]
        name = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', block).group(1)
        if name in weights:
            block = re.sub(r"(\n\s*area\s*:\s*)([0-9.eE+-]+)",
                           lambda m: f"{m.group(1)}{float(m.group(2)) * weights[name]:.4f}", block, count=1)
            parts.append("\n" + block)
    parts.append("\n}\n")
    with open(path, "w") as handle:
        handle.write("".join(parts))


def map_patch(folder, liberty, gates, cuts, outputs, phase, dual, weights, log):
    source = os.path.join(folder, "patch.v")
    mapped = os.path.join(folder, "patch_mapped.v")
    library = os.path.join(folder, "spares.lib")
    write_patch_module(source, gates, cuts, outputs, phase, dual)
    restricted_liberty(liberty, library, weights)
    script = (f"read_verilog {source}; hierarchy -top eco_patch; techmap; opt; "
              f"abc -liberty {library}; opt_clean; write_verilog -noattr {mapped}")
    environment = dict(os.environ, TMPDIR="/tmp")
    run = subprocess.run(["yosys", "-q", "-p", script], cwd=folder, env=environment,
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        raise EcoError(f"mapping the patch failed: {run.stderr.strip()[-2000:]}")
    netlist = read_verilog(mapped, "eco_patch")
    for inst, (master, pins) in netlist.insts.items():
        if master not in weights:
            raise EcoError(f"mapping left {master}, which has no spare")
    counts = collections.Counter(master[len("sg13g2_"):] for master, pins in netlist.insts.values())
    log(f"patch mapped: {len(netlist.insts)} cells from {len(gates)} AND nodes "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))})")
    return netlist


# PATCH PLAN
class PatchNet:
    def __init__(self, candidates=None, name=None, fixed=False):
        self.candidates = candidates or []
        self.name = name
        self.fixed = fixed
        self.new = name is None and not candidates
        self.driver = None
        self.loads = []
        self.sinks = []
        self.warning = None
        self.refusal = None
        self.timing = None


class Item:
    def __init__(self, kind, role):
        self.kind = kind
        self.role = role
        self.pins = {}
        self.spare = None
        self.clock = None


class Plan:
    def __init__(self, args, settings, cells, base, new, base_model, new_model, sweep, log):
        self.args = args
        self.settings = settings
        self.cells = cells
        self.base = base
        self.new = new
        self.base_model = base_model
        self.new_model = new_model
        self.sweep = sweep
        self.log = log
        self.base_nets = base.nets()
        self.warnings = []
        self.spares, self.spare_ties = find_spares(base, cells)
        if not self.spares:
            raise EcoError("the base has no spare cells")
        self.kinds = sorted({spare.kind for spare in self.spares})
        self.flop_kind = None
        for kind in self.kinds:
            cell = cells[f"sg13g2_{kind}"]
            if (cell.flop and cell.flop["next_state"] == ("pin", "D") and cell.flop.get("clear")
                    and not cell.flop.get("preset")):
                self.flop_kind = kind
        self.logic_kinds = [kind for kind in self.kinds if not cells[f"sg13g2_{kind}"].flop]
        self.base_used = {spare.inst: spare.used for spare in self.spares}
        self.slack = read_slack(args.slack) if args.slack else None
        self.drive = read_drive(args.liberty) if args.slack else None
        self.excluded = {}
        self.kept_over = {}

    def loads(self, net):
        return len(self.base_nets[net]) - (1 if net in self.base_model.driver else 0)

    def net_points(self, net):
        points = [self.base.place[inst] for inst, pin in self.base_nets[net] if inst in self.base.place]
        points += [self.base.port_place[port] for port, port_net in self.base.port_net.items()
                   if port_net == net and port in self.base.port_place]
        return points

    # CUT CANDIDATES
    def index_cuts(self, revision_nets):
        self.tie_nets = set()
        for group, ties in self.spare_ties.items():
            for inst in ties:
                for net in self.base.insts[inst][1].values():
                    if net is not None:
                        self.tie_nets.add(net)
        excluded = set(revision_nets)
        self.cut_index = collections.defaultdict(list)
        ports = {net for port, net in self.base.port_net.items() if self.base.ports.get(port) == "input"}
        for net in self.base_nets:
            if net in excluded or net not in self.base_model.lit:
                continue
            if net not in self.base_model.driver and net not in ports:
                continue
            lit = self.sweep.canon(self.base_model.lit[net])
            if lit >> 1 == 0 and net not in self.tie_nets:
                continue
            if lit >> 1 == 0 and lit & 1:
                continue
            self.cut_index[lit >> 1].append((net, lit & 1))

    # TARGETS
    def collect_targets(self, result):
        self.outputs = []
        self.flops = {}
        for key in result["changed"]:
            if key[0] == "out":
                raise EcoError(f"port {key[1]} changed; a port driver is not patched")
            lit = self.new_model.points[key]
            if key[0] == "pin":
                self.outputs.append((lit, ("base", key[1], key[2])))
                continue
            inst = self.base_model.registers.get(key[1], key[1])
            cell = self.cells[self.base.insts[inst][0]]
            pin, inverse = target_pin(cell, key)
            self.outputs.append((lit ^ inverse, ("base", inst, pin)))
        new_registers = sorted({key[1] for key in result["new"] if key[0] in ("D", "R", "S")})
        for key in result["new"]:
            if key[0] not in ("D", "R", "S"):
                raise EcoError(f"new point {point_name(key)} is neither a register nor handled")
        if new_registers and self.flop_kind is None:
            raise EcoError("new registers need a spare flop with reset, and the base has none")
        flop_cell = self.cells[f"sg13g2_{self.flop_kind}"] if self.flop_kind else None
        for name in new_registers:
            points = self.new_model.points
            if self.sweep.canon(points[("S", name)]) != 0:
                raise EcoError(f"new register {name} has a preset, which no spare register has")
            item = Item(self.flop_kind, f"register {name}")
            self.flops[name] = item
            self.outputs.append((points[("D", name)], ("flop", name, "D")))
            reset_pin, inverse = target_pin(flop_cell, ("R", name))
            self.outputs.append((points[("R", name)] ^ inverse, ("flop", name, reset_pin)))

    # RECTIFICATION
    # A changed point often keeps its old function except under one condition:
    # new = c ? x : old. The old function is the net now on the pin, so only c
    # and x need logic, which is far less than the new cone where synthesis has
    # rebuilt the decode around it.
    def rectify(self):
        sweep = self.sweep
        if not hasattr(self, "targets"):
            self.targets = list(self.outputs)
        self.outputs = list(self.targets)
        cut_nodes = set(self.cut_index) | set(self.fixed_cuts) | {0}
        cut_nodes |= {self.sweep.graph.inputs[("reg", name)] for name in self.flops}
        budget = self.settings.point_budget
        self.rectified = []
        outputs = []
        for lit, sink in self.outputs:
            if sink[0] != "base":
                outputs.append((lit, sink))
                continue
            new_lit = sweep.canon(lit)
            old_net = self.base.insts[sink[1]][1].get(sink[2])
            if old_net is None or old_net not in self.base_model.lit:
                outputs.append((lit, sink))
                continue
            old_lit = sweep.canon(self.base_model.lit[old_net])
            full = cone_size(sweep, [new_lit], cut_nodes)
            found = self.find_rectification(new_lit, old_lit, cut_nodes, len(full), budget)
            if found is None:
                outputs.append((lit, sink))
                continue
            condition, value, size = found
            keep = sweep.add_and(condition ^ 1, old_lit)
            take = sweep.add_and(condition, value)
            patched = sweep.add_and(keep ^ 1, take ^ 1) ^ 1
            self.rectified.append((sink, len(full), size))
            outputs.append((patched, sink))
        self.outputs = outputs

    def find_rectification(self, new_lit, old_lit, cut_nodes, limit, budget):
        sweep = self.sweep
        self.sample_differences(new_lit, old_lit)
        region = set()
        stack = [new_lit >> 1]
        while stack:
            node = stack.pop()
            if node in region or node == 0:
                continue
            region.add(node)
            if node not in cut_nodes and node in sweep.fanin:
                stack.extend((sweep.fanin[node][0] >> 1, sweep.fanin[node][1] >> 1))

        # Cube of cut literals that hold in every known difference
        difference = sweep.value(new_lit) ^ sweep.value(old_lit)
        cube = []
        for node in sorted(region & cut_nodes):
            value = sweep.value(2 * node)
            if value & difference == difference:
                cube.append(2 * node)
            elif value & difference == 0:
                cube.append(2 * node + 1)

        # Drop the literals that a difference outside the cube violates
        while cube:
            condition = self.conjunction(cube)
            outside = [condition ^ 1, new_lit, old_lit ^ 1]
            keeps = sweep.holds(outside, budget)
            if keeps:
                outside = [condition ^ 1, new_lit ^ 1, old_lit]
                keeps = sweep.holds(outside, budget)
            if keeps is None:
                return None
            if keeps:
                break
            model = sweep.solver.get_model()
            cube = [lit for lit in cube if (model[lit >> 1] > 0) != bool(lit & 1)]
        if not cube:
            return None

        # The cofactor is taken under the whole cube. A literal is then dropped
        # while the old function still holds outside and the cofactor inside.
        value = self.cofactor(new_lit, cube, cut_nodes)
        for lit in list(cube):
            trial = [other for other in cube if other != lit]
            if not trial:
                continue
            trial_condition = self.conjunction(trial)
            if (self.same_outside(trial_condition, new_lit, old_lit, budget)
                    and self.same_inside(trial_condition, new_lit, value, budget)):
                cube, condition = trial, trial_condition
        total = len(cone_size(sweep, [condition, value], cut_nodes)) + 3
        if total >= limit:
            return None
        return condition, value, total

    def conjunction(self, lits):
        result = lits[0]
        for lit in lits[1:]:
            result = self.sweep.add_and(result, lit)
        return result

    def same_outside(self, condition, new_lit, old_lit, budget):
        holds = self.sweep.holds
        return bool(holds([condition ^ 1, new_lit, old_lit ^ 1], budget)
                    and holds([condition ^ 1, new_lit ^ 1, old_lit], budget))

    def same_inside(self, condition, new_lit, value, budget):
        holds = self.sweep.holds
        return bool(holds([condition, new_lit, value ^ 1], budget)
                    and holds([condition, new_lit ^ 1, value], budget))

    def cofactor(self, lit, cube, cut_nodes):
        # Cone with the cube's literals true
        sweep = self.sweep
        fixed = {c >> 1: (c & 1) ^ 1 for c in cube}
        made = {}
        memo = {}
        stack = [lit >> 1]
        while stack:
            node = stack[-1]
            if node in memo:
                stack.pop()
                continue
            if node in fixed:
                memo[node] = fixed[node]
            elif node == 0 or node in cut_nodes or node not in sweep.fanin:
                memo[node] = 2 * node
            else:
                a, b = sweep.fanin[node]
                missing = [x >> 1 for x in (a, b) if x >> 1 not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                a, b = memo[a >> 1] ^ (a & 1), memo[b >> 1] ^ (b & 1)
                if a > b:
                    a, b = b, a
                if a == 0 or a == b ^ 1:
                    memo[node] = 0
                elif a == 1 or a == b:
                    memo[node] = b
                elif (a, b) in made:
                    memo[node] = made[(a, b)]
                elif (a, b) == tuple(sweep.fanin[node]):
                    memo[node] = 2 * node
                else:
                    made[(a, b)] = memo[node] = sweep.add_and(a, b)
            stack.pop()
        return memo[lit >> 1] ^ (lit & 1)

    def sample_differences(self, new_lit, old_lit, count=96):
        # Differences spread over the inputs
        sweep = self.sweep
        support = set()
        seen = set()
        stack = [new_lit >> 1, old_lit >> 1]
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if node in sweep.fanin:
                stack.extend((sweep.fanin[node][0] >> 1, sweep.fanin[node][1] >> 1))
            else:
                support.add(node)
        support = sorted(support)
        pick = random.Random(len(support))
        for attempt in range(count):
            sweep.solver.set_phases([(node + 1) * (1 if pick.getrandbits(1) else -1) for node in support])
            sweep.holds([new_lit, old_lit ^ 1] if attempt % 2 else [new_lit ^ 1, old_lit], 10000)
        sweep.resimulate()

    # CUT NETS
    def choose_phase(self, node):
        limit = self.args.max_fanout
        candidates = self.cut_index[node]
        for phase in (0, 1):
            if any(p == phase and self.loads(net) < limit for net, p in candidates):
                return phase
        return min(candidates, key=lambda c: self.loads(c[0]))[1]

    def build(self, weights):
        sweep = self.sweep
        self.nets = {}
        # A spare taken by an earlier mapping is free again.
        for spare in self.spares:
            spare.used = self.base_used[spare.inst]
        for item in self.flops.values():
            item.spare = None
        self.items = list(self.flops.values())
        cut_nodes = set(self.cut_index) | set(self.fixed_cuts) | {0}
        q_nets = {}
        for name, item in self.flops.items():
            node = self.sweep.graph.inputs[("reg", name)]
            q_net = PatchNet()
            q_net.driver = (item, "Q")
            item.pins["Q"] = q_net
            q_nets[node] = q_net
            cut_nodes.add(node)
        self.phase = {node: 0 for node in q_nets}
        self.phase.update({node: 0 for node in self.fixed_cuts})
        self.phase[0] = 0
        cut_nets = {}

        def cut_net(node):
            if node in q_nets:
                return q_nets[node]
            if node not in cut_nets:
                if node in self.fixed_cuts:
                    cut_nets[node] = PatchNet(name=self.fixed_cuts[node], fixed=True)
                else:
                    phase = self.phase.setdefault(node, self.choose_phase(node))
                    candidates = [net for net, p in self.cut_index[node] if p == phase]
                    cut_nets[node] = PatchNet(candidates=candidates)
            return cut_nets[node]

        for node in self.cut_index:
            if node not in self.phase and node not in self.fixed_cuts:
                self.phase[node] = self.choose_phase(node)

        # Outputs equal to a cut net
        mapped_lits = []
        sinks_by_lit = collections.defaultdict(list)
        for lit, sink in self.outputs:
            lit = sweep.canon(lit)
            node = lit >> 1
            if node in cut_nodes and (lit & 1) == self.phase.get(node, 0) and (node or not lit & 1):
                self.attach(cut_net(node), sink)
                continue
            if lit not in sinks_by_lit:
                mapped_lits.append(lit)
            sinks_by_lit[lit].append(sink)
        self.gate_count = 0
        self.cut_nets = cut_nets
        if not mapped_lits:
            for item in self.flops.values():
                if not item.pins["Q"].loads and not item.pins["Q"].sinks:
                    del item.pins["Q"]
            return
        gates, cuts = patch_cone(sweep, mapped_lits, cut_nodes)
        if 1 in mapped_lits:
            # A constant high comes from a spare tie through an inverter.
            cuts.add(0)
        self.gate_count = len(gates)
        folder = os.path.abspath(self.args.work or tempfile.mkdtemp(prefix="eco_patch_", dir="/tmp"))
        os.makedirs(folder, exist_ok=True)
        library_weights = {f"sg13g2_{kind}": weights.get(kind, 1.0) for kind in self.logic_kinds}
        netlist = map_patch(folder, self.args.liberty, gates, cuts, mapped_lits,
                            self.phase, set(q_nets), library_weights, self.log)

        module_nets = {}
        inverted_q = {}

        def module_net(name):
            name = netlist.port_alias.get(name, name)
            if name.startswith("c") and name[1:].isdigit() and int(name[1:]) in cuts:
                return cut_net(int(name[1:]))
            if name.startswith("n") and name[1:].isdigit() and int(name[1:]) in q_nets:
                node = int(name[1:])
                if node not in inverted_q:
                    item = q_nets[node].driver[0]
                    inverted_q[node] = PatchNet()
                    inverted_q[node].driver = (item, "Q_N")
                    item.pins["Q_N"] = inverted_q[node]
                return inverted_q[node]
            if name not in module_nets:
                module_nets[name] = PatchNet()
            return module_nets[name]

        for inst, (master, pins) in sorted(netlist.insts.items()):
            cell = self.cells[master]
            item = Item(master[len("sg13g2_"):], "logic")
            self.items.append(item)
            for pin, net_name in pins.items():
                if net_name is None:
                    continue
                if net_name in ("1'b0", "1'b1"):
                    raise EcoError(f"mapped patch ties {master}.{pin} to a constant")
                net = module_net(net_name)
                item.pins[pin] = net
                if cell.direction[pin] == "output":
                    net.driver = (item, pin)
                else:
                    net.loads.append((item, pin))
        for position, lit in enumerate(mapped_lits):
            net = module_net(f"o{position}")
            if net.driver is None and not net.candidates and not net.fixed:
                raise EcoError(f"patch output o{position} has no driver after mapping")
            for sink in sinks_by_lit[lit]:
                self.attach(net, sink)
        for item in self.flops.values():
            if not item.pins["Q"].loads and not item.pins["Q"].sinks:
                del item.pins["Q"]

    def attach(self, net, sink):
        if sink[0] == "base":
            net.sinks.append((sink[1], sink[2]))
        else:
            item = self.flops[sink[1]]
            item.pins[sink[2]] = net
            net.loads.append((item, sink[2]))

    def all_nets(self):
        seen = []
        for item in self.items:
            for net in item.pins.values():
                if net not in seen:
                    seen.append(net)
        for net in self.cut_nets.values():
            if net not in seen and net.sinks:
                seen.append(net)
        return seen

    # PLACEMENT
    def positions(self, net, skip=None, anchors=None):
        points = []
        if net.name is not None and not net.new and net.name in self.base_nets:
            points += self.net_points(net.name)
        elif net.candidates:
            points += self.net_points(net.candidates[0])
        points += [self.base.place[inst] for inst, pin in net.sinks if inst in self.base.place]
        for item, pin in net.loads + ([net.driver] if net.driver else []):
            if item is skip:
                continue
            if item.spare is not None:
                points.append(item.spare.place)
            elif anchors is not None and anchors.get(item) is not None:
                points.append(anchors[item])
        return points

    def place(self):
        # Anchors, then most constrained first
        reach = self.args.reach
        for item in self.items:
            if item.spare is not None:
                item.spare.used = False
                item.spare = None
        exhausted = collections.Counter()
        for placement_pass in range(3):
            anchors = self.anchors()
            for item in self.items:
                if item.spare is not None:
                    item.spare.used = False
                    item.spare = None
            exhausted = collections.Counter()

            def options(item):
                anchor = anchors[item]
                return [spare for spare in self.spares if spare.kind == item.kind and not spare.used
                        and (anchor is None or distance(spare.place, anchor) <= reach)]

            waiting = list(self.items)
            while waiting:
                waiting.sort(key=lambda item: len(options(item)))
                item = waiting.pop(0)
                free = options(item)
                if not free:
                    exhausted[item.kind] += 1
                    continue
                groups = [points for pin, net in item.pins.items() if pin != "CLK"
                          for points in [self.positions(net, item, anchors)] if points]
                anchor = anchors[item]

                def cost(spare):
                    added = sum(half_perimeter(points + [spare.place]) - half_perimeter(points)
                                for points in groups)
                    return added, distance(spare.place, anchor) if anchor else 0.0

                best = min(free, key=cost)
                best.used = True
                item.spare = best
                item.anchor = anchor
            if exhausted:
                continue
            self.choose_cut_nets()
            self.improve()
        return exhausted

    def item_cost(self, item, place):
        total = 0.0
        for pin, net in item.pins.items():
            if pin == "CLK":
                continue
            points = self.positions(net, item)
            if points:
                total += half_perimeter(points + [place]) - half_perimeter(points)
        return total

    def improve(self):
        # Moves and swaps that shorten nets
        reach = self.args.reach
        owner = {item.spare.inst: item for item in self.items}
        for _ in range(10):
            better = False
            for item in self.items:
                here = self.item_cost(item, item.spare.place)
                anchor = item.anchor if hasattr(item, "anchor") else None
                for spare in self.spares:
                    if spare.kind != item.kind or spare is item.spare:
                        continue
                    if anchor is not None and distance(spare.place, anchor) > reach:
                        continue
                    if not spare.used:
                        if self.item_cost(item, spare.place) < here - 0.5:
                            item.spare.used = False
                            del owner[item.spare.inst]
                            spare.used = True
                            item.spare = spare
                            owner[spare.inst] = item
                            here = self.item_cost(item, spare.place)
                            better = True
                        continue
                    other = owner.get(spare.inst)
                    if other is None:
                        continue
                    before = here + self.item_cost(other, spare.place)
                    mine = item.spare
                    item.spare, other.spare = spare, mine
                    after = self.item_cost(item, spare.place) + self.item_cost(other, mine.place)
                    if after < before - 0.5:
                        here = self.item_cost(item, spare.place)
                        owner[spare.inst], owner[mine.inst] = item, other
                        better = True
                    else:
                        item.spare, other.spare = mine, spare
            if not better:
                break

    def anchors(self):
        # Mean of the placed pins
        anchor = {}
        for item in self.items:
            if item.spare is not None:
                anchor[item] = item.spare.place
                continue
            centres = []
            for pin, net in item.pins.items():
                points = self.positions(net, item) if pin != "CLK" else []
                if points:
                    centres.append((sum(p[0] for p in points) / len(points),
                                    sum(p[1] for p in points) / len(points)))
            anchor[item] = (sum(c[0] for c in centres) / len(centres),
                            sum(c[1] for c in centres) / len(centres)) if centres else None
        for _ in range(20):
            for item in self.items:
                if item.spare is not None:
                    continue
                centres = []
                for pin, net in item.pins.items():
                    if pin == "CLK":
                        continue
                    points = self.positions(net, item, anchor)
                    if points:
                        centres.append((sum(p[0] for p in points) / len(points),
                                        sum(p[1] for p in points) / len(points)))
                if centres:
                    anchor[item] = (sum(c[0] for c in centres) / len(centres),
                                    sum(c[1] for c in centres) / len(centres))
        return anchor

    def choose_cut_nets(self):
        # The copy of a cut that its new loads lengthen least, among those
        # that stay within the fanout limit and, with the base's slack, within
        # the timing budget. A cut that no copy serves is refused.
        limit = self.args.max_fanout
        for node, net in self.cut_nets.items():
            if net.fixed or not net.candidates:
                continue
            readers = [item.spare.place for item, pin in net.loads if item.spare is not None]
            readers += [self.base.place[inst] for inst, pin in net.sinks if inst in self.base.place]
            pins = [self.pin_cap(item.spare.master, pin) for item, pin in net.loads if item.spare is not None]
            pins += [self.pin_cap(self.base.insts[inst][0], pin) for inst, pin in net.sinks]
            added = len(net.loads) + len(net.sinks)

            def length(name):
                points = self.net_points(name)
                return half_perimeter(points + readers) - half_perimeter(points)

            def cost(name):
                return length(name), self.loads(name)

            net.warning = net.refusal = net.timing = None
            fitting = [name for name in net.candidates if self.loads(name) + added <= limit]
            if not fitting:
                worst = min(net.candidates, key=self.loads)
                net.warning = f"{worst} reaches {self.loads(worst) + added} loads"
                net.refusal = f"fanout: every copy passes {limit} loads, {net.warning}"
                net.name = worst
                continue
            timed = {name: self.tap_timing(name, length(name), pins) for name in fitting}
            within = [name for name in fitting if timed[name] is None or timed[name][3]]
            if not within:
                name = min(fitting, key=cost)
                net.name = name
                net.timing = timed[name]
                slack, delay, budget, _ = timed[name]
                net.refusal = (f"timing: {name} has {slack:.3f} ns of slack; its new loads add an estimated "
                               f"{delay:.3f} ns, over the budget of {budget:.3f} ns")
                continue
            net.name = min(within, key=cost)
            net.timing = timed[net.name]

    def pin_cap(self, master, pin):
        if self.drive is None:
            return 0.0
        return self.drive.get(master, {}).get("caps", {}).get(pin, 0.0)

    def tap_timing(self, name, length, pins):
        # Slack, estimated added delay, budget and whether it fits; None
        # without the base's timing or for a net that no path times.
        if self.slack is None:
            return None
        entry = self.slack.get(name)
        if entry is None:
            raise EcoError(f"the base's slack file lists no driver of {name}")
        slack, _, cell = entry
        if slack == float("inf"):
            return None
        slope = (self.drive.get(cell) or {}).get("slope")
        if slope is None:
            # A pad, a macro or a cell without tables is taken at the
            # steepest slope of the library.
            slope = max(d["slope"] for d in self.drive.values() if d["slope"] is not None)
        load = self.args.wire_cap * max(length, 0.0) + sum(pins)
        delay = self.args.slew_factor * slope * load / 1000.0
        budget = (slack - self.args.slack_margin) / self.args.path_share
        return slack, delay, budget, delay <= budget

    # CLOCKS
    def choose_clocks(self):
        limit = self.args.max_fanout
        leaf_nets = collections.defaultdict(set)
        for inst, (master, pins) in self.base.insts.items():
            cell = self.cells.get(master)
            if cell is None or cell.flop is None:
                continue
            clock_net = pins.get("CLK")
            if clock_net is not None:
                leaf_nets[clock_net].add(self.base_model.register_alias.get(inst, inst))
        new_clock_nets = {}
        for inst, (master, pins) in self.new.insts.items():
            cell = self.cells.get(master)
            if cell is not None and cell.flop is not None and pins.get("CLK") is not None:
                new_clock_nets.setdefault(pins["CLK"], set()).add(inst)
        added = collections.Counter()
        for name, item in sorted(self.flops.items()):
            clock = self.sweep.canon(self.new_model.clocks[name])
            new_net = self.new.insts[name][1].get("CLK")
            siblings = new_clock_nets.get(new_net, set()) - {name}
            same = [net for net in leaf_nets
                    if net in self.base_model.lit and self.sweep.canon(self.base_model.lit[net]) == clock]
            if not same:
                raise EcoError(f"no base clock net equals the clock of {name}")
            sinks = lambda net: self.loads(net) + added[net]
            # A spare flop sits on a leaf of the core clock from the base on.
            # That leaf serves if it is of the same clock, and then the tree
            # keeps its sinks.
            current = self.base.insts[item.spare.inst][1].get("CLK")
            if current in same:
                item.clock = current
                item.pins["CLK"] = PatchNet(name=item.clock, fixed=True)
                item.pins["CLK"].loads.append((item, "CLK"))
                continue
            sharing = [net for net in same if leaf_nets[net] & siblings]
            pool = [net for net in sharing if sinks(net) < limit]
            if not pool:
                pool = [net for net in same if sinks(net) < limit]
            if not pool:
                pool = [min(same, key=sinks)]
                self.warnings.append(f"{name}: every clock net that can clock it has {limit} sinks or "
                                     f"more; it takes {pool[0]} ({sinks(pool[0])} sinks)")
            elif not set(pool) & set(sharing):
                self.warnings.append(f"{name}: no leaf of its neighbours has fewer than {limit} sinks; "
                                     f"it takes the nearest leaf of the same clock")
            place = item.spare.place
            item.clock = min(pool, key=lambda net: (min(distance(place, p) for p in self.net_points(net)),
                                                    sinks(net)))
            added[item.clock] += 1
            item.pins["CLK"] = PatchNet(name=item.clock, fixed=True)
            item.pins["CLK"].loads.append((item, "CLK"))


def target_pin(cell, key):
    # Base pin of a point, and its inversion
    if key[0] == "D":
        if cell.flop is None or "D" not in function_pins(cell.flop["next_state"]):
            raise EcoError(f"{cell.name} has no data pin D")
        return "D", 0
    if key[0] in ("R", "S"):
        tree = cell.flop.get("clear" if key[0] == "R" else "preset")
        if tree is None:
            raise EcoError(f"{key[1]}: {cell.name} has no {'clear' if key[0] == 'R' else 'preset'} pin")
        if tree[0] == "not" and tree[1][0] == "pin":
            return tree[1][1], 1
        if tree[0] == "pin":
            return tree[1], 0
        raise EcoError(f"{cell.name}: clear function {tree} is not a single pin")
    if key[0] == "G":
        return cell.enable_pin, 0
    raise EcoError(f"no pin for point {point_name(key)}")


# REVISION CHANGE
# A bit is changed by moving the loads of its tie's net onto the partner tie.
def plan_revision(base, cells, prefix, changes, net_prefix):
    bits = revision_bits(base, cells, prefix)
    nets = base.nets()
    wanted = dict(changes)
    entries = []
    new_nets = []
    carrier = {}
    for bit, ties in sorted(bits.items()):
        loaded = [value for value, tie in ties.items() if tie[2] is not None and len(nets[tie[2]]) > 1]
        value = loaded[0]
        inst, pin, net = ties[value]
        target = wanted.get(bit, value)
        if target == value:
            carrier[bit] = net
            continue
        if target not in ties:
            raise EcoError(f"revision bit {bit} has no tie{'hi' if target else 'lo'} partner in the base")
        partner, partner_pin, partner_net = ties[target]
        if partner_net is None:
            partner_net = f"{net_prefix}revision_{bit}"
            new_nets.append(partner_net)
            entries.append({"bit": bit, "value": target, "inst": base.def_inst(partner),
                            "pin": partner_pin, "net": partner_net, "from_net": None})
        for load, load_pin in sorted(nets[net]):
            if (load, load_pin) == (inst, pin):
                continue
            entries.append({"bit": bit, "value": target, "inst": base.def_inst(load), "pin": load_pin,
                            "net": base.def_net(partner_net), "from_net": base.def_net(net)})
        carrier[bit] = partner_net
    return entries, new_nets, carrier


# PATCHED BASE
def apply_patch(base, patch):
    patched = Design(base.source)
    patched.__dict__.update(base.__dict__)
    patched.insts = {name: [master, dict(pins)] for name, (master, pins) in base.insts.items()}
    patched._nets = None
    existing = set(base.nets())
    created = {unescape(name) for name in patch["new_nets"]}
    clash = created & existing
    if clash:
        raise EcoError(f"new nets already exist in the base: {sorted(clash)[:5]}")
    for entry in patch["connect"] + patch["revision"]:
        inst, net = unescape(entry["inst"]), unescape(entry["net"])
        if inst not in patched.insts:
            raise EcoError(f"patch names instance {entry['inst']}, which the base does not have")
        if net not in existing and net not in created:
            raise EcoError(f"patch names net {entry['net']}, which is neither in the base nor new")
        patched.insts[inst][1][entry["pin"]] = net
    return patched


def spare_registers(patch):
    alias = {}
    for entry in patch["spares_used"]:
        if entry["role"].startswith("register "):
            alias[unescape(entry["inst"])] = entry["role"][len("register "):]
    return alias


def pad_input(design, cells, port):
    net = design.port_net.get(port)
    if net is None:
        raise EcoError(f"{design_name(design)}: no port {port}")
    for inst, pin in design.nets()[net]:
        master, pins = design.insts[inst]
        if master in cells:
            continue
        for other, other_net in pins.items():
            if BLACK_BOX_OUTPUT.search(other) and other_net is not None:
                return ("bb", inst, other)
    return ("port", net)


def mode_literal(graph, base, new, cells, settings):
    if not settings.mode_port:
        return None
    keys = {pad_input(design, cells, settings.mode_port) for design in (base, new)}
    if len(keys) != 1:
        raise EcoError(f"{settings.mode_port} enters the two netlists through different pads")
    node = graph.inputs.get(keys.pop())
    return None if node is None else 2 * node


def check_patch(base, new, cells, settings, patch, log):
    started = time.time()
    patched = apply_patch(base, patch)
    alias = spare_registers(patch)
    graph, patched_model, new_model = build_pair(patched, new, cells, settings, {}, {}, alias)
    sweep = sweep_pair(graph, settings, log)
    mode = mode_literal(graph, base, new, cells, settings)
    result = compare_points(sweep, patched_model, new_model, mode, settings.point_budget,
                            settings.max_undecided)
    touched = {unescape(entry["inst"]) for entry in patch["connect"] + patch["revision"]}
    touched |= {alias.get(inst, inst) for inst in touched}
    failures = [f"differs: {point_name(key)}" for key in result["changed"]]
    failures += [f"no such point in the patched base: {point_name(key)}" for key in result["new"]]
    failures += [f"undecided: {point_name(key)}" for key in result["undecided"]]
    failures += [f"differs in scan mode at a patched pin: {point_name(key)}"
                 for key in result["scan_only"] if key[1] in touched]
    for name in sorted(alias.values()):
        if name not in new_model.clocks or name not in patched_model.clocks:
            failures.append(f"register {name} is missing on one side")
            continue
        a, b = sweep.canon(patched_model.clocks[name]), sweep.canon(new_model.clocks[name])
        if a != b and not sweep.prove(a, b, settings.point_budget):
            failures.append(f"clock of {name} differs")
    result["seconds"] = time.time() - started
    result["stats"] = dict(sweep.stats)
    result["compared"] = len(new_model.points)
    result["dead"] = (len(patched_model.dead), len(new_model.dead))
    log(f"check of the patched base: {len(result['equal'])} of {len(new_model.points)} points equal, "
        f"{len(result['scan_only'])} differ in scan mode only, {len(failures)} failures")
    return result, failures


# MAIN FLOW
class Settings:
    pass


def load_inputs(args, log):
    started = time.time()
    cells = read_liberty(args.liberty)
    sizes = read_lef_sizes(args.lef or DEFAULT_LEFS)
    if args.base_def:
        base = read_def(args.base_def, sizes)
    else:
        base = read_verilog(args.base_netlist, args.top)
    new = read_verilog(args.new_netlist, args.top)
    log(f"read {len(base.insts)} base and {len(new.insts)} new instances in {time.time() - started:.1f} s")
    return cells, base, new


def build_pair(base, new, cells, settings, base_keys, new_keys, base_alias=None):
    graph = Graph()
    base_model = prune_dead(Model(base, cells, graph, "base", settings, base_keys, base_alias).build())
    new_model = prune_dead(Model(new, cells, graph, "new", settings, new_keys).build())
    return graph, base_model, new_model


def sweep_pair(graph, settings, log):
    started = time.time()
    sweep = Sweep(graph, settings.seed, settings.width, settings.budget).run()
    log(f"swept {len(graph.left)} nodes in {time.time() - started:.1f} s: "
        f"{sweep.stats['proved']} proved, {sweep.stats['refuted']} refuted, "
        f"{sweep.stats['undecided']} undecided, {sweep.stats['patterns']} counterexample patterns")
    return sweep


def run_flow(args, settings, log):
    times = {}
    started = time.time()
    cells, base, new = load_inputs(args, log)
    base_keys, new_keys, revision_changes = match_revision(base, new, cells, args.revision_prefix)
    for bit, value in revision_changes:
        log(f"revision bit {bit}: {1 - value} in the base, {value} in the new netlist")
    times["read"] = time.time() - started

    if args.check:
        with open(args.check) as handle:
            patch = json.load(handle)
        result, failures = check_patch(base, new, cells, settings, patch, log)
        for failure in failures:
            log(f"  {failure}")
        return 1 if failures else 0

    # COMPARISON
    stage = time.time()
    graph, base_model, new_model = build_pair(base, new, cells, settings, base_keys, new_keys)
    for model in (base_model, new_model):
        if model.floating:
            log(f"{len(model.floating)} undriven nets of the {model.tag} are free inputs, "
                f"such as {model.floating[0]}")
    sweep = sweep_pair(graph, settings, log)
    mode = mode_literal(graph, base, new, cells, settings)
    result = compare_points(sweep, base_model, new_model, mode, settings.point_budget,
                            settings.max_undecided)
    times["compare"] = time.time() - stage
    new_registers = sorted({key[1] for key in result["new"]})
    log(f"compared {len(new_model.points)} points: {len(result['equal'])} equal, "
        f"{len(result['changed'])} changed, {len(result['new'])} new in {len(new_registers)} registers, "
        f"{len(result['scan_only'])} differ in scan mode only, {len(result['undecided'])} undecided")
    for key in result["changed"]:
        log(f"  changed: {point_name(key)}")
    if result["undecided"]:
        raise EcoError(f"{len(result['undecided'])} points undecided, such as {point_name(result['undecided'][0])}")

    if not args.base_def:
        return 0

    # PATCH
    stage = time.time()
    revision_entries, revision_nets, carrier = plan_revision(
        base, cells, args.revision_prefix, revision_changes, args.net_prefix)
    plan = Plan(args, settings, cells, base, new, base_model, new_model, sweep, log)
    tie_nets = [tie[2] for ties in revision_bits(base, cells, args.revision_prefix).values()
                for tie in ties.values() if tie[2] is not None]
    plan.index_cuts(tie_nets)
    plan.fixed_cuts = {}
    for bit, net in carrier.items():
        node = graph.inputs.get(("rev", bit))
        if node is not None:
            plan.fixed_cuts[node] = net
    plan.collect_targets(result)
    # A cut that no copy can serve, for the fanout limit or the timing budget,
    # leaves the cut set, and the patch is derived again from the nets before it.
    for timing_round in range(args.cut_rounds):
        plan.rectify()
        for sink, full, size in plan.rectified:
            log(f"  {sink[1]}/{sink[2]}: kept its old net under a condition, {size} nodes instead of {full}")
        # A type that runs out within reach is made dearer for the mapper, a few
        # times at most, before the patch is refused.
        weights = {}
        for attempt in range(args.map_rounds):
            plan.build(weights)
            exhausted = plan.place()
            if not exhausted:
                break
            shortage = ", ".join(f"{count} {kind}" for kind, count in sorted(exhausted.items()))
            if plan.flop_kind in exhausted or attempt == args.map_rounds - 1:
                raise EcoError(f"no free spare within {args.reach:.0f} um for {shortage}")
            log(f"no free spare within {args.reach:.0f} um for {shortage}; mapping again")
            for kind in exhausted:
                weights[kind] = weights.get(kind, 1.0) * 3.0
        plan.choose_clocks()
        plan.choose_cut_nets()
        refused = {node: net.refusal for node, net in plan.cut_nets.items() if net.refusal}
        # A register output or an input has no logic before it, so its cut stays,
        # and a refusal there is reported for the timing sign-off to judge.
        for node in [node for node in refused if node not in plan.sweep.fanin]:
            plan.kept_over[node] = refused.pop(node)
        log(f"cut round {timing_round + 1}: {plan.gate_count} AND nodes, {len(plan.items)} spares, "
            f"{len(refused)} cuts refused")
        if not refused:
            break
        if timing_round == args.cut_rounds - 1:
            raise EcoError(f"cuts still refused after {args.cut_rounds} rounds: " + "; ".join(refused.values()))
        for node, reason in refused.items():
            log(f"  refused: {reason}")
            plan.excluded[node] = (timing_round + 1, reason)
            del plan.cut_index[node]
    patch = write_patch(plan, revision_entries, revision_nets)
    times["patch"] = time.time() - stage

    # CHECK
    stage = time.time()
    check, failures = check_patch(base, new, cells, settings, patch, log)
    times["check"] = time.time() - stage
    times["total"] = time.time() - started
    if args.report:
        write_report(args.report, args, plan, result, revision_entries, patch, check, failures, times)
    if failures:
        for failure in failures:
            log(f"  {failure}")
        raise EcoError(f"the patched base fails {len(failures)} checks; no patch written")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")
    return 0


def write_patch(plan, revision_entries, revision_nets):
    base = plan.base
    taken = set(plan.base_nets) | set(revision_nets)
    counter = 0
    for net in plan.all_nets():
        if net.new and net.name is None:
            while f"{plan.args.net_prefix}n{counter}" in taken:
                counter += 1
            net.name = f"{plan.args.net_prefix}n{counter}"
            taken.add(net.name)

    def spelled(name):
        return base.def_net(name) if name in plan.base_nets else name

    connect = []
    spares = []
    for item in plan.items:
        spare = item.spare
        spares.append({"inst": base.def_inst(spare.inst), "type": spare.kind,
                       "group": f"spare_g{spare.group:02d}", "role": item.role})
        for pin, net in sorted(item.pins.items()):
            if base.insts[spare.inst][1].get(pin) == net.name:
                continue
            connect.append({"inst": base.def_inst(spare.inst), "pin": pin, "net": spelled(net.name)})
    for net in plan.all_nets():
        for inst, pin in net.sinks:
            connect.append({"inst": base.def_inst(inst), "pin": pin, "net": spelled(net.name)})
    new_nets = sorted({net.name for net in plan.all_nets() if net.new}) + sorted(revision_nets)
    return {"connect": connect, "new_nets": new_nets, "spares_used": spares, "revision": revision_entries}


# REPORT
def write_report(path, args, plan, result, revision_entries, patch, check, failures, times):
    base = plan.base
    lines = ["ECO patch", ""]
    lines.append(f"Base layout: {args.base_def} ({len(base.insts)} instances, "
                 f"{len(plan.spares)} spare cells in {len({s.group for s in plan.spares})} groups)")
    lines.append(f"New netlist: {args.new_netlist} ({len(plan.new.insts)} instances)")
    lines.append(f"Result: {'FAILED' if failures else 'PASS'}")
    lines.append("")

    lines.append("COMPARISON")
    lines.append(f"Points compared: {len(plan.new_model.points)}; equal {len(result['equal'])}, "
                 f"changed {len(result['changed'])}, new {len(result['new'])}, "
                 f"scan mode only {len(result['scan_only'])}, base only {len(result['base_only'])}")
    lines.append(f"Registers without loads, left out: {len(plan.base_model.dead)} points in the base, "
                 f"{len(plan.new_model.dead)} in the new netlist")
    stats = plan.sweep.stats
    lines.append(f"Proofs: {stats['proved']} equal, {stats['refuted']} refuted, {stats['undecided']} undecided, "
                 f"{stats['patterns']} counterexample patterns")
    lines.append("")
    lines.append("CHANGED POINTS")
    lines += [f"  {point_name(key)}" for key in result["changed"]] or ["  none"]
    lines.append("")
    lines.append("CHANGED POINTS KEPT UNDER A CONDITION")
    for sink, full, size in plan.rectified:
        lines.append(f"  {sink[1]}/{sink[2]}: {size} AND nodes instead of {full}")
    if not plan.rectified:
        lines.append("  none")
    lines.append("")
    lines.append("SCAN MODE ONLY DIFFERENCES")
    lines += [f"  {point_name(key)}" for key in result["scan_only"]] or ["  none"]
    lines.append("")

    lines.append("NEW REGISTERS")
    for name, item in sorted(plan.flops.items()):
        reset = item.pins.get("RESET_B")
        lines.append(f"  {name}: {item.spare.inst}, clock {item.clock} "
                     f"({plan.loads(item.clock)} sinks), reset {reset.name if reset else '-'}")
    if not plan.flops:
        lines.append("  none")
    lines.append("")

    lines.append("REVISION")
    for entry in revision_entries:
        lines.append(f"  bit {entry['bit']} to {entry['value']}: {entry['inst']}/{entry['pin']} "
                     f"from {entry['from_net'] or 'no net'} to {entry['net']}")
    if not revision_entries:
        lines.append("  unchanged")
    lines.append("")

    lines.append("PATCH GATES BY TYPE")
    lines.append(f"  {plan.gate_count} AND nodes between the points and the cuts")
    for kind, count in sorted(collections.Counter(item.kind for item in plan.items).items()):
        lines.append(f"  {kind:<16} {count}")
    lines.append("")

    lines.append("SPARES USED BY GROUP")
    by_group = collections.defaultdict(list)
    for item in plan.items:
        by_group[item.spare.group].append(item)
    for group in sorted(by_group):
        names = ", ".join(f"{item.spare.inst} ({item.role})" for item in by_group[group])
        lines.append(f"  spare_g{group:02d}: {names}")
    lines.append("")

    lines.append("SPARES LEFT PER GROUP AND TYPE")
    kinds = plan.kinds
    width = max(len(kind) for kind in kinds) + 1
    lines.append("  group     " + "".join(f"{kind:>{width}}" for kind in kinds))
    for group in sorted({spare.group for spare in plan.spares}):
        free = collections.Counter(s.kind for s in plan.spares if s.group == group and not s.used)
        lines.append(f"  spare_g{group:02d} " + "".join(f"{free[kind]:>{width}}" for kind in kinds))
    lines.append("")

    lines.append("NEW NETS")
    longest = (-1.0, "")
    for net in plan.all_nets():
        if not net.new:
            continue
        points = plan.positions(net)
        length = half_perimeter(points)
        longest = max(longest, (length, net.name))
        pins = []
        if net.driver:
            pins.append(f"{net.driver[0].spare.inst}/{net.driver[1]}")
        pins += [f"{item.spare.inst}/{pin}" for item, pin in net.loads]
        pins += [f"{inst}/{pin}" for inst, pin in net.sinks]
        lines.append(f"  {net.name:<10} {length:8.1f} um  {' '.join(pins)}")
    lines.append(f"  longest: {longest[1]} at {longest[0]:.1f} um")
    lines.append("")

    lines.append("CUT NETS")
    for net in plan.all_nets():
        if net.new or net.fixed:
            continue
        readers = [item.spare.place for item, pin in net.loads if item.spare is not None]
        readers += [base.place[inst] for inst, pin in net.sinks if inst in base.place]
        before = plan.net_points(net.name)
        added = half_perimeter(before + readers) - half_perimeter(before)
        count = len(net.loads) + len(net.sinks)
        note = f"  ({net.warning})" if net.warning else ""
        if net.timing:
            slack, delay, budget, _ = net.timing
            note += f", slack {slack:.3f} ns, estimated {delay:+.3f} ns (budget {budget:.3f})"
        elif plan.slack is not None:
            note += ", untimed"
        lines.append(f"  {net.name}: loads {plan.loads(net.name)} to {plan.loads(net.name) + count}, "
                     f"length {added:+.1f} um{note}")
    lines.append("")
    lines.append("CUTS REFUSED")
    if plan.slack is None:
        lines.append("  no base slack given: cuts chosen by fanout and length alone")
    else:
        lines.append(f"  budget: (slack - {args.slack_margin} ns) / {args.path_share}; estimate: "
                     f"{args.slew_factor} x driver slope x ({args.wire_cap} fF/um x added length + pins)")
    for node, (round_number, reason) in sorted(plan.excluded.items(), key=lambda x: x[1]):
        lines.append(f"  round {round_number}: {reason}")
    if not plan.excluded:
        lines.append("  none")
    for node, reason in sorted(plan.kept_over.items()):
        if plan.cut_nets.get(node) is not None and plan.cut_nets[node].refusal:
            lines.append(f"  kept, no logic before it: {reason}")
    lines.append("")

    if plan.warnings:
        lines.append("WARNINGS")
        lines += [f"  {warning}" for warning in plan.warnings]
        lines.append("")

    lines.append("CHECK OF THE PATCHED BASE")
    lines.append(f"  {len(check['equal'])} of {check['compared']} points proved equal, "
                 f"{len(check['scan_only'])} differ in scan mode only, at unpatched points")
    lines += [f"  {failure}" for failure in failures] or ["  no failures"]
    lines.append("")
    lines.append("TIMES")
    for stage, seconds in times.items():
        lines.append(f"  {stage:<8} {seconds:7.1f} s")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Metal-only functional ECO onto spare cells.")
    parser.add_argument("--base-def", help="placed or routed DEF of the base layout")
    parser.add_argument("--base-netlist", help="base netlist, for a comparison without mapping")
    parser.add_argument("--new-netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--top", help="top module of the Verilog files")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--lef", action="append", help="LEF files or patterns, for cell sizes")
    parser.add_argument("--hold", action="append", metavar="PORT=VALUE",
                        help="input port held constant in both netlists (default scan_en=0)")
    parser.add_argument("--mode-port", default="scan_mode",
                        help="input compared at 0 but left free for cuts (empty for none)")
    parser.add_argument("--revision-prefix", default="u_core.u_host.u_regs.u_revision.")
    parser.add_argument("--reach", type=float, default=400.0, help="farthest spare from its anchor, um")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--slack", help="the base's net slack file: net, setup slack (ns), load (fF), driver cell")
    parser.add_argument("--slack-margin", type=float, default=0.2,
                        help="setup slack, ns, that a tapped path keeps by the estimate")
    parser.add_argument("--wire-cap", type=float, default=0.3,
                        help="capacitance per um of added half-perimeter at the slow corner, fF")
    parser.add_argument("--slew-factor", type=float, default=1.5,
                        help="added delay over the driver's own, for the slower edge at its loads")
    parser.add_argument("--path-share", type=float, default=2.0,
                        help="tapped nets that one path may cross, each taking this share of its slack")
    parser.add_argument("--cut-rounds", type=int, default=8,
                        help="derivations tried while cuts are refused")
    parser.add_argument("--map-rounds", type=int, default=6, help="mappings tried against the free spares")
    parser.add_argument("--net-prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=1024, help="random patterns before refinement")
    parser.add_argument("--budget", type=int, default=20000, help="conflicts per proof of an internal node")
    parser.add_argument("--point-budget", type=int, default=200000, help="conflicts per proof of a point")
    parser.add_argument("--max-undecided", type=int, default=0,
                        help="undecided points listed before giving up (each one fails the run)")
    parser.add_argument("--work", help="folder for the patch module and its mapping")
    parser.add_argument("--json", help="patch file to write")
    parser.add_argument("--report", help="report file to write")
    parser.add_argument("--check", help="check this patch file on the base instead of deriving one")
    args = parser.parse_args()
    if bool(args.base_def) == bool(args.base_netlist):
        parser.error("give exactly one of --base-def and --base-netlist")
    if args.check and not args.base_def:
        parser.error("--check needs --base-def")

    settings = Settings()
    settings.hold = {}
    for item in args.hold or ["scan_en=0"]:
        port, _, value = item.partition("=")
        if port:
            settings.hold[port] = int(value)
    settings.mode_port = args.mode_port
    settings.seed = args.seed
    settings.width = args.width
    settings.budget = args.budget
    settings.point_budget = args.point_budget
    settings.max_undecided = args.max_undecided

    def log(text):
        print(text, flush=True)

    started = time.time()
    try:
        status = run_flow(args, settings, log)
    except EcoError as error:
        log(f"ERROR: {error}")
        status = 1
    log(f"{'FAILED' if status else 'DONE'} in {time.time() - started:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
