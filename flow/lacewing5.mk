# The five-band derivative: the four-band chip's settings, with its own
# top, netlist, outline and macro places.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = lacewing5
export DESIGN_NICKNAME = lacewing5
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lacewing5/synth.v

# FLOORPLAN
# 52% of 0.856 mm2 of cells and 1.798 mm2 of macros, die 1.4 to 1 (scripts/die_size.tcl
# 856000 5). Release 1.4 grew it from 2,500 x 3,500 um for its 1,085 spare cells.
export DIE_AREA = 0 0 2510.00 3514.00
export CORE_AREA = 349.92 351.54 2160.00 3163.86
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lacewing5/macros.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lacewing5/front_release.tcl
