# Scan shift and four-state simulations in the simulator, and their bad cases.
# Included by the top Makefile from the project root.

ifeq ($(DESIGN)-$(METAL),lacewing-)
CHECKS_BUILD := build/checks
else
CHECKS_BUILD := $(LACEWING_BUILD)/checks
endif
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tests/scan/bondpad_70x70.v

# Four states from X, kit models without timing, SRAM models in their functional view.
SIMULATE := poppy sim -nospecify -DFUNCTIONAL -DCHIP_TOP=$(TOP) --seed 1 --threads 4

SCAN_NETLIST ?= $(LACEWING_BUILD)/6_final.v
SCAN_CHAINS ?= $(LACEWING_BUILD)/scan_chains.txt
XPROP_NETLIST ?= $(LACEWING_BUILD)/synth.v

.PHONY: check-scan check-xprop-rtl check-xprop-netlist check-sim-cases

# METAL-ONLY STAGES AS DEF
# The ECO compare reads the input and output databases of the trunk via and
# ring space stages as DEF.
ECO_BUILD := $(CHECKS_BUILD)/eco

$(ECO_BUILD)/5_route.def $(ECO_BUILD)/5_5_trunk.def $(ECO_BUILD)/5_6_rings.def: $(ECO_BUILD)/%.def: $(LACEWING_BUILD)/%.odb
	mkdir -p $(ECO_BUILD)
	echo "write_def $@.new" | $(ROUTER) -exit -no_init -threads 2 -db $< /dev/stdin \
		> $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.new $@

# SCAN SHIFT
check-scan:
	python3 tests/scan/run_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--out $(CHECKS_BUILD)/scan -- $(SIMULATE) --top scan_shift_tb -f

# FOUR STATES AFTER RESET
check-xprop-rtl:
	mkdir -p $(CHECKS_BUILD)/xprop_rtl
	$(SIMULATE) --top xprop_tb $(KIT_MODELS) $(LACEWING_RTL) tests/xprop/xprop_tb.sv \
		> $(CHECKS_BUILD)/xprop_rtl/sim.log 2>&1 || (tail -20 $(CHECKS_BUILD)/xprop_rtl/sim.log; exit 1)
	grep -E '^xprop|^FIGURE' $(CHECKS_BUILD)/xprop_rtl/sim.log
	grep -q '^xprop: PASS' $(CHECKS_BUILD)/xprop_rtl/sim.log

check-xprop-netlist:
	test -f $(XPROP_NETLIST) || (echo "xprop: FAIL, $(XPROP_NETLIST) is missing"; exit 1)
	mkdir -p $(CHECKS_BUILD)/xprop_netlist
	$(SIMULATE) --top xprop_tb $(KIT_MODELS) $(XPROP_NETLIST) tests/xprop/xprop_tb.sv \
		> $(CHECKS_BUILD)/xprop_netlist/sim.log 2>&1 || (tail -20 $(CHECKS_BUILD)/xprop_netlist/sim.log; exit 1)
	grep -E '^xprop|^FIGURE' $(CHECKS_BUILD)/xprop_netlist/sim.log
	grep -q '^xprop: PASS' $(CHECKS_BUILD)/xprop_netlist/sim.log

