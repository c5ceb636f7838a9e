#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
out=build/units/schedule_restart
rm -rf "$out"
mkdir -p "$out"

# The lemma goes in before endmodule of a copy, so that it reads the schedule's own registers.
awk 'FNR == NR { lemma = lemma $0 "\n"; next } /^endmodule/ { printf "%s\n", lemma } { print }' \
    tests/units/schedule/restart_lemma.sv rtl/xform_schedule.v > "$out/xform_schedule_lemma.v"
grep -q "LEMMA" "$out/xform_schedule_lemma.v"

cat > "$out/restart.sby" <<'SBY'
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_verilog -formal xform_schedule_lemma.v
prep -top xform_schedule
async2sync

[files]
xform_schedule_lemma.v
SBY

cd "$out"
sby -f restart.sby > sby.log 2>&1 || true
grep -E "summary|DONE" sby.log | tail -8
grep -q "DONE (PASS" sby.log
