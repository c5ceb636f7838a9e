#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
out=${HOST_BUILD:-build/host/unit}

# SOURCES AND THEIR REVISION
# rtl/ holds metal revision 1. Another source folder in HOST_RTL must come
# with its own revision in HOST_REVISION, which the test expects to read.
source=${HOST_RTL:-rtl}
if [ "$source" = rtl ]; then
    revision=${HOST_REVISION:-1}
elif [ -n "${HOST_REVISION:-}" ]; then
    revision=$HOST_REVISION
else
    echo "HOST_RTL=$source needs HOST_REVISION"
    exit 2
fi
case $revision in
    [0-9] | 1[0-5]) ;;
    *) echo "HOST_REVISION=$revision is not a revision from 0 to 15"; exit 2 ;;
esac
# SAT_CHANNEL and its two inputs of module host come with revision 1.
defines="-DHOST_REVISION=$revision"
if [ "$revision" -ge 1 ]; then
    defines="$defines -DHOST_SAT_CHANNEL"
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
modules="host spi_slave host_crossing host_regs revision_field host_access core_reset reset_sync reset_mux sync_2ff clock_gate"

# Builds host_tb from the RTL in $1 into $2 and runs it in Icarus and in Verilator from four starts.
# Returns 0 when every run passes, 1 when every run fails and 2 when a build fails, a run gives no
# verdict or the runs disagree.
simulate() {
    sources=""
    for module in $modules; do
        sources="$sources $1/$module.v"
    done
    sources="$sources $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
    mkdir -p "$2"
    passed=0
    failed=0
    other=0

    # The kit's cell models carry specify blocks that both simulators report and skip.
    if ! iverilog -g2012 $defines -o "$2/host_tb.vvp" -s host_tb tests/units/host/host_tb.sv $sources 2>"$2/icarus.log"; then
        grep -v sorry "$2/icarus.log"
        return 2
    fi
    vvp -n "$2/host_tb.vvp" >"$2/icarus_run.log" 2>&1 || true
    cat "$2/icarus_run.log"
    tally icarus "$2/icarus_run.log"

    # Large functions stay whole, because Verilator 5.046 can split the stimulus away from
    # the declaration of a fork's join state and then fails to compile it.
    if ! verilator --binary --timing -j 4 $defines -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --output-split-cfuncs 0 --top-module host_tb -Mdir "$2/verilator" tests/units/host/host_tb.sv $sources >"$2/verilator.log" 2>&1; then
        tail -20 "$2/verilator.log"
        return 2
    fi
    number=0
    for start in "+verilator+rand+reset+0" "+verilator+rand+reset+1" \
                 "+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2"; do
        number=$((number + 1))
        "$2/verilator/Vhost_tb" $start >"$2/verilator_run$number.log" 2>&1 || true
        tally "$start" "$2/verilator_run$number.log"
    done

    if [ $other -gt 0 ] || { [ $passed -gt 0 ] && [ $failed -gt 0 ]; }; then
        return 2
    fi
    [ $failed -eq 0 ] || return 1
}

# Counts one run's verdict: its name, then its log.
tally() {
    if grep -q "HOST UNIT PASS" "$2"; then
        passed=$((passed + 1))
        echo "$1: HOST UNIT PASS"
    elif grep -q "HOST UNIT FAIL" "$2"; then
        failed=$((failed + 1))
        echo "$1: $(grep "HOST UNIT FAIL" "$2")"
    else
        other=$((other + 1))
        echo "$1: no verdict"
        tail -5 "$2"
    fi
}

# DESIGN
echo "sources $source, revision $revision"
if [ $# -eq 0 ]; then
    simulate "$source" "$out"
    exit $?
fi

# BAD CASES
# Each sed script is applied to a copy of the file that its name gives, and every run must fail.
status=0
for case in "$@"; do
    name=$(basename "$case" .sed)
    target=$(echo "$name" | cut -d. -f1)
    rm -rf "${out:?}/$name"
    mkdir -p "$out/$name/src"
    echo "case $name"
    for module in $modules; do
        cp "$source/$module.v" "$out/$name/src"
    done
    if [ ! -f "$out/$name/src/$target.v" ]; then
        echo "case $name: $target.v is not a source of the unit test"
        status=1
        continue
    fi
    sed -i -f "$case" "$out/$name/src/$target.v"
    if cmp -s "$out/$name/src/$target.v" "$source/$target.v"; then
        echo "case $name: the script changes nothing in $target.v"
        status=1
        continue
    fi
    result=0
    simulate "$out/$name/src" "$out/$name" || result=$?
    case $result in
        1) echo "case $name: failed in every run, as it should" ;;
        0) echo "case $name: every run passed, the change was not seen"; status=1 ;;
        *) echo "case $name: a build failed, a run gave no verdict or the runs disagree"; status=1 ;;
    esac
done
exit $status