# GOOD AND BAD CASES
# Each bad case must fail for its own reason. The target fails if one passes.
check-sim-cases:
	mkdir -p $(CHECKS_BUILD)/cases
	python3 tests/scan/run_scan.py --netlist tests/cases/checks/scan_small.v \
		--chains tests/cases/checks/scan_small_chains.txt \
		--out $(CHECKS_BUILD)/cases/scan_good -- $(SIMULATE) --top scan_shift_tb -f
	python3 tests/cases/checks/break_chain.py tests/cases/checks/scan_small.v \
		$(CHECKS_BUILD)/cases/scan_broken.v --chain 1
	! python3 tests/scan/run_scan.py --netlist $(CHECKS_BUILD)/cases/scan_broken.v \
		--chains tests/cases/checks/scan_small_chains.txt \
		--out $(CHECKS_BUILD)/cases/scan_broken -- $(SIMULATE) --top scan_shift_tb -f
	grep -E '^scan: chain 1, 3 flops, 48 bits compared, [1-9]' $(CHECKS_BUILD)/cases/scan_broken/scan.log
	! python3 tests/scan/run_scan.py --netlist tests/cases/checks/scan_small.v \
		--chains tests/cases/checks/scan_small_chains_missing.txt \
		--out $(CHECKS_BUILD)/cases/scan_missing -- $(SIMULATE) --top scan_shift_tb -f \
		> $(CHECKS_BUILD)/cases/scan_missing.log
	grep 'has no chain 8' $(CHECKS_BUILD)/cases/scan_missing.log
	python3 tests/cases/checks/remove_reset.py --out $(CHECKS_BUILD)/cases/rtl_no_reset
	! $(SIMULATE) --top xprop_tb $(KIT_MODELS) $(CHECKS_BUILD)/cases/rtl_no_reset/*.v \
		tests/xprop/xprop_tb.sv > $(CHECKS_BUILD)/cases/xprop_no_reset.log 2>&1
	grep -E '^xprop' $(CHECKS_BUILD)/cases/xprop_no_reset.log
	grep -q 'xprop: FAIL, control outputs unknown' $(CHECKS_BUILD)/cases/xprop_no_reset.log
	@echo "simulation cases: the good case passed and every bad case failed"

# SATURATION FLAGS
# The chip bench of the per-channel saturation flags, from four two-state
# starts and then from X, on the RTL with probes and on a netlist at the pins.
# The base's RTL, without SAT_CHANNEL, must fail it on those reads alone. Each
# runs on the design's top, so the speed grade takes the four-band bench.
SATURATION_REVISION := 1
SATURATION_NETLIST ?= $(LACEWING_BUILD)/6_final.v
SATURATION_BUILD := $(CHECKS_BUILD)/saturation

.PHONY: check-saturation-rtl check-saturation-netlist check-saturation-cases

check-saturation-rtl:
	python3 tests/saturation/run.py --sources rtl --top $(TOP) --revision $(SATURATION_REVISION) \
		--out $(SATURATION_BUILD)/rtl
	python3 tests/saturation/run.py --sources rtl --top $(TOP) --revision $(SATURATION_REVISION) \
		--out $(SATURATION_BUILD)/rtl_x -- $(SIMULATE) --top saturation_tb -f

check-saturation-netlist:
	python3 tests/saturation/run.py --netlist $(SATURATION_NETLIST) --top $(TOP) --revision $(SATURATION_REVISION) \
		--out $(SATURATION_BUILD)/netlist
	python3 tests/saturation/run.py --netlist $(SATURATION_NETLIST) --top $(TOP) --revision $(SATURATION_REVISION) \
		--out $(SATURATION_BUILD)/netlist_x -- $(SIMULATE) --top saturation_tb -f

check-saturation-cases:
	rm -rf $(SATURATION_BUILD)/base_rtl && mkdir -p $(SATURATION_BUILD)/base_rtl
	cp rtl/*.v $(SATURATION_BUILD)/base_rtl/ && cp $(BASE_RTL_DIR)/*.v $(SATURATION_BUILD)/base_rtl/
	! python3 tests/saturation/run.py --sources $(SATURATION_BUILD)/base_rtl --top $(TOP) --revision 0 --pins-only \
		--out $(SATURATION_BUILD)/base > $(SATURATION_BUILD)/base.log 2>&1
	grep -q 'ERROR SAT_A alone after the first channel A event: read 0x00000000 from 0x007' \
		$(SATURATION_BUILD)/base/run1.log
	! grep ' ERROR ' $(SATURATION_BUILD)/base/run1.log | grep -v 'from 0x00[27]'
	@echo "saturation cases: the base's RTL failed, on SAT_CHANNEL and STATUS reads only"
