#!/usr/bin/env python3
"""Compare a metal-only ECO with the layout it started from.

Placement must be the same in both DEFs, and an XOR of the two GDS files must
find no difference on any layer that is not a metal or via layer. The changed
shapes of each metal and via layer are counted.
"""

import argparse
import os
import re
import subprocess
import sys

NAME = "eco_compare"


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


# LAYER MAP
def metal_layers(map_file):
    """GDS layer numbers of Metal1 to TopMetal2 and of their vias, by name."""
    if not os.path.isfile(map_file):
        fail(f"layer map {map_file} not found")
    layers = {}
    with open(map_file) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if len(words) >= 4 and re.fullmatch(r"(Top)?(Metal|Via)\d", words[0]):
                layers.setdefault(int(words[2]), words[0])
    if len(layers) < 13:
        fail(f"{map_file} names {len(layers)} metal and via layers, want 13")
    return layers


# PLACEMENT
def components(def_file):
    """Each component's master, status, location and orientation."""
    if not os.path.isfile(def_file):
        fail(f"DEF {def_file} not found")
    placed = {}
    inside = False
    entry = ""
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+)(.*);", entry)
            entry = ""
            if not match:
                fail(f"{def_file}: component line not understood")
            location = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            placed[match.group(1)] = (match.group(2), location.groups() if location else None)
    if not placed:
        fail(f"{def_file} has no components")
    return placed


# GEOMETRY
def xor_counts(reference, changed, threads, tile_um):
    """Differences per GDS layer number, from KLayout's XOR in tiles."""
    for path in (reference, changed):
        if not os.path.isfile(path):
            fail(f"GDS {path} not found")
    command = ["strmxor", "-l", "-m", "-n", str(threads), "-p", str(tile_um), reference, changed]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode not in (0, 1):
        fail(f"strmxor ended with {result.returncode}: {result.stderr.strip()[-300:]}")
    if "No differences found" in result.stdout:
        if result.returncode != 0:
            fail("strmxor found no differences but did not exit 0")
        return {}
    counts = {}
    rows = re.findall(r"^\s+(\d+)/(\d+)\s+\S+\s+(\d+)\s*$", result.stdout, re.M)
    if not rows or result.returncode != 1:
        fail(f"strmxor summary not understood: {result.stdout.strip()[-300:]}")
    for layer, datatype, count in rows:
        counts[(int(layer), int(datatype))] = int(count)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--ref-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "sg13g2.map"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=400.0)
    args = parser.parse_args()

    metals = metal_layers(args.layer_map)

    before = components(args.ref_def)
    after = components(args.def_file)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    remastered = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    print(f"{NAME}: {len(before)} components before, {len(after)} after, {len(added)} added, "
          f"{len(removed)} removed, {len(remastered)} with another master, {len(moved)} moved")
    for label, names in (("added", added), ("removed", removed), ("master", remastered), ("moved", moved)):
        for name in names[:5]:
            print(f"{NAME}: {label} {name}")

    counts = xor_counts(args.ref_gds, args.gds, args.threads, args.tile_um)
    order = sorted(set(metals.values()), key=lambda name: (name.startswith("Top"), name[-1], "Via" in name))
    per_layer = {name: 0 for name in order}
    others = {}
    for (layer, datatype), count in counts.items():
        if layer in metals:
            per_layer[metals[layer]] += count
        else:
            others[f"{layer}/{datatype}"] = count
    print(f"{NAME}: changed shapes (XOR polygons) per metal and via layer")
    for name in order:
        print(f"{name:10s} {per_layer[name]:7d}")
    below = sum(others.values())
    for layer, count in sorted(others.items()):
        print(f"{NAME}: layer {layer}, not a metal or via layer, differs in {count} shapes")
    print(f"FIGURE eco_changed_shapes_metal {sum(per_layer.values())}")
    print(f"FIGURE eco_changed_shapes_base {below}")
    print(f"FIGURE eco_changed_instances {len(added) + len(removed) + len(remastered) + len(moved)}")

    problems = []
    if added or removed or remastered or moved:
        problems.append("placement or masters differ")
    if below:
        problems.append(f"{below} shapes differ on layers below Metal1 or outside the metal stack")
    if problems:
        fail("; ".join(problems))
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
