#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
out=${ENGINE_BUILD:-build/units/engine}

engine_rtl="core_reset reset_sync reset_mux transform xform xform_schedule frame_buffer transform_host
    butterfly averager cmul twiddle_rom clock_gate"
frontend_rtl="frontend adc_capture nco sine_table mixer cic_decimator cordic cordic_stage track_loop
    stream_out band_decimator band_coefficients clock_gate"

# Copies the sources into $1/src, with the sed script $2 applied to the file that its name gives.
gather() {
    mkdir -p "$1/src"
    cp tests/units/engine/stand_ins.v tests/units/engine/engine_pass.sv tests/units/engine/pair_spacing.sv "$1/src"
    cp rtl/*.v "$1/src"
    if [ -n "$2" ]; then
        target="$1/src/$(basename "$2" | cut -d. -f1)"
        target=$(ls "$target".v "$target".sv 2>/dev/null | head -1)
        if [ -z "$target" ]; then
            echo "$2 names no source file"
            return 1
        fi
        cp "$target" "$1/original"
        sed -i -f "$2" "$target"
        if cmp -s "$target" "$1/original"; then
            echo "$2 changes nothing in $(basename "$target")"
            return 1
        fi
    fi
}

# Writes and runs one proof: folder, top, depth, modules. Returns 0 on PASS, 1 on FAIL or UNKNOWN and
# 2 when the run gave no verdict.
prove() {
    folder=$1
    top=$2
    depth=$3
    shift 3
    sources=""
    for module in "$@"; do
        sources="$sources $module.v"
    done
    {
        printf '[options]\nmode prove\ndepth %s\n\n' "$depth"
        printf '[engines]\nsmtbmc yices\n\n'
        printf '[script]\nplugin -i slang\nread_verilog -formal stand_ins.v\n'
        printf 'read_slang --top %s%s %s.sv\n' "$top" "$sources" "$top"
        printf 'prep -top %s\nasync2sync\n\n' "$top"
        printf '[files]\nsrc/stand_ins.v\nsrc/%s.sv\n' "$top"
        for module in "$@"; do
            printf 'src/%s.v\n' "$module"
        done
    } > "$folder/$top.sby"
    (cd "$folder" && sby -f "$top.sby" > "$top.log" 2>&1) || true
    verdict=$(grep -o "DONE ([A-Z]*" "$folder/$top.log" | tail -1 | cut -c7-)
    echo "$top: ${verdict:-no verdict}"
    grep -E "failed assertion|Assert failed" "$folder/$top.log" | sed 's/.*\] //' | sort -u | head -3
    case "$verdict" in
        PASS) return 0 ;;
        FAIL | UNKNOWN) return 1 ;;
        *) return 2 ;;
    esac
}

# Both proofs on the design, or with one bad case applied.
run() {
    worst=0
    for proof in "engine_pass 30 $engine_rtl" "pair_spacing 32 $frontend_rtl"; do
        result=0
        prove "$1" $proof || result=$?
        if [ $result -gt $worst ]; then
            worst=$result
        fi
    done
    return $worst
}

# PROOFS
if [ $# -eq 0 ]; then
    rm -rf "$out/design"
    gather "$out/design" ""
    run "$out/design"
    exit $?
fi

# BAD CASES
# Each case must make one of the proofs fail.
status=0
for case in "$@"; do
    name=$(basename "$case" .sed)
    rm -rf "$out/$name"
    echo "case $name"
    gather "$out/$name" "$case" || { status=1; continue; }
    result=0
    run "$out/$name" || result=$?
    case $result in
        0) echo "case $name: both proofs passed, the bad case was not seen"; status=1 ;;
        1) echo "case $name: failed as it should" ;;
        *) echo "case $name: a proof gave no verdict"; status=1 ;;
    esac
done
exit $status
