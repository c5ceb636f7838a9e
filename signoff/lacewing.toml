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
synth = "build/lacewing/synth.v"
def = "build/lacewing/6_final.def"
gds = "build/lacewing/6_final.gds"

# PEAK WORKLOAD POWER
# Specification, section Power grid, Workload power: at most 52.0 mW over the
# workload's busy stretch, of which the pads draw 17.9 mW.
[[goal]]
figure = "power_mw"
max = 52.0

# METAL-ONLY ECO
# The trunk via stage starts from the ECO's routed database. Wires and vias on
# Metal1 to Metal5 may change, the contacts and the top metals of the grid may not.
[frozen]
start = "build/lacewing/5_route.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a second cut on every via of the adc_clk trunk, drawn on the routed database"

# HOST REGISTERS
# The bench reads BAND_SCALE of band 0 only after a reset and right after
# writing it, so a write enable of that register stuck high goes unseen. This
# bench writes every writable core register and reads them all back, twice.
[[extra_bench]]
top = "lacewing_regs_tb"
files = ["tb/lacewing_regs_tb.sv"]
plusargs = ["+seed=1"]
