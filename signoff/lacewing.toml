include = ["signoff/lacewing.limits.toml", "signoff/chip.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/lacewing/metal/synth.v"
def = "build/lacewing/metal/6_final.def"
gds = "build/lacewing/metal/6_final.gds"

# PEAK WORKLOAD POWER
# Specification, section Power grid, Workload power: at most 52.0 mW over the
# workload's busy stretch, of which the pads draw 17.9 mW.
[[goal]]
figure = "power_mw"
max = 52.0

# METAL-ONLY CHANGE
# Release 1.4.1 is made on the routed base of release 1.4 in metal alone:
# the same cells in the same places, fill too, the same clock tree, ports,
# pins and outline, and unchanged contacts and top metals. Wires and vias on
# Metal1 to Metal5 may change, and connections with them.
[frozen]
start = "build/lacewing/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the per-channel saturation flags, connected on the spare cells of the 1.4 base in metal only"

# HOST REGISTERS
# The bench reads BAND_SCALE of band 0 only after a reset and right after
# writing it, so a write enable of that register stuck high goes unseen. This
# bench writes every writable core register and reads them all back, twice.
[[extra_bench]]
top = "lacewing_regs_tb"
files = ["tb/lacewing_regs_tb.sv"]
plusargs = ["+seed=1"]

# WINDOW GAIN
# The locked bench's window shifts are 1 and 2, so the top bit of the field
# goes unseen. This bench runs two restarts of a held band at shifts of 8 and
# more and compares the sums with the model.
[[extra_bench]]
top = "lacewing_gain_tb"
files = ["tb/lacewing_gain_tb.sv"]
plusargs = ["+seed=1"]
