# The five-band derivative: the four-band chip's settings, with its own
# top, netlist, outline and macro places.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = lacewing5
export DESIGN_NICKNAME = lacewing5
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lacewing5/synth.v

# FLOORPLAN
# 52% of 0.825 mm2 of cells and 1.798 mm2 of macros, die 1.4 to 1 (scripts/die_size.tcl).
export DIE_AREA = 0 0 2500.00 3500.00
export CORE_AREA = 349.92 351.54 2149.92 3148.74
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lacewing5/macros.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lacewing5/front_release.tcl
