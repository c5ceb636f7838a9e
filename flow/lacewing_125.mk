# The 125 MHz speed grade: the four-band chip's top and settings with adc_clk
# at 8 ns, in its own build folder. The constraints read the period from
# LACEWING_PERIOD_NS.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NICKNAME = lacewing_125
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lacewing_125/synth.v
export LACEWING_PERIOD_NS = 8.0


# FLOORPLAN
# 52% of 0.805 mm2 of cells and 1.508 mm2 of macros, die 1.4 to 1 (scripts/die_size.tcl).
export DIE_AREA = 0 0 2390.00 3346.00
export CORE_AREA = 349.92 351.54 2040.00 2993.76
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lacewing_125/macros.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lacewing5/front_release.tcl
