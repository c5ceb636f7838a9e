include = ["signoff/lacewing5.limits.toml", "signoff/chip.toml"]
design = "designs/lacewing5.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/lacewing5/synth.v"
def = "build/lacewing5/6_final.def"
gds = "build/lacewing5/6_final.gds"

# METAL-ONLY ECO
# The trunk via stage starts from the ECO's routed database. Wires and vias on
# Metal1 to Metal5 may change, the contacts and the top metals of the grid may not.
[frozen]
start = "build/lacewing5/5_route.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a second cut on every via of the adc_clk trunk, drawn on the routed database"
