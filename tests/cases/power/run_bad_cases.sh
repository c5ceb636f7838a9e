#!/bin/sh
# Each bad instance table must make the generator fail for its own reason.
# Usage: tests/cases/power/run_bad_cases.sh RUN NETLIST SCRATCH
set -u
run=$(cd "$1" && pwd)
netlist=$2
scratch=$3
cases=$(dirname "$0")
status=0

for case in "corrupt|:5: cannot parse" "truncated|the instances add up to" "missing|instances.tsv is missing"; do
    name=${case%%|*}
    expected=${case#*|}
    folder=$scratch/$name
    rm -rf "$folder"
    mkdir -p "$folder/power" "$folder/layout"
    ln -s "$run/report.json" "$folder/report.json"
    ln -s "$run/activity" "$folder/activity"
    ln -s "$run/power/power.tcl" "$folder/power/power.tcl"
    ln -s "$run/power/ports.sdc" "$folder/power/ports.sdc"
    ln -s "$run/layout/export.tcl" "$folder/layout/export.tcl"
    if [ -f "$cases/instances_$name.tsv" ]; then
        cp "$cases/instances_$name.tsv" "$folder/power/instances.tsv"
    fi

    if python3 scripts/power_breakdown.py --run "$folder" --netlist "$netlist" --out "$folder/out.rst" \
        --work "$folder/work" > "$folder/log" 2>&1; then
        echo "power bad case $name: passed, but must fail"
        status=1
    elif grep -q "FAIL, .*$expected" "$folder/log"; then
        echo "power bad case $name: failed as expected, $(cat "$folder/log")"
    else
        echo "power bad case $name: failed for another reason, $(cat "$folder/log")"
        status=1
    fi
done
exit $status
