# Paths count from the project root, where the top Makefile includes this file.

# DESIGN selects the chip: lacewing (four bands), the derivative lacewing5 or
# the 125 MHz speed grade lacewing_125.
# Each has its own top, flow settings and build folder, and shares the rest.
DESIGN ?= lacewing
ifeq ($(DESIGN),lacewing)
FLOW_CONFIG := flow/config.mk
FLOORPLAN_SCRIPTS := flow/macros.tcl
PLACE_SCRIPTS :=
else ifeq ($(DESIGN),lacewing5)
FLOW_CONFIG := flow/lacewing5.mk
FLOORPLAN_SCRIPTS := flow/lacewing5/macros.tcl flow/lacewing5/front_region.tcl
PLACE_SCRIPTS := flow/lacewing5/front_release.tcl
else ifeq ($(DESIGN),lacewing_125)
FLOW_CONFIG := flow/lacewing_125.mk
FLOORPLAN_SCRIPTS := flow/lacewing_125/macros.tcl flow/lacewing_125/front_region.tcl
PLACE_SCRIPTS := flow/lacewing5/front_release.tcl
else
$(error DESIGN is lacewing, lacewing5 or lacewing_125, not $(DESIGN))
endif
# The speed grade is the four-band chip's top at 8 ns: every step that reads
# the constraints takes the period from LACEWING_PERIOD_NS.
ifeq ($(DESIGN),lacewing_125)
TOP := lacewing
export LACEWING_PERIOD_NS := 8.0
else
TOP := $(DESIGN)
endif
OTHER_TOPS := $(filter-out rtl/$(TOP).v,rtl/lacewing.v rtl/lacewing5.v)
CURRENT_RTL := $(filter-out $(OTHER_TOPS),$(sort $(wildcard rtl/*.v)))

# BASE LAYERS AND METAL CHANGE
# The base layout in build/DESIGN is built from the RTL of its release: each
# file of rtl/base_1_4 stands in for the file of the same name. METAL=1
# selects the metal-only change on that base, built from the current RTL in
# build/DESIGN/metal.
BASE_RTL_DIR := rtl/base_1_4
BASE_RTL := $(foreach file,$(CURRENT_RTL),$(or $(wildcard $(BASE_RTL_DIR)/$(notdir $(file))),$(file)))
BASE_BUILD := build/$(DESIGN)
ifeq ($(METAL),1)
LACEWING_BUILD := $(BASE_BUILD)/metal
LACEWING_RTL := $(CURRENT_RTL)
else
LACEWING_BUILD := $(BASE_BUILD)
LACEWING_RTL := $(BASE_RTL)
endif
LACEWING_SDC := $(wildcard constraints/*.sdc)
PDK_ROOT ?= /opt/pdk

SYNTHESIS := gatesyn
ROUTER := $(shell command -v laypnr)
EQUIVALENCE := eqcheck
PNR_THREADS := 6
comma := ,

# The stock flow runs one step at a time; make decides here which steps are stale.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(LACEWING_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(LACEWING_BUILD) \
	LOG_DIR=$(CURDIR)/$(LACEWING_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(LACEWING_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(LACEWING_BUILD)/objects \
	OPENROAD_EXE=$(ROUTER) \
	NUM_CORES=$(PNR_THREADS)

# The routed netlist is proved the same way after the ECO.
equivalence-final: $(LACEWING_BUILD)/6_final.def
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(LACEWING_BUILD)/6_final.v EQUIVALENCE_SUFFIX=_final

.PHONY: equivalence-final synth floorplan place placed timing-placed congestion-placed check-placed check-floorplan picture equivalence flow-ci flow-times \
	cts route eco eco-close eco-view-case trunk-vias trunk-vias-case timing-cts timing-route timing-eco timing-trunk timing-final timing-routed-table clock-groups FORCE

# CONTENT STAMPS
# Every stage is redone when the content of its inputs changes, not their
# dates, so a fresh checkout with build/ kept redoes nothing. The stamp is
# rewritten only when the checksums differ.
stamp = md5sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_SETTINGS := $(sort flow/config.mk $(FLOW_CONFIG))
SYNTH_INPUTS := $(LACEWING_RTL) $(LACEWING_SDC) tools/synth.tcl
IMPORT_INPUTS := $(LACEWING_BUILD)/synth.v $(LACEWING_SDC) $(FLOW_SETTINGS)
FLOORPLAN_INPUTS := $(LACEWING_BUILD)/1_synth.odb $(FLOW_SETTINGS) flow/pad.tcl flow/tracks.tcl \
	flow/revision_keep.tcl flow/scan_swap.tcl $(FLOORPLAN_SCRIPTS) flow/rows.tcl flow/grid.tcl flow/pad_straps.tcl
PLACE_INPUTS := $(LACEWING_BUILD)/2_floorplan.odb $(FLOW_SETTINGS) flow/scan_stitch.tcl flow/spares.tcl flow/repair_placed.tcl \
	$(PLACE_SCRIPTS)

# SYNTHESIS
synth: $(LACEWING_BUILD)/synth.v

$(LACEWING_BUILD)/synth.md5: FORCE
	@mkdir -p $(LACEWING_BUILD)
	@$(call stamp,$(SYNTH_INPUTS))

$(LACEWING_BUILD)/synth.v: $(LACEWING_BUILD)/synth.md5
	mkdir -p $(LACEWING_BUILD)
	PDK_ROOT=$(PDK_ROOT) SYNTH_TOP=$(TOP) /usr/bin/time -f '%e s synthesis' -o $(LACEWING_BUILD)/synth.time \
		$(SYNTHESIS) tools/synth.tcl $(LACEWING_BUILD) constraints/func.sdc $(LACEWING_RTL) \
		> $(LACEWING_BUILD)/synth.log 2>&1 || (tail -20 $(LACEWING_BUILD)/synth.log; exit 1)
	grep -E '^Note: \[FLOW-040\]' $(LACEWING_BUILD)/synth.log
	grep -E '^ +(sg13g2_|RM_IHPSG13_)' $(LACEWING_BUILD)/synth.v | awk '{print $$2}' | sed 's/^\\//' \
		| awk -F. '{path = $$1; for (i = 2; i < NF && i <= 3; i++) path = path "." $$i; print path}' \
		| sed -E 's/\\?\[[0-9]+\\?\]//g; s/^u_pad_.*/pads/' \
		| sort | uniq -c | sort -rn > $(LACEWING_BUILD)/synth_cells.txt

# FLOORPLAN
$(LACEWING_BUILD)/1_synth.md5: FORCE | $(LACEWING_BUILD)/synth.v
	@$(call stamp,$(IMPORT_INPUTS))

$(LACEWING_BUILD)/1_synth.odb: $(LACEWING_BUILD)/1_synth.md5
	cp -p $(LACEWING_BUILD)/synth.v $(LACEWING_BUILD)/1_2_yosys.v
	cp -p constraints/func.sdc $(LACEWING_BUILD)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(LACEWING_BUILD)/2_floorplan.odb

$(LACEWING_BUILD)/2_floorplan.md5: FORCE | $(LACEWING_BUILD)/1_synth.odb
	@$(call stamp,$(FLOORPLAN_INPUTS))

$(LACEWING_BUILD)/2_floorplan.odb: $(LACEWING_BUILD)/2_floorplan.md5
	$(ORFS) do-floorplan

# PLACEMENT
place: $(LACEWING_BUILD)/3_place.odb

$(LACEWING_BUILD)/3_place.md5: FORCE | $(LACEWING_BUILD)/2_floorplan.odb
	@$(call stamp,$(PLACE_INPUTS))

$(LACEWING_BUILD)/3_place.odb: $(LACEWING_BUILD)/3_place.md5
	$(ORFS) do-place

# PLACED VIEWS
placed: $(LACEWING_BUILD)/placed.def

$(LACEWING_BUILD)/placed.md5: FORCE | $(LACEWING_BUILD)/3_place.odb
	@$(call stamp,$(LACEWING_BUILD)/3_place.odb flow/write_placed.tcl)

$(LACEWING_BUILD)/placed.def: $(LACEWING_BUILD)/placed.md5
	cd $(LACEWING_BUILD) && $(ROUTER) -exit -no_init -threads 4 $(CURDIR)/flow/write_placed.tcl \
		> write_placed.log 2>&1 || (tail -20 write_placed.log; exit 1)

# CHECKS
# Both sign-off modes are read, and a constraint that names nothing fails as well.
check-placed: $(LACEWING_BUILD)/3_place.odb flow/check_placed.tcl
	status=0; for mode in func shift; do \
		log=$(LACEWING_BUILD)/check_placed_$$mode.log; \
		LACEWING_BUILD=$(LACEWING_BUILD) CHECK_MODE=$$mode PDK_ROOT=$(PDK_ROOT) \
			$(ROUTER) -exit -no_init -threads 4 flow/check_placed.tcl > $$log 2>&1 || { status=1; tail -5 $$log; }; \
		grep -E '^FAIL|faults' $$log; \
		if grep -E 'not found|does nothing|is empty' $$log; then \
			echo "FAIL a constraint of $$mode matches nothing"; status=1; fi; \
	done; exit $$status

# CI PATH
# Synthesis through placement, the checks of the placed design and equivalence.
flow-ci: check-placed check-floorplan equivalence

flow-times:
	@cat $(LACEWING_BUILD)/synth.time
	@grep -h -A1 '^Log ' $(LACEWING_BUILD)/logs/*.log | grep -v -e '^Log ' -e '^--' | sort

# PICTURES
# The router writes no pictures, so the open tool draws the placed DEF.
picture: $(LACEWING_BUILD)/placed.png

$(LACEWING_BUILD)/placed.png: $(LACEWING_BUILD)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ PDK_ROOT=$(PDK_ROOT) \
		openroad -gui -no_init -exit flow/picture.tcl > $(LACEWING_BUILD)/picture.log 2>&1
	test -s $@

# PLACED TIMING
timing-placed: $(LACEWING_BUILD)/placed_timing.rpt

$(LACEWING_BUILD)/placed_timing.rpt: $(LACEWING_BUILD)/3_place.odb flow/report_placed.tcl $(LACEWING_SDC)
	LACEWING_BUILD=$(LACEWING_BUILD) PDK_ROOT=$(PDK_ROOT) \
		$(ROUTER) -exit -no_init -threads 4 flow/report_placed.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	grep -v -E '^read |ODB-0227' $@.log > $@
	grep -E '^(tns|wns|worst slack)' $@

# EQUIVALENCE
# The checker refuses a path through a link, so it runs in the real build folder
# with its inputs one folder below. It reads pads as black boxes, so both sides
# have their pads replaced by wires, and the scan ports are held at 0 through
# them.
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIVALENCE_LIBS := $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach sram,RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
		RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
EQUIVALENCE_NETLIST ?= $(LACEWING_BUILD)/placed.v
EQUIVALENCE_DIR = $(realpath $(LACEWING_BUILD))/equivalence$(EQUIVALENCE_SUFFIX)

$(LACEWING_BUILD)/placed.v: $(LACEWING_BUILD)/placed.def
$(LACEWING_BUILD)/6_final.v: $(LACEWING_BUILD)/6_final.def

# The netlist is the prerequisite, so that the final netlist of a metal change
# starts no placement in its folder.
equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) -o $(EQUIVALENCE_DIR)/ref.v \
		--findings $(EQUIVALENCE_DIR)/findings.txt $(LACEWING_RTL) > $(EQUIVALENCE_DIR)/ref.log 2>&1
	cp $(EQUIVALENCE_DIR)/ref.v.boxes $(EQUIVALENCE_DIR)/in/ref.v.boxes
	python3 tools/unpad.py $(EQUIVALENCE_DIR)/ref.v $(EQUIVALENCE_DIR)/in/ref.v
	python3 tools/unpad.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/placed.v
	cp -r $(LACEWING_BUILD)/stages $(EQUIVALENCE_DIR)/in/stages
	printf '%s\n' \
		'input_paths:' \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/placed.v', 'in/ref.v.boxes']" \
		'verilog_design1_top: $(TOP)' \
		'verilog_design2_top: $(TOP)' \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(EQUIVALENCE_LIBS)))]" \
		'mode: replace' \
		'coarse_cells: true' \
		'clock: [adc_clk, spi_sck]' \
		'control_rule: off' \
		'constants: {scan_en: 0, scan_mode: 0}' \
		"hints: ['in/stages']" \
		'threads: 4' \
		'budget_wall_s: 900' \
		'report_json: report.json' \
		'log_file: equivalence.log' > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && /usr/bin/time -f '%e s equivalence' $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -E 'Verdict|Found difference' $(EQUIVALENCE_DIR)/run.log; tail -1 $(EQUIVALENCE_DIR)/run.log; exit $$status

# CONGESTION
congestion-placed: $(LACEWING_BUILD)/3_place.odb flow/congestion_placed.tcl
	LACEWING_BUILD=$(LACEWING_BUILD) $(ROUTER) -exit -no_init -threads $(PNR_THREADS) flow/congestion_placed.tcl \
		> $(LACEWING_BUILD)/congestion_placed.log 2>&1 || (tail -20 $(LACEWING_BUILD)/congestion_placed.log; exit 1)
	grep -E '^Total |Tightest|Total wirelength' $(LACEWING_BUILD)/congestion_placed.log

# FLOORPLAN RULES
check-floorplan: $(LACEWING_BUILD)/placed.def scripts/check_floorplan.py
	PDK_ROOT=$(PDK_ROOT) python3 scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG)

CTS_INPUTS := $(LACEWING_BUILD)/3_place.odb $(LACEWING_BUILD)/3_place.sdc flow/config.mk \
	flow/cts_branches.tcl flow/cts_repair.tcl flow/cts_arrival.tcl $(LACEWING_SDC)
ROUTE_INPUTS := $(LACEWING_BUILD)/4_cts.odb flow/config.mk flow/route_layers.tcl flow/route_decap.tcl \
	$(LACEWING_SDC)
TRUNK_VIA_INPUTS := $(LACEWING_BUILD)/5_route.odb flow/trunk_vias.tcl
ECO_INPUTS := $(LACEWING_BUILD)/5_2_route.odb flow/config.mk flow/eco.tcl flow/extract.tcl flow/cut_resistance.tcl \
	flow/trunk_width.tcl flow/eco_view.tcl flow/eco_close.tcl \
	$(LACEWING_SDC)

# CLOCK TREE
cts: $(LACEWING_BUILD)/4_cts.odb

$(LACEWING_BUILD)/4_cts.md5: FORCE | $(LACEWING_BUILD)/3_place.odb
	@$(call stamp,$(CTS_INPUTS))

$(LACEWING_BUILD)/4_cts.odb: $(LACEWING_BUILD)/4_cts.md5
	$(ORFS) do-cts

# ROUTING
# Global and detailed routing with antenna repair. Fillers go in with the ECO.
route: $(LACEWING_BUILD)/5_2_route.odb

$(LACEWING_BUILD)/5_route.md5: FORCE | $(LACEWING_BUILD)/4_cts.odb
	@$(call stamp,$(ROUTE_INPUTS))

$(LACEWING_BUILD)/5_2_route.odb: $(LACEWING_BUILD)/5_route.md5
	$(ORFS) do-5_1_grt do-5_2_route

# ECO
# Last timing, slew and antenna repairs on the routed database, then fillers.
# It writes 5_route.odb and 5_route.sdc, which the trunk via stage reads.
eco: $(LACEWING_BUILD)/5_route.odb

ifneq ($(METAL),1)
$(LACEWING_BUILD)/5_eco.md5: FORCE | $(LACEWING_BUILD)/5_2_route.odb
	@$(call stamp,$(ECO_INPUTS))

$(LACEWING_BUILD)/5_route.odb: $(LACEWING_BUILD)/5_eco.md5
	mkdir -p $(LACEWING_BUILD)/reports
	EXTRACT_DB=$(LACEWING_BUILD)/5_2_route.odb EXTRACT_SPEF=$(LACEWING_BUILD)/5_2_route.spef \
		$(ROUTER) -exit -no_init -threads $(PNR_THREADS) flow/extract.tcl \
		> $(LACEWING_BUILD)/logs/5_3_extract.log 2>&1 || (tail -20 $(LACEWING_BUILD)/logs/5_3_extract.log; exit 1)
	LACEWING_BUILD=$(LACEWING_BUILD) LACEWING_SDC=constraints/func.sdc SCAN_PORTS_FREE=1 \
		ECO_SPEF=$(LACEWING_BUILD)/5_2_route.spef ECO_VIEW=$(LACEWING_BUILD)/reports/5_4_eco_view.txt \
		ECO_EXTRACT="$(ROUTER) -exit -no_init -threads $(PNR_THREADS) flow/extract.tcl" \
		FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' flow/config.mk)" PDK_ROOT=$(PDK_ROOT) \
		$(ROUTER) -exit -no_init -threads $(PNR_THREADS) flow/eco.tcl \
		> $(LACEWING_BUILD)/logs/5_4_eco.log 2>&1 || (rm -f $@; tail -20 $(LACEWING_BUILD)/logs/5_4_eco.log; exit 1)
	grep -E '^(tns|wns|worst slack)|^ECO' $(LACEWING_BUILD)/logs/5_4_eco.log
	$(MAKE) --no-print-directory eco-close ECO_CLOSE_DB=$@ ECO_CLOSE_VIEW=$(LACEWING_BUILD)/reports/5_4_eco_view.txt \
		ECO_CLOSE_LOG=$(LACEWING_BUILD)/logs/5_6_eco_close.log || (rm -f $@; exit 1)
endif

# The stage closes on a fresh extraction of its result, timed as the timing
# reports time it, and fails where the repair's view of the slow corner
# differs from it by more than 20 ps.
ECO_CLOSE_DB ?= $(LACEWING_BUILD)/5_route.odb
ECO_CLOSE_VIEW ?= $(LACEWING_BUILD)/reports/5_4_eco_view.txt
ECO_CLOSE_LOG ?= $(LACEWING_BUILD)/logs/5_6_eco_close.log

eco-close:
	EXTRACT_DB=$(ECO_CLOSE_DB) EXTRACT_SPEF=$(basename $(ECO_CLOSE_DB)).spef \
		$(ROUTER) -exit -no_init -threads $(PNR_THREADS) flow/extract.tcl \
		> $(basename $(ECO_CLOSE_LOG))_extract.log 2>&1 || (tail -20 $(basename $(ECO_CLOSE_LOG))_extract.log; exit 1)
	ECO_DB=$(ECO_CLOSE_DB) ECO_SPEF=$(basename $(ECO_CLOSE_DB)).spef ECO_VIEW=$(ECO_CLOSE_VIEW) \
		ECO_FRESH_VIEW=$(basename $(ECO_CLOSE_VIEW))_fresh.txt \
		LACEWING_SDC=constraints/func.sdc SCAN_PORTS_FREE=1 PDK_ROOT=$(PDK_ROOT) \
		$(ROUTER) -exit -no_init -threads $(PNR_THREADS) flow/eco_close.tcl \
		> $(ECO_CLOSE_LOG) 2>&1; status=$$?; \
		grep -E '^ECO|^(tns|worst slack)|FLW-0554' $(ECO_CLOSE_LOG); \
		if [ $$status -ne 0 ]; then tail -5 $(ECO_CLOSE_LOG); fi; exit $$status

# Bad case of the closing check: the view that the router's own repair loop
# takes of the routed database, with the bond pad metal on every port net and
# no corner scaling, against a fresh extraction of the same database. The
# check must fail on it.
ECO_VIEW_CASE := $(LACEWING_BUILD)/cases/eco_view
ECO_VIEW_CASE_SOURCE ?= $(LACEWING_BUILD)/5_2_route.odb

eco-view-case:
	test -f $(ECO_VIEW_CASE_SOURCE) || (echo "ECO view case: $(ECO_VIEW_CASE_SOURCE) is missing"; exit 1)
	mkdir -p $(ECO_VIEW_CASE)
	cp $(ECO_VIEW_CASE_SOURCE) $(ECO_VIEW_CASE)/routed.odb
	CASE_DB=$(ECO_VIEW_CASE)/routed.odb CASE_VIEW=$(ECO_VIEW_CASE)/loop_view.txt \
		LACEWING_SDC=constraints/func.sdc SCAN_PORTS_FREE=1 PDK_ROOT=$(PDK_ROOT) \
		$(ROUTER) -exit -no_init -threads $(PNR_THREADS) tests/cases/eco_view/loop_view.tcl \
		> $(ECO_VIEW_CASE)/case.log 2>&1 || (tail -20 $(ECO_VIEW_CASE)/case.log; exit 1)
	grep '^ECO view case' $(ECO_VIEW_CASE)/case.log
	! $(MAKE) --no-print-directory eco-close ECO_CLOSE_DB=$(ECO_VIEW_CASE)/routed.odb \
		ECO_CLOSE_VIEW=$(ECO_VIEW_CASE)/loop_view.txt ECO_CLOSE_LOG=$(ECO_VIEW_CASE)/close.log
	grep 'FLW-0554' $(ECO_VIEW_CASE)/close.log
	@echo "ECO view case: the closing check failed on the loop's view, as it must"

# CLOCK TRUNK VIAS
# Metal-only ECO on the routed database: a second cut on every trunk via.
# The finishing steps read 5_5_trunk.odb.
trunk-vias: $(LACEWING_BUILD)/5_5_trunk.odb

$(LACEWING_BUILD)/5_5_trunk.md5: FORCE | $(LACEWING_BUILD)/5_route.odb
	@$(call stamp,$(TRUNK_VIA_INPUTS))

$(LACEWING_BUILD)/5_5_trunk.odb: $(LACEWING_BUILD)/5_5_trunk.md5
	LACEWING_BUILD=$(LACEWING_BUILD) TRUNK_ROUTED_DB=$(LACEWING_BUILD)/5_route.odb TRUNK_DB=$@ \
		$(ROUTER) -exit -no_init -threads $(PNR_THREADS) flow/trunk_vias.tcl \
		> $(LACEWING_BUILD)/logs/5_5_trunk.log 2>&1 || (tail -20 $(LACEWING_BUILD)/logs/5_5_trunk.log; exit 1)
	grep -E '^(Trunk via|Clock trunk)' $(LACEWING_BUILD)/logs/5_5_trunk.log

# Bad case of the trunk via stage: a strap of another net beside the Via4 at
# the pad, which no landing there can clear by the trunk rule's spacing. The
# stage must stop on it.
TRUNK_CASE := $(LACEWING_BUILD)/cases/trunk_crowded
TRUNK_CASE_SOURCE ?= $(LACEWING_BUILD)/5_route.odb

trunk-vias-case:
	test -f $(TRUNK_CASE_SOURCE) || (echo "trunk via case: $(TRUNK_CASE_SOURCE) is missing"; exit 1)
	mkdir -p $(TRUNK_CASE)/reports
	CASE_SOURCE_DB=$(TRUNK_CASE_SOURCE) CASE_DB=$(TRUNK_CASE)/5_route.odb \
		$(ROUTER) -exit -no_init -threads $(PNR_THREADS) tests/cases/trunk/crowd_pad_via.tcl \
		> $(TRUNK_CASE)/case.log 2>&1 || (tail -20 $(TRUNK_CASE)/case.log; exit 1)
	grep '^Trunk case' $(TRUNK_CASE)/case.log
	! LACEWING_BUILD=$(TRUNK_CASE) TRUNK_ROUTED_DB=$(TRUNK_CASE)/5_route.odb TRUNK_DB=$(TRUNK_CASE)/5_5_trunk.odb \
		$(ROUTER) -exit -no_init -threads $(PNR_THREADS) flow/trunk_vias.tcl > $(TRUNK_CASE)/5_5_trunk.log 2>&1
	grep 'FLW-0536' $(TRUNK_CASE)/5_5_trunk.log

# TIMING REPORTS
# Both modes at both corners, on estimated wires up to the tree and on
# extracted ones after routing.
TIMING_THREADS := 4

timing-cts timing-route timing-eco timing-trunk timing-final: timing-%:
	@mkdir -p $(LACEWING_BUILD)/reports
	@stage=$$(case $* in cts) echo 4_cts;; route) echo 5_2_route;; eco) echo 5_route;; trunk) echo 5_5_trunk;; final) echo 6_final;; esac); \
	spef=$(LACEWING_BUILD)/reports/timing_$$stage.spef; \
	if [ $* != cts ]; then \
		EXTRACT_DB=$(LACEWING_BUILD)/$$stage.odb EXTRACT_SPEF=$$spef \
			$(ROUTER) -exit -no_init -threads $(TIMING_THREADS) flow/extract.tcl > $$spef.log 2>&1 || { tail -20 $$spef.log; exit 1; }; \
		grep -E '^cut resistance' $$spef.log; \
	fi; \
	for mode in func shift; do \
		log=$(LACEWING_BUILD)/reports/timing_$*_$$mode.log; \
		LACEWING_BUILD=$(LACEWING_BUILD) TIMING_STAGE=$$stage TIMING_MODE=$$mode TIMING_SPEF=$$spef PDK_ROOT=$(PDK_ROOT) \
			$(ROUTER) -exit -no_init -threads $(TIMING_THREADS) flow/route_report.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep -E '^(MODE|setup|hold|tns|lead|skew|slew|cap|fanout)' $$log; \
	done

# CLOCK GROUPS
# Insertion delay and skew of the capture, stream, macro and core sinks, and
# the ADC capture's slacks, at each corner in a session of its own, on a
# routed stage extracted afresh.
CLOCK_STAGE ?= 6_final

clock-groups:
	@mkdir -p $(LACEWING_BUILD)/reports
	@spef=$(LACEWING_BUILD)/reports/clock_$(CLOCK_STAGE).spef; \
	EXTRACT_DB=$(LACEWING_BUILD)/$(CLOCK_STAGE).odb EXTRACT_SPEF=$$spef \
		$(ROUTER) -exit -no_init -threads $(TIMING_THREADS) flow/extract.tcl > $$spef.log 2>&1 || { tail -20 $$spef.log; exit 1; }; \
	for corner in slow typ fast; do \
		log=$(LACEWING_BUILD)/reports/clock_groups_$$corner.log; \
		LACEWING_BUILD=$(LACEWING_BUILD) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef PDK_ROOT=$(PDK_ROOT) \
			$(ROUTER) -exit -no_init -threads $(TIMING_THREADS) flow/clock_groups.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep -E '^(group|capture|macro|spare) ' $$log; \
	done

# ROUTED TIMING AGAINST SIGN-OFF
# Func mode on every routed stage, each extracted afresh, beside sign-off's
# figures of the final layout. It stops when the sign-off report is of another
# 6_final.def. The table is written as reStructuredText for the run records.
ROUTED_STAGES := 5_2_route 5_route 5_5_trunk 6_final
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json

timing-routed-table:
	@mkdir -p $(LACEWING_BUILD)/reports
	@for stage in $(ROUTED_STAGES); do \
		spef=$(LACEWING_BUILD)/reports/routed_$$stage.spef; \
		log=$(LACEWING_BUILD)/reports/routed_$${stage}_func.log; \
		EXTRACT_DB=$(LACEWING_BUILD)/$$stage.odb EXTRACT_SPEF=$$spef \
			$(ROUTER) -exit -no_init -threads $(TIMING_THREADS) flow/extract.tcl > $$spef.log 2>&1 || { tail -20 $$spef.log; exit 1; }; \
		LACEWING_BUILD=$(LACEWING_BUILD) TIMING_STAGE=$$stage TIMING_MODE=func TIMING_SPEF=$$spef PDK_ROOT=$(PDK_ROOT) \
			$(ROUTER) -exit -no_init -threads $(TIMING_THREADS) flow/route_report.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	tclsh flow/routed_table.tcl $(LACEWING_BUILD) $(SIGNOFF_REPORT) $(ROUTED_STAGES) > $(LACEWING_BUILD)/reports/routed_table.rst
	cat $(LACEWING_BUILD)/reports/routed_table.rst
