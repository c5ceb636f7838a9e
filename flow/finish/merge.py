#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of the cells, pads, bond pads and SRAMs."""

import argparse
import os
import re
import sys

import klayout.db as db

# Leaf cells of the SRAM layouts that are empty by design
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")
SRAMS = ("RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
         "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")

    # VIEWS
    lefs = [os.path.join(platform, "lef", name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(sram_dir, "lef", f"{sram}.lef") for sram in SRAMS]
    layouts = [os.path.join(platform, "gds", name) for name in
               ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
    layouts += [os.path.join(sram_dir, "gds", f"{sram}.gds") for sram in SRAMS]
    for path in lefs + layouts:
        if not os.path.isfile(path):
            sys.exit(f"merge: missing {path}")

    # Every macro takes its layout from the GDS files, never its LEF abstract.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = layouts
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CHECKS
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.cell_index() != top.cell_index()
                   and not EMPTY_ALLOWED.match(cell.name))
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout, first {empty[:5]}")
    box = top.dbbox()
    print(f"merge: {top.name}, {layout.cells()} cells, extent {box.width():.2f} x {box.height():.2f} um")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.write_context_info = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
