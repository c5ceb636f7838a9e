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
synth = "build/lacewing5/metal/synth.v"
def = "build/lacewing5/metal/6_final.def"
gds = "build/lacewing5/metal/6_final.gds"

# METAL-ONLY CHANGE
# Release 1.4.1 is made on the routed base of release 1.4 in metal alone:
# the same cells in the same places, fill too, the same clock tree, ports,
# pins and outline, and unchanged contacts and top metals. Wires and vias on
# Metal1 to Metal5 may change, and connections with them.
[frozen]
start = "build/lacewing5/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the per-channel saturation flags, connected on the spare cells of the 1.4 base in metal only"
