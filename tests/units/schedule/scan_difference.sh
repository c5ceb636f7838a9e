#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
out=${SCAN_BUILD:-build/units/schedule_scan}


# Compares one clock edge of rtl/xform_schedule.v with an edited copy, from any state and inputs, at
# NUM_BANDS $1. Every register becomes an input (its present state) and an output (its next state), so
# the two copies start from the same state. Returns 0 with a counterexample when some next state
# differs, 1 when none can, and 2 when the run gave no verdict.
compare() {
    folder="$out/bands$1"
    mkdir -p "$folder"
    cp rtl/xform_schedule.v "$folder/design.v"
    cp "$out/edited.v" "$folder/edited.v"
    cat > "$folder/step.ys" <<YS
read_verilog design.v
chparam -set NUM_BANDS $1 xform_schedule
rename xform_schedule design
read_verilog edited.v
chparam -set NUM_BANDS $1 xform_schedule
rename xform_schedule edited
proc
setattr -set keep 1 t:\$adff %co:+[Q] t:\$adff %d
opt_clean
insbuf
expose -evert-dff design/t:\$adff %co:+[Q] edited/t:\$adff %co:+[Q] %u
opt_clean
miter -equiv -flatten -make_outputs -ignore_gold_x design edited miter
hierarchy -top miter
sat -prove trigger 0 -set in_rst_n 1 -show-inputs -show-outputs miter
YS

    # Every register is kept, so that both copies have the same ones when an edit leaves one unread.
    # rst_n is held high because in scan mode it drives every asynchronous reset, and it stays high
    # through capture.
    (cd "$folder" && yosys -q -l step.log step.ys > /dev/null 2>&1) || true
    if grep -q "model found: FAIL" "$folder/step.log"; then
        echo "bands $1: a next state differs after one edge"
        awk '
            function shown(hex, bin) { return (hex == "--") ? "0b" bin : "0x" hex }
            $1 ~ /^\\in_/ { inputs = inputs sprintf("    %s = %s\n", substr($1, 5), shown($3, $4)) }
            $1 ~ /^\\gold_/ { design[substr($1, 7)] = shown($3, $4) }
            $1 ~ /^\\gate_/ { edited[substr($1, 7)] = shown($3, $4) }
            END {
                printf "  state and inputs\n%s", inputs
                print "  next state, design against edited copy"
                for (name in design)
                    if (design[name] != edited[name])
                        printf "    %s: %s against %s\n", name, design[name], edited[name]
            }' "$folder/step.log"
        return 0
    fi
    if grep -q "no model found: SUCCESS" "$folder/step.log"; then
        echo "bands $1: no state and inputs give a different next state"
        return 1
    fi
    echo "bands $1: no verdict, see $folder/step.log"
    return 2
}

# EDITED COPY
# With no argument the copy carries the mutation above. A sed script as argument replaces it, and an
# empty one (/dev/null) compares the schedule with itself, which must fail.
rm -rf "$out"
mkdir -p "$out"
if [ $# -eq 0 ]; then

    # active_restart stuck at 0 for every reader, the hold of the register itself included, as in
    # sign-off's mutant. Both edits must apply.
    cat > "$out/mutation.sed" <<'SED'
s/frames_next = active_restart ?/frames_next = 1'b0 ?/
/^            if (go) begin$/i\
            active_restart <= 1'b0;
SED
    sed -f "$out/mutation.sed" rtl/xform_schedule.v > "$out/edited.v"
    if [ "$(diff rtl/xform_schedule.v "$out/edited.v" | grep -c '^>')" -ne 2 ]; then
        echo "the mutation no longer fits rtl/xform_schedule.v"
        exit 2
    fi
else
    sed -f "$1" rtl/xform_schedule.v > "$out/edited.v"
fi
if cmp -s "$out/edited.v" rtl/xform_schedule.v; then
    echo "the edited copy equals rtl/xform_schedule.v"
fi

# COMPARISONS
# Four bands for the chip and its speed grade, five for the derivative.
worst=0
for bands in 4 5; do
    result=0
    compare $bands || result=$?
    if [ $result -gt $worst ]; then
        worst=$result
    fi
done
exit $worst
