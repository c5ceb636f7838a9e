#!/usr/bin/env python3
import argparse
import re
import sys

RING_MASTERS = re.compile(r"sg13g2_IOPad|sg13g2_Corner|bondpad")


def statements(lines, section):
    inside = False
    text = []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
        elif line.startswith("END " + section):
            break
        elif inside:
            text.append(line.strip())
    for statement in " ".join(text).split(";"):
        if statement.strip().startswith("-"):
            yield statement.split()


def main():
    parser = argparse.ArgumentParser(description="Cut the pad ring out of a DEF as a small test case.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap", nargs=2, metavar="PAD", help="exchange the places of two pads and their bond pads")
    parser.add_argument("--drop", help="leave out this component")
    arguments = parser.parse_args()

    with open(arguments.def_file) as def_file:
        lines = def_file.readlines()
    header = [line for line in lines[:20] if line.split()[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"],
                                                                   ["DESIGN"], ["UNITS"], ["DIEAREA"])]

    # PADS, BOND PADS AND CORNERS
    components = {}
    for words in statements(lines, "COMPONENTS"):
        if RING_MASTERS.match(words[2]):
            components[words[1]] = words[2:]
    if arguments.swap:
        first, second = arguments.swap
        for prefix in ("", "IO_BOND_"):
            a, b = components[prefix + first], components[prefix + second]
            a[a.index("FIXED"):], b[b.index("FIXED"):] = b[b.index("FIXED"):], a[a.index("FIXED"):]
    if arguments.drop:
        del components[arguments.drop]

    # NETS OF THE RING
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for words in statements(lines, section):
            end = words.index("+") if "+" in words else len(words)
            pins = [(words[i + 1], words[i + 2]) for i in range(end - 3)
                    if words[i] == "(" and words[i + 3] == ")" and (words[i + 1] == "PIN" or words[i + 1] in components)]
            if any(instance in components and pin == "pad" for instance, pin in pins):
                nets[words[1]] = pins

    with open(arguments.out, "w") as out:
        out.write(f"# Pad ring cut from the final DEF by cut_ring.py {' '.join(sys.argv[1:])}\n")
        out.writelines(header)
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, words in components.items():
            out.write(f"    - {name} {' '.join(words)} ;\n")
        out.write(f"END COMPONENTS\nNETS {len(nets)} ;\n")
        for name, pins in nets.items():
            out.write(f"    - {name} {' '.join(f'( {a} {b} )' for a, b in pins)} ;\n")
        out.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
