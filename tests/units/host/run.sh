#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
out=build/host/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources="rtl/host.v rtl/spi_slave.v rtl/host_crossing.v rtl/host_regs.v rtl/host_access.v
         rtl/core_reset.v rtl/reset_sync.v rtl/reset_mux.v rtl/sync_2ff.v rtl/clock_gate.v
         $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
mkdir -p "$out"

# The kit's cell models carry specify blocks that both simulators report and skip.
iverilog -g2012 -o "$out/host_tb.vvp" -s host_tb tests/units/host/host_tb.sv $sources 2>"$out/icarus.log" || {
    grep -v sorry "$out/icarus.log"
    exit 1
}
vvp -n "$out/host_tb.vvp" | tee "$out/icarus_run.log"
grep -q "HOST UNIT PASS" "$out/icarus_run.log"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module host_tb -Mdir "$out/verilator" tests/units/host/host_tb.sv $sources >"$out/verilator.log" 2>&1
for start in "+verilator+rand+reset+0" "+verilator+rand+reset+1" \
             "+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2"; do
    "$out/verilator/Vhost_tb" $start >"$out/verilator_run.log"
    echo "$start: $(grep "HOST UNIT" "$out/verilator_run.log")"
    grep -q "HOST UNIT PASS" "$out/verilator_run.log"
done
