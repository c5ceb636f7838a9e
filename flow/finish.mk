# Paths count from the project root, where the top Makefile includes this file
# after the flow's own make include, which sets LACEWING_BUILD and ROUTER.

# The four-band chip's base keeps the folders of its releases; the derivative's,
# the speed grade's and every metal change's lie in their build folders. Views
# and the GDS cell take the top's name.
ifeq ($(DESIGN)-$(METAL),lacewing-)
FINISH_BUILD := build/finish
VIEWS_BUILD := build/views
else
FINISH_BUILD := $(LACEWING_BUILD)/finish
VIEWS_BUILD := $(LACEWING_BUILD)/views
endif
FINISH_ROUTED_DB ?= $(LACEWING_BUILD)/5_6_rings.odb
FINISH_THREADS := 4
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_ENV := PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) KLAYOUT_PATH=$(KIT_KLAYOUT)
PYTHON_EXE ?= python3
DIE_WIDTH := $(word 3,$(shell grep -E '^export DIE_AREA' $(FLOW_CONFIG) | cut -d= -f2))
DIE_HEIGHT := $(word 4,$(shell grep -E '^export DIE_AREA' $(FLOW_CONFIG) | cut -d= -f2))

.PHONY: finish grid-ir final-db gds drc views check-views picture-final

finish: views picture-final

# GRID DROP AND CURRENTS
# Static drop of the grid on a placed or routed DEF, fed at the supply pads, and
# the supply EM check on its current files.
GRID_IR_DEF ?= $(LACEWING_BUILD)/6_final.def
GRID_IR_POWER_MW ?= 60
GRID_IR_OUT ?= $(FINISH_BUILD)/grid_ir

grid-ir: $(GRID_IR_DEF) flow/grid_ir.tcl
	mkdir -p $(GRID_IR_OUT)
	IR_DEF=$(GRID_IR_DEF) IR_OUT=$(GRID_IR_OUT) IR_POWER_MW=$(GRID_IR_POWER_MW) \
		openroad -exit -no_init -threads $(FINISH_THREADS) flow/grid_ir.tcl \
		> $(GRID_IR_OUT)/grid_ir.log 2>&1 || (tail -20 $(GRID_IR_OUT)/grid_ir.log; exit 1)
	grep -E '^core power|^source|^Net|Worstcase IR drop|Percentage drop|Maximum current' \
		$(GRID_IR_OUT)/grid_ir.log
	python3 scripts/supply_em.py --ir-dir $(GRID_IR_OUT) --def $(GRID_IR_DEF) \
		| tee $(GRID_IR_OUT)/supply_em.log

# CORE RING SPACE
# Metal-only step on the routed database: the TopMetal2 rings give up the
# strip of their facing edges that the kit's wide-line space lacks. On a
# metal change, whose base has had it, the step changes nothing.
.PHONY: rings
rings: $(LACEWING_BUILD)/5_6_rings.odb

$(LACEWING_BUILD)/5_6_rings.odb: $(LACEWING_BUILD)/5_5_trunk.odb flow/ring_space.tcl
	mkdir -p $(LACEWING_BUILD)/logs
	RINGS_ROUTED_DB=$< RINGS_DB=$@ \
		$(ROUTER) -exit -no_init -threads $(FINISH_THREADS) flow/ring_space.tcl \
		> $(LACEWING_BUILD)/logs/5_6_rings.log 2>&1 || (rm -f $@; tail -20 $(LACEWING_BUILD)/logs/5_6_rings.log; exit 1)
	grep -E '^Ring' $(LACEWING_BUILD)/logs/5_6_rings.log

# FINAL DATABASE
final-db: $(LACEWING_BUILD)/6_final.def

$(LACEWING_BUILD)/6_final.def: $(FINISH_ROUTED_DB) flow/finish/final.tcl
	mkdir -p $(FINISH_BUILD)
	FINISH_ROUTED_DB=$(FINISH_ROUTED_DB) FINISH_BUILD=$(LACEWING_BUILD) \
		$(ROUTER) -exit -no_init -threads $(FINISH_THREADS) flow/finish/final.tcl \
		> $(FINISH_BUILD)/final.log 2>&1 || (tail -20 $(FINISH_BUILD)/final.log; exit 1)

