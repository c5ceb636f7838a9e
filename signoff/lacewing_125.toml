include = ["signoff/lacewing_125.limits.toml", "signoff/chip.toml"]
design = "designs/lacewing_125.json"

# MODES
# The constraints take adc_clk's period, and the bound on crossings and
# asynchronous inputs, from LACEWING_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LACEWING_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { LACEWING_PERIOD_NS = "8.0" }

[files]
synth = "build/lacewing_125/metal/synth.v"
def = "build/lacewing_125/metal/6_final.def"
gds = "build/lacewing_125/metal/6_final.gds"

# METAL-ONLY CHANGE
# Release 1.4.1 is made on the routed base of release 1.4 in metal alone:
# the same cells in the same places, fill too, the same clock tree, ports,
# pins and outline, and unchanged contacts and top metals. Wires and vias on
# Metal1 to Metal5 may change, and connections with them.
[frozen]
start = "build/lacewing_125/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the per-channel saturation flags, connected on the spare cells of the 1.4 base in metal only"

# BAND 3 RESTART
# The bench checks no sums or frame count of band 3, and at 8 ns its reads of
# band 3's pending restart fall on other cycles than at 10 ns. This bench
# restarts a held band 3, averages a second pass on the same frame and checks
# the sums.
[[extra_bench]]
top = "lacewing_125_restart_tb"
files = ["tb/lacewing_125_restart_tb.sv"]
plusargs = ["+seed=1"]

# HOST REGISTERS
# The bench reads BAND_SCALE of band 0 only after a reset and right after
# writing it, so a write enable of that register stuck high goes unseen. This
# bench writes every writable core register and reads them all back, twice.
[[extra_bench]]
top = "lacewing_regs_tb"
files = ["tb/lacewing_regs_tb.sv"]
plusargs = ["+seed=1"]
