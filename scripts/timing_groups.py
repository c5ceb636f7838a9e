#!/usr/bin/env python3
"""Worst slack per path group, before and after a metal change.

Reads the logs that ``make timing-final`` writes for a base
(build/DESIGN/reports/timing_final_MODE.log) and for its metal change
(build/DESIGN/metal/reports/...), where the router's report_checks lists each
path group's worst endpoints (-format end) over the mode's corners, and prints
one row per mode, check and group: the base's worst slack, the change's, and
the change's worst endpoint. A log without a group section fails.

    python3 scripts/timing_groups.py --build build/lacewing
"""
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S+)")
ROW = re.compile(r"^(\S+).*\s(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$")


def read_groups(log):
    worst = {}
    group = None
    for line in Path(log).read_text().splitlines():
        header = HEADER.match(line)
        if header:
            group = (header.group(1).split("/")[1], header.group(2))
            continue
        row = ROW.match(line)
        if group and row and group not in worst:
            worst[group] = (float(row.group(2)), row.group(1))
    if not worst:
        raise SystemExit(f"timing_groups: no path group found in {log}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the base's build folder, with metal/ beside its reports")
    args = parser.parse_args()
    build = Path(args.build)
    print("mode\tcheck\tgroup\tbase_ns\tchange_ns\tchange_endpoint")
    for mode in ("func", "shift"):
        base = read_groups(build / "reports" / f"timing_final_{mode}.log")
        change = read_groups(build / "metal" / "reports" / f"timing_final_{mode}.log")
        if set(base) != set(change):
            raise SystemExit(f"timing_groups: {mode}: groups differ, base {sorted(base)}, change {sorted(change)}")
        for key in sorted(base):
            print(f"{mode}\t{key[0]}\t{key[1]}\t{base[key][0]:+.2f}\t{change[key][0]:+.2f}\t{change[key][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