# GDS
# The kit's seal ring and fill scripts run from a copy outside the checkout.
# The seal ring script takes its width along y and its height along x, so the
# die's sizes are passed crosswise.
gds: $(LACEWING_BUILD)/6_final.gds

$(FINISH_BUILD)/kit/sealring.py $(FINISH_BUILD)/kit/filler.py:
	mkdir -p $(FINISH_BUILD)/kit
	cp $(KIT_KLAYOUT)/tech/scripts/$(notdir $@) $@

# The kit's Activ and GatPoly step is left out, because it runs for over half
# an hour on a die of this size. The kit fills the metals, and fill.py fills
# Activ and GatPoly outside the cell outlines and then the room that the
# kit's grid leaves between the routes on Metal2 to Metal5.
$(LACEWING_BUILD)/6_final.gds: $(LACEWING_BUILD)/6_final.def flow/finish/merge.py flow/finish/fill.py \
		$(FINISH_BUILD)/kit/sealring.py $(FINISH_BUILD)/kit/filler.py
	mkdir -p $(FINISH_BUILD)/gds
	$(PYTHON_EXE) flow/finish/merge.py --def $< --out $(FINISH_BUILD)/gds/merged.gds
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(FINISH_BUILD)/kit/sealring.py \
		-rd width=$(DIE_HEIGHT) -rd height=$(DIE_WIDTH) \
		-rd input=$(FINISH_BUILD)/gds/merged.gds -rd output=$(FINISH_BUILD)/gds/sealed.gds \
		> $(FINISH_BUILD)/gds/sealring.log 2>&1
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(FINISH_BUILD)/kit/filler.py -rd no_activ \
		-rd output_file=$(CURDIR)/$(FINISH_BUILD)/gds/metal_fill.gds $(FINISH_BUILD)/gds/sealed.gds \
		> $(FINISH_BUILD)/gds/filler.log 2>&1
	$(PYTHON_EXE) flow/finish/fill.py --gds $(FINISH_BUILD)/gds/metal_fill.gds --out $@ \
		--threads $(FINISH_THREADS)

