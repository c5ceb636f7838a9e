#!/usr/bin/env python3
"""Build the saturation testbench on the chip's RTL or on a netlist in Verilator, run it and judge the logs."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
# Chip tops. The bench instantiates the first unless CHIP_TOP names another.
TOPS = ("lacewing", "lacewing5")
MACROS = (
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
)
# Every run starts from another power-up state of the flops.
STARTS = (
    ["+verilator+rand+reset+0"],
    ["+verilator+rand+reset+1"],
    ["+verilator+rand+reset+2", "+verilator+seed+1"],
    ["+verilator+rand+reset+2", "+verilator+seed+2"],
)
VERILATOR = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "--top-module", "saturation_tb"]
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
INSTANCE = re.compile(r"^\s*(sg13g2_[A-Za-z0-9_]+|RM_IHPSG13_[A-Za-z0-9_]+)\s+\\?\S+\s*\(", re.M)


def fail(message):
    print(f"saturation: FAIL, {message}")
    sys.exit(1)


def kit():
    return pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"


def kit_models(with_cells):
    """Pad and SRAM models of the kit, and its standard cells for the RTL's few instances."""
    files = []
    if with_cells:
        files.append(kit() / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v")
    files += [kit() / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              kit() / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    files += [kit() / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in MACROS]
    files += [kit() / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              kit() / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in files:
        if not path.is_file():
            fail(f"cell model {path} is missing")
    return files


def cell_models(netlist, out):
    """Standard cell models for Verilator, written into out from the kit's Liberty.

    The kit's own cell models time their flops through specify blocks, which
    Verilator skips. Liberty gives no function for the clock gates, whose state
    table the kit's Verilog model holds, so those modules are taken from it.
    """
    liberty = kit() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        fail(f"cell library {liberty} is missing")
    models = out / "cells.v"
    log = out / "cells.log"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not models.is_file():
        fail(f"cell models from {liberty} not written, log in {log}")

    defined = set(MODULE.findall(models.read_text()))
    for path in kit_models(False):
        defined |= set(MODULE.findall(path.read_text()))
    used = set(INSTANCE.findall(netlist.read_text()))
    missing = sorted(used - defined)
    kit_cells = (kit() / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    taken = []
    for name in missing:
        match = re.search(rf"^module {re.escape(name)}\b.*?^endmodule", kit_cells, re.M | re.S)
        if not match:
            fail(f"no model of cell {name}")
        taken.append(match.group(0))
    extra = out / "cells_kit.v"
    extra.write_text("`timescale 1ns/10ps\n" + "\n\n".join(taken) + "\n")
    print(f"saturation: {len(used)} cell types in the netlist, {len(missing)} modelled from the kit's Verilog"
          f"{': ' + ' '.join(missing) if missing else ''}")
    return [models, extra]


def judge(name, log, returncode, figures, errors_shown):
    """A run passes with exit 0, its pass line as the only verdict and no error line."""
    text = log.read_text()
    verdicts = re.findall(r"^SATURATION (PASS|FAIL)$", text, re.M)
    errors = [line for line in text.splitlines() if " ERROR " in line or line.startswith("ERROR")]
    summary = re.search(r"^run saturation: .*$", text, re.M)
    passed = returncode == 0 and verdicts == ["PASS"] and not errors
    print(f"saturation: {name}: {'PASS' if passed else 'FAIL'}"
          f"{', ' + summary.group(0) if summary else ', no summary line'}")
    if figures:
        for line in text.splitlines():
            if re.match(r"^\d+ (band outputs|SAT_A rose|timed write)", line) or line.startswith("FIGURE"):
                print(f"  {line}")
    if errors_shown and not passed:
        for line in errors[:20]:
            print(f"  {line}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--sources", help="folder of the chip's RTL, the other top's file left out")
    source.add_argument("--netlist", help="netlist of the chip")
    parser.add_argument("--top", choices=TOPS, default=TOPS[0],
                        help="chip top: lacewing (also the speed grade) or the five-band lacewing5")
    parser.add_argument("--revision", type=int, required=True, help="metal revision that REVISION must read")
    parser.add_argument("--pins-only", action="store_true",
                        help="check the RTL at its pins and over SPI alone, without probes")
    parser.add_argument("--cases", default="tests/cases/saturation", help="folder of events.hex")
    parser.add_argument("--out", required=True, help="build and log folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("command", nargs="*",
                        help="another simulator's command, to which a file list is appended, in place of Verilator")
    args = parser.parse_args()

    # A build left by a stopped run can hold precompiled headers that no longer fit.
    out = pathlib.Path(args.out).resolve()
    shutil.rmtree(out / "obj", ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    os.chdir(ROOT)
    if not (pathlib.Path(args.cases) / "events.hex").is_file():
        fail(f"{args.cases}/events.hex is missing")

    defines = []
    if args.top != TOPS[0]:
        defines.append(f"-DCHIP_TOP={args.top}")
    if args.sources:
        folder = pathlib.Path(args.sources)
        others = {f"{top}.v" for top in TOPS if top != args.top}
        design = sorted(path for path in folder.glob("*.v") if path.name not in others)
        if not design:
            fail(f"no RTL in {folder}")
        if not (folder / f"{args.top}.v").is_file():
            fail(f"no {args.top}.v in {folder}")
        if not args.pins_only:
            defines.append("-DSATURATION_PROBES")
        kind = f"RTL of {folder}" + (" at its pins" if args.pins_only else " with probes")
    else:
        netlist = pathlib.Path(args.netlist)
        if not netlist.is_file():
            fail(f"netlist {netlist} is missing")
        if args.top not in MODULE.findall(netlist.read_text()):
            fail(f"netlist {netlist} has no module {args.top}")
        design = [netlist]
        kind = f"netlist {netlist}"
    plusargs = [f"+revision={args.revision}", f"+cases={args.cases}"]
    if args.top != TOPS[0]:
        kind = f"{args.top}, {kind}"
    print(f"saturation: {kind}, revision {args.revision}")

    # ANOTHER SIMULATOR
    # One run, in which the kit's own cell models serve the RTL and the netlist alike.
    if args.command:
        # A top given to the simulator itself must be the same one.
        given = [word.split("=", 1)[1] for word in args.command
                 if word.startswith(("-DCHIP_TOP=", "+define+CHIP_TOP="))]
        if any(top != args.top for top in given):
            fail(f"the simulator's command names top {' '.join(given)}, not {args.top}")
        file_list = out / "saturation.f"
        entries = defines + [str(path) for path in kit_models(True) + design]
        entries += [str(HERE / "saturation_tb.sv")] + plusargs
        file_list.write_text("\n".join(entries) + "\n")
        log = out / "run.log"
        try:
            with open(log, "w") as handle:
                result = subprocess.run(args.command + [str(file_list)], stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=args.timeout)
        except FileNotFoundError:
            fail(f"simulator {args.command[0]} not found")
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {args.timeout} s, log in {log}")
        if not judge(args.command[0], log, result.returncode, True, True):
            fail(f"log in {log}")
        print("saturation: PASS, 1 run")
        return

    # BUILD
    command = VERILATOR + ["-Mdir", str(out / "obj")] + defines
    if args.sources:
        files = kit_models(True) + design
    else:
        files = cell_models(netlist, out) + kit_models(False) + design
        # The netlist ties the chip's inputs straight to the pads' inout pins.
        command.append("-Wno-ASSIGNIN")
    command += [str(path) for path in files] + [str(HERE / "saturation_tb.sv")]
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        for line in errors[:10]:
            print(line)
        fail(f"build failed, log in {log}")

    # RUNS
    failed = 0
    for number, start in enumerate(STARTS, 1):
        run_log = out / f"run{number}.log"
        run = [str(out / "obj" / "Vsaturation_tb")] + plusargs + start
        try:
            with open(run_log, "w") as handle:
                result = subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"saturation: {' '.join(start)}: ran past {args.timeout} s")
            failed += 1
            continue
        if not judge(" ".join(start), run_log, result.returncode, number == 1, failed == 0):
            failed += 1
    if failed:
        fail(f"{failed} of {len(STARTS)} runs failed, logs in {out}")
    print(f"saturation: PASS, {len(STARTS)} runs")


if __name__ == "__main__":
    main()
