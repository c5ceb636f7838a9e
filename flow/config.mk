PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = lacewing
export DESIGN_NICKNAME = lacewing
export PLATFORM = ihp-sg13g2

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lacewing/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SCAN_PORTS_FREE = 1    # scan controls left free, so that shift paths get hold repair

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x32_c2_bm_bist \
        RM_IHPSG13_2P_512x32_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The core's lower left lies on the 0.48 um site and 3.78 um row grids.
export DIE_AREA = 0 0 2380.00 3332.00
export CORE_AREA = 349.92 351.54 2029.92 2978.64
export FOOTPRINT_TCL = $(FLOW_DIR)/pad.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/revision_keep.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_straps.tcl
export DONT_BUFFER_PORTS = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Spare cells go in once placement is global and before legalization.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair_placed.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The hooks build the trunk and the SRAM and out_clk branches, and the flow
# builds the register tree. The leaves drive at most the Liberty fanout of 8.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_branches.tcl
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 160 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LACEWING_SDC = $(PROJECT_DIR)/constraints/func.sdc

# TIMING REPAIR
# Hold into the SRAMs needs a margin, since repair at one stage leaves
# ends that a later extraction pushes just below zero.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
# A few tracks of overflow stay in the strip west of the bank 0 SRAM, on
# edges that still have free tracks, and the detailed router clears them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose -allow_congestion
# Decaps carry the core's Activ and GatPoly. They are placed before detailed
# routing, since placed beside routed wires they break Metal1 spacing, and
# the ECO then fills the gaps left with empty fillers.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
