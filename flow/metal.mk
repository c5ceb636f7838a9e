# Paths count from the project root, where the top Makefile includes this file
# after the flow's own make include, which sets LACEWING_BUILD, BASE_BUILD and ROUTER.

# METAL-ONLY CHANGE
# With METAL=1 the change is derived from the current RTL's netlist against the
# routed base in BASE_BUILD, mapped onto the base's spare cells and routed on
# Metal2 to Metal5. The finishing targets then build its GDS and views in
# LACEWING_BUILD as for any layout.
.PHONY: base metal metal-patch metal-route

base:
	$(MAKE) eco
	$(MAKE) finish

ifeq ($(METAL),1)
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# The derivative's host registers have too few spares of some types within
# 400 um for the saturation flags, so every chip allows 600 um.
METAL_REACH := 600
METAL_PATCH := $(LACEWING_BUILD)/patch.json
METAL_INPUTS := $(LACEWING_BUILD)/patch.json $(BASE_BUILD)/6_final.odb flow/metal_eco.tcl flow/route_layers.tcl

metal: views picture-final

metal-patch: $(METAL_PATCH)

$(LACEWING_BUILD)/patch.md5: FORCE | $(LACEWING_BUILD)/synth.v
	@mkdir -p $(LACEWING_BUILD)
	@$(call stamp,$(LACEWING_BUILD)/synth.v $(BASE_BUILD)/6_final.def $(BASE_BUILD)/6_final.odb scripts/eco_patch.py \
		flow/metal.mk flow/net_slack.tcl flow/extract.tcl flow/cut_resistance.tcl constraints/func.sdc)

# The base's setup slack per net, from its routed wires at the slow corner,
# bounds the load that the patch may add to each base net that it reads.
$(METAL_PATCH): $(LACEWING_BUILD)/patch.md5
	mkdir -p $(LACEWING_BUILD)/base_timing
	EXTRACT_DB=$(BASE_BUILD)/6_final.odb EXTRACT_SPEF=$(LACEWING_BUILD)/base_timing/base.spef \
		$(ROUTER) -exit -no_init -threads 4 flow/extract.tcl \
		> $(LACEWING_BUILD)/base_timing/extract.log 2>&1 || (tail -20 $(LACEWING_BUILD)/base_timing/extract.log; exit 1)
	SLACK_DB=$(BASE_BUILD)/6_final.odb SLACK_SPEF=$(LACEWING_BUILD)/base_timing/base.spef \
		SLACK_OUT=$(LACEWING_BUILD)/base_timing/slack.txt \
		$(ROUTER) -exit -no_init -threads 4 flow/net_slack.tcl \
		> $(LACEWING_BUILD)/base_timing/slack.log 2>&1 || (tail -20 $(LACEWING_BUILD)/base_timing/slack.log; exit 1)
	grep -E 'FLW-0591|^worst slack' $(LACEWING_BUILD)/base_timing/slack.log
	python3 scripts/eco_patch.py --base-def $(BASE_BUILD)/6_final.def --new-netlist $(LACEWING_BUILD)/synth.v \
		--lef $(PLATFORM_LEF) --reach $(METAL_REACH) --work $(LACEWING_BUILD)/patch --json $@.new \
		--slack $(LACEWING_BUILD)/base_timing/slack.txt \
		--report $(LACEWING_BUILD)/patch_report.txt \
		> $(LACEWING_BUILD)/patch.log 2>&1 || (tail -20 $(LACEWING_BUILD)/patch.log; exit 1)
	mv $@.new $@
	grep -E '^(PATCH|SPARES|NET)' $(LACEWING_BUILD)/patch_report.txt | head -40

# The base's scan chains are the change's, since no flop moves.
metal-route: $(LACEWING_BUILD)/5_route.odb

$(LACEWING_BUILD)/5_metal.md5: FORCE | $(METAL_PATCH)
	@$(call stamp,$(METAL_INPUTS))

$(LACEWING_BUILD)/5_route.odb: $(LACEWING_BUILD)/5_metal.md5
	mkdir -p $(LACEWING_BUILD)/reports $(LACEWING_BUILD)/logs
	cp $(BASE_BUILD)/scan_chains.txt $(LACEWING_BUILD)/scan_chains.txt
	METAL_BUILD=$(LACEWING_BUILD) METAL_BASE_DB=$(BASE_BUILD)/6_final.odb METAL_PATCH=$(METAL_PATCH) \
		$(ROUTER) -exit -no_init -threads $(PNR_THREADS) flow/metal_eco.tcl \
		> $(LACEWING_BUILD)/logs/5_metal.log 2>&1 || (rm -f $@; tail -20 $(LACEWING_BUILD)/logs/5_metal.log; exit 1)
	grep -E 'FLW-058|^ECO' $(LACEWING_BUILD)/logs/5_metal.log | tail -20
endif