# DRC REHEARSAL
# The kit's deck, main rules and density, in four parts. The deck gives each
# part as many threads as the density option, all cores by default, so that
# option is held at one to keep the run on four cores. Sign-off runs its own.
drc: $(LACEWING_BUILD)/6_final.gds
	rm -rf $(FINISH_BUILD)/drc && mkdir -p $(FINISH_BUILD)/drc
	cp -r $(KIT_KLAYOUT)/tech/drc $(FINISH_BUILD)/kit/
	$(KIT_ENV) $(PYTHON_EXE) $(FINISH_BUILD)/kit/drc/run_drc.py --path=$< --topcell=$(TOP) \
		--mp=$(FINISH_THREADS) --density_thr=1 --disable_extra_rules \
		--run_dir=$(FINISH_BUILD)/drc > $(FINISH_BUILD)/drc/drc.log 2>&1
	for report in $(FINISH_BUILD)/drc/*.lyrdb; do \
		echo "$$(grep -c '<item>' $$report) markers in $$(basename $$report .lyrdb)"; \
	done | sort -rn | grep -v '^0 '; true

# TOPMETAL2 WIDE-LINE SPACE
# The kit's recommended rule TM2.bR asks for 5 um beside a TopMetal2 line
# over 5 um wide, where the two run side by side for more than 50 um. The
# sign-off's DRC passed the two core rings 3 um apart, and the kit's deck with
# recommended rules on gives no marker there either, so a script of our own
# checks the rule on the final GDS. The GDS is read as it stands.
.PHONY: tm2-space
tm2-space:
	$(PYTHON_EXE) scripts/tm2_space.py $(LACEWING_BUILD)/6_final.gds

# HAND-OFF VIEWS
# The router writes the netlists, the abstract and one timing model for each
# corner, each model in a session of its own, from the final database. The
# parasitics come from OpenROAD on the final DEF, as sign-off extracts them,
# because the router's own extraction puts 1.62 pF on every bond pad net and
# about 2% more on the rest. Each model's IOVDD voltage is taken from the pad
# library of its corner. Each mode's constraints are written as one file with
# the files that it sources, and with the chip's period written in, so that
# the speed grade's file reads 8 ns without its environment.
views: $(LACEWING_BUILD)/6_final.gds $(LACEWING_BUILD)/6_final.def
	rm -rf $(VIEWS_BUILD) $(FINISH_BUILD)/views
	mkdir -p $(VIEWS_BUILD) $(FINISH_BUILD)/views/constraints
	cp $(LACEWING_BUILD)/6_final.gds $(VIEWS_BUILD)/$(TOP).gds
	for mode in func shift; do \
		awk '$$1 == "source" { while ((getline line < $$2) > 0) print line; close($$2); next } { print }' \
			constraints/$$mode.sdc > $(VIEWS_BUILD)/$(TOP)_$$mode.sdc; \
		sed -i "s/^set adc_period 10.0$$/set adc_period $${LACEWING_PERIOD_NS:-10.0}/" $(VIEWS_BUILD)/$(TOP)_$$mode.sdc; \
		grep -q "^set adc_period $${LACEWING_PERIOD_NS:-10.0}$$" $(VIEWS_BUILD)/$(TOP)_$$mode.sdc; \
	done
	cp constraints/*.sdc $(FINISH_BUILD)/views/constraints/
	sed -i '/^set_driving_cell/d' $(FINISH_BUILD)/views/constraints/board.sdc
	VIEWS_STEP=common VIEWS_NAME=$(TOP) VIEWS_DB=$(LACEWING_BUILD)/6_final.odb VIEWS_DIR=$(abspath $(VIEWS_BUILD)) \
		$(ROUTER) -exit -no_init -threads $(FINISH_THREADS) flow/views.tcl \
		> $(FINISH_BUILD)/views/common.log 2>&1 || (tail -20 $(FINISH_BUILD)/views/common.log; exit 1)
	VIEWS_STEP=parasitics VIEWS_NAME=$(TOP) VIEWS_DEF=$(LACEWING_BUILD)/6_final.def VIEWS_DIR=$(abspath $(VIEWS_BUILD)) \
		openroad -exit -no_init -threads $(FINISH_THREADS) flow/views.tcl \
		> $(FINISH_BUILD)/views/parasitics.log 2>&1 || (tail -20 $(FINISH_BUILD)/views/parasitics.log; exit 1)
	$(call scale_spef,max,1.12)
	$(call scale_spef,min,0.88)
	for corner in slow:max typ:nom fast:min; do \
		(cd $(FINISH_BUILD)/views && VIEWS_STEP=liberty VIEWS_NAME=$(TOP) VIEWS_CORNER=$${corner%:*} \
			VIEWS_DB=$(abspath $(LACEWING_BUILD))/6_final.odb VIEWS_DIR=$(abspath $(VIEWS_BUILD)) \
			VIEWS_SPEF=$(abspath $(VIEWS_BUILD))/$(TOP)_$${corner#*:}.spef VIEWS_SDC=constraints/func.sdc \
			$(ROUTER) -exit -no_init -threads $(FINISH_THREADS) $(CURDIR)/flow/views.tcl \
			> liberty_$${corner%:*}.log 2>&1) || { tail -20 $(FINISH_BUILD)/views/liberty_$${corner%:*}.log; exit 1; }; \
	done
	grep -h '^IOVDD voltage_map' $(FINISH_BUILD)/views/liberty_*.log
	ls -l $(VIEWS_BUILD)

# Sign-off makes its maximum and minimum RC from its one extraction by scaling
# the capacitance unit by these factors, and the views do the same.
define scale_spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(2) PF/' $(VIEWS_BUILD)/$(TOP)_nom.spef > $(VIEWS_BUILD)/$(TOP)_$(1).spef
	grep -q '^\*C_UNIT $(2) PF$$' $(VIEWS_BUILD)/$(TOP)_$(1).spef
endef

# VIEW CHECKS
# The views against the final DEF, and against a sign-off run that read the same
# DEF: each mode's constraints on the netlist view, the abstract's pins, both
# netlists' instances and ports, each timing model's supply voltages against the
# kit's libraries of its corner, the parasitics, and each corner's timing model
# placed in its board with the func port constraints, against each port's worst
# slack from the netlist view timed flat, which must repeat sign-off's port paths.
VIEWS_SIGNOFF ?= build/signoff/$(DESIGN)
VIEWS_CHECK := $(FINISH_BUILD)/views_check

check-views:
	rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	python3 flow/finish/check_views.py --name $(TOP) --views $(VIEWS_BUILD) --def $(LACEWING_BUILD)/6_final.def \
		--context-dir $(VIEWS_CHECK) --write-context
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		CHECK_CELLS=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$${corner#*:}.lib \
		CHECK_MODEL=$(VIEWS_BUILD)/$(TOP)_$${corner%:*}.lib CHECK_NAME=$(TOP) CHECK_CONTEXT=$(VIEWS_CHECK)/board.v \
		CHECK_OUT=$(VIEWS_CHECK)/ports_$${corner%:*}.tsv \
			sta -no_splash -no_init -exit -threads $(FINISH_THREADS) flow/finish/check_views.tcl \
			> $(VIEWS_CHECK)/ports_$${corner%:*}.log 2>&1 || { tail -20 $(VIEWS_CHECK)/ports_$${corner%:*}.log; exit 1; }; \
	done
	for corner in slow:max:slow_1p08V_125C typ:nom:typ_1p20V_25C fast:min:fast_1p32V_m40C; do \
		set -- $${corner//:/ }; \
		CHECK_CORNER=$$1 CHECK_NETLIST=$(VIEWS_BUILD)/$(TOP).v CHECK_NAME=$(TOP) CHECK_SPEF=$(VIEWS_BUILD)/$(TOP)_$$2.spef \
		CHECK_SDC=$(VIEWS_BUILD)/$(TOP)_func.sdc CHECK_SIGNOFF_TSV=$(VIEWS_SIGNOFF)/timing/func/$$3/sta.tsv \
		CHECK_OUT=$(VIEWS_CHECK)/flat_$$1.tsv \
			sta -no_splash -no_init -exit -threads $(FINISH_THREADS) flow/finish/check_views_flat.tcl \
			> $(VIEWS_CHECK)/flat_$$1.log 2>&1 || { tail -20 $(VIEWS_CHECK)/flat_$$1.log; exit 1; }; \
		! grep -E '^(Error|Warning)' $(VIEWS_CHECK)/flat_$$1.log || exit 1; \
	done
	for mode in func shift; do \
		log=$(VIEWS_CHECK)/sdc_$$mode.log; \
		CHECK_NETLIST=$(VIEWS_BUILD)/$(TOP).v CHECK_NAME=$(TOP) CHECK_SDC=$(VIEWS_BUILD)/$(TOP)_$$mode.sdc \
			sta -no_splash -no_init -exit -threads $(FINISH_THREADS) flow/finish/check_views_sdc.tcl > $$log 2>&1 \
			&& grep -q '^clocks ' $$log && ! grep -E -i 'warning|error' $$log \
			&& echo "PASS $(TOP)_$$mode.sdc reads on the netlist view without a warning, $$(grep '^clocks' $$log)" \
			|| echo "FAIL $(TOP)_$$mode.sdc on the netlist view, see $$log"; \
	done | tee $(VIEWS_CHECK)/sdc.log; ! grep -q '^FAIL' $(VIEWS_CHECK)/sdc.log
	set -o pipefail; python3 flow/finish/check_views.py --name $(TOP) --views $(VIEWS_BUILD) \
		--def $(LACEWING_BUILD)/6_final.def --signoff $(VIEWS_SIGNOFF) --context-dir $(VIEWS_CHECK) \
		--pdk-root $(PDK_ROOT) | tee $(VIEWS_CHECK)/check_views.log

# PICTURES OF THE FINAL CHIP
# The routed chip, its floorplan with the macros and pads named, and the spare
# cell groups.
picture-final: $(LACEWING_BUILD)/final.png $(LACEWING_BUILD)/floorplan.png $(LACEWING_BUILD)/spares.png

$(LACEWING_BUILD)/floorplan.png: $(LACEWING_BUILD)/6_final.def flow/finish/floorplan.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ \
		openroad -gui -no_init -exit flow/finish/floorplan.tcl > $(FINISH_BUILD)/floorplan.log 2>&1
	test -s $@

$(LACEWING_BUILD)/spares.png: $(LACEWING_BUILD)/6_final.def flow/finish/spares.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ \
		openroad -gui -no_init -exit flow/finish/spares.tcl > $(FINISH_BUILD)/spares.log 2>&1
	test -s $@

$(LACEWING_BUILD)/final.png: $(LACEWING_BUILD)/6_final.def flow/finish/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ \
		openroad -gui -no_init -exit flow/finish/picture.tcl > $(FINISH_BUILD)/picture.log 2>&1
	test -s $@
