#!/usr/bin/env python3

import json
import os
import sys

SPARE_MIX = [("dfrbp_1", 3), ("nand2_1", 4), ("nor2_1", 3), ("inv_1", 4), ("and2_1", 2), ("or2_1", 2),
             ("a21oi_1", 2), ("o21ai_1", 2), ("mux2_1", 2), ("xor2_1", 1), ("buf_2", 2), ("dlygate4sd3_1", 1)]
INPUTS = {"dfrbp_1": ["D", "RESET_B", "CLK"], "nand2_1": ["A", "B"], "nor2_1": ["A", "B"], "inv_1": ["A"],
          "and2_1": ["A", "B"], "or2_1": ["A", "B"], "a21oi_1": ["A1", "A2", "B1"], "o21ai_1": ["A1", "A2", "B1"],
          "mux2_1": ["A0", "A1", "S"], "xor2_1": ["A", "B"], "buf_2": ["A"], "dlygate4sd3_1": ["A"]}

# Release 1.4: two scan flops, the first feeding the second through an XOR.
BASE_CELLS = [
    ("u_and", "sg13g2_and2_1", 100, 100, {"A": "a", "B": "b", "X": "n_and"}),
    ("r_first", "sg13g2_sdfrbpq_1", 110, 100,
     {"D": "n_and", "SCD": "scan_in", "SCE": "scan_en", "CLK": "clk_leaf", "RESET_B": "rst_n", "Q": "q_first"}),
    ("u_xor", "sg13g2_xor2_1", 130, 100, {"A": "q_first", "B": "b", "X": "n_xor"}),
    ("r_second", "sg13g2_sdfrbpq_1", 140, 100,
     {"D": "n_xor", "SCD": "q_first", "SCE": "scan_en", "CLK": "clk_leaf", "RESET_B": "rst_n", "Q": "q_second"}),
    ("u_out", "sg13g2_buf_1", 160, 100, {"A": "q_second", "X": "y"}),
    ("u_clock", "sg13g2_buf_2", 120, 110, {"A": "clk", "X": "clk_leaf"}),
]
PORTS = [("clk", "INPUT"), ("rst_n", "INPUT"), ("a", "INPUT"), ("b", "INPUT"), ("sel", "INPUT"),
         ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("y", "OUTPUT")]

# Release 1.4.1: sel forces the first flop, and a third flop joins the second's input.
NEW_NETLIST = """module eco_small(clk, rst_n, a, b, sel, scan_en, scan_in, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input sel;
  input scan_en;
  input scan_in;
  output y;
  wire n_and;
  wire n_or;
  wire n_xor;
  wire n_second;
  wire n_third;
  wire q_first;
  wire q_second;
  wire q_third;
  sg13g2_and2_1 u_and (.A(a), .B(b), .X(n_and));
  sg13g2_or2_1 u_or (.A(n_and), .B(sel), .X(n_or));
  sg13g2_dfrbpq_1 r_first (.CLK(clk), .RESET_B(rst_n), .D(n_or), .Q(q_first));
  sg13g2_xor2_1 u_xor (.A(q_first), .B(b), .X(n_xor));
  sg13g2_or2_1 u_join (.A(n_xor), .B(q_third), .X(n_second));
  sg13g2_dfrbpq_1 r_second (.CLK(clk), .RESET_B(rst_n), .D(n_second), .Q(q_second));
  sg13g2_and2_1 u_third (.A(q_first), .B(sel), .X(n_third));
{third}
  sg13g2_buf_1 u_out (.A(q_second), .X(y));
endmodule
"""
THIRD_WITH_RESET = ("  sg13g2_dfrbpq_1 r_third (.CLK(clk), .RESET_B(rst_n), .D(n_third), .Q(q_third));")
THIRD_WITH_SET = ("  sg13g2_sdfbbp_1 r_third (.CLK(clk), .RESET_B(1'b1), .SET_B(rst_n), .D(n_third),"
                  " .SCD(1'b0), .SCE(1'b0), .Q(q_third));")


def spare_group(group, x, y, skip=()):
    cells = []
    ties = []
    inputs = []
    column = 0
    for kind, count in SPARE_MIX:
        if kind in skip:
            continue
        for k in range(count):
            name = f"spare_g{group:02d}_{kind}_{k}"
            cells.append((name, f"sg13g2_{kind}", x + 3 * (column % 10), y + 4 * (column // 10), {}))
            inputs += [(name, pin) for pin in INPUTS[kind]]
            column += 1
    for k in range(0, len(inputs), 8):
        tie = f"spare_g{group:02d}_tie_{k // 8}"
        net = f"spare_g{group:02d}_low_{k // 8}"
        pins = {"L_LO": net}
        cells.append((tie, "sg13g2_tielo", x + 3 * (k // 8), y - 4, pins))
        ties.append((net, inputs[k:k + 8]))
    return cells, ties


def write_def(path, spare_at, skip=()):
    cells = list(BASE_CELLS)
    group_cells, ties = spare_group(0, *spare_at, skip=skip)
    cells += group_cells
    nets = {}
    for name, master, x, y, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"( {name} {pin} )")
    for net, loads in ties:
        nets[net] += [f"( {name} {pin} )" for name, pin in loads]
    for port, direction in PORTS:
        nets.setdefault(port, []).insert(0, f"( PIN {port} )")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN eco_small ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 3000000 3000000 ) ;",
             f"COMPONENTS {len(cells)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x * 1000} {y * 1000} ) N ;" for name, master, x, y, pins in cells]
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for position, (port, direction) in enumerate(PORTS):
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL"
                     f" + PLACED ( 0 {(90 + 5 * position) * 1000} ) E ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"    - {net} {' '.join(pins)} + USE SIGNAL ;" for net, pins in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    write_def(os.path.join(folder, "base.def"), (110, 120))
    # Bad bases: no spare flop at all, and every spare 2 mm from the logic.
    write_def(os.path.join(folder, "no_flop.def"), (110, 120), skip=("dfrbp_1",))
    write_def(os.path.join(folder, "far.def"), (2500, 2500))
    with open(os.path.join(folder, "new.v"), "w") as handle:
        handle.write(NEW_NETLIST.replace("{third}", THIRD_WITH_RESET))
    # Bad netlist: the new flop is set, not reset, and no spare flop has a set.
    with open(os.path.join(folder, "preset.v"), "w") as handle:
        handle.write(NEW_NETLIST.replace("{third}", THIRD_WITH_SET))


def break_patch(folder):
    """A copy of the good patch that leaves the first flop's data pin on its old net."""
    with open(os.path.join(folder, "patch.json")) as handle:
        patch = json.load(handle)
    kept = [entry for entry in patch["connect"] if (entry["inst"], entry["pin"]) != ("r_first", "D")]
    if len(kept) == len(patch["connect"]):
        sys.exit("the good patch does not connect r_first/D")
    patch["connect"] = kept
    with open(os.path.join(folder, "broken.json"), "w") as handle:
        json.dump(patch, handle, indent=1)


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[2] == "--break":
        break_patch(sys.argv[1])
    elif len(sys.argv) == 2:
        write_cases(sys.argv[1])
    else:
        sys.exit("usage: make_cases.py FOLDER [--break]")
