GAIN_BUILD ?= build/gain
GAIN_JOBS ?= 4
PDK_ROOT ?= /opt/pdk

GAIN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GAIN_MODELS := $(GAIN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(GAIN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(GAIN_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(GAIN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(GAIN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(GAIN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(GAIN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(GAIN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(GAIN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

GAIN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
GAIN_BENCH := tb/lacewing_gain_tb.sv
GAIN_VECTORS := tests/cases/gain/gain.hex
GAIN_CASES := tests/cases/gain/xform.window_shift_3bits.sed

.PHONY: gain-bench gain-cases

# BUILD AND RUN
# gain_build takes the RTL folder that stands in for rtl/ and the build
# folder, and gain_run the build folder. The bench reads its vectors from the
# project root, so it runs there. The status file holds the simulator's exit
# code, which a crash or the time-out makes non-zero.
define gain_build
	verilator --binary --timing -j $(GAIN_JOBS) --timescale 1ns/1ps -DFUNCTIONAL \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
		--top-module lacewing_gain_tb -Mdir $(2)/obj -I. \
		$(GAIN_MODELS) $(patsubst rtl/%,$(1)/%,$(GAIN_RTL)) $(GAIN_BENCH) \
		> $(2)/build.log 2>&1
endef

define gain_run
	timeout 120 $(1)/obj/Vlacewing_gain_tb +seed=1 +period_ns=10 > $(1)/run.log 2>&1; echo "$$?" > $(1)/run.status
endef

# RTL
# The run must end with BENCH PASS. The simulator's own closing lines start
# with "- " and are skipped.
$(GAIN_BUILD)/rtl/obj/Vlacewing_gain_tb: $(GAIN_RTL) $(GAIN_BENCH) $(GAIN_MODELS)
	mkdir -p $(GAIN_BUILD)/rtl
	$(call gain_build,rtl,$(GAIN_BUILD)/rtl) || (tail -30 $(GAIN_BUILD)/rtl/build.log; exit 1)

gain-bench: $(GAIN_BUILD)/rtl/obj/Vlacewing_gain_tb $(GAIN_VECTORS)
	$(call gain_run,$(GAIN_BUILD)/rtl)
	last=$$(grep -v '^- ' $(GAIN_BUILD)/rtl/run.log | tail -n 1); \
	if [ "$$(cat $(GAIN_BUILD)/rtl/run.status)" = 0 ] && [ "$$last" = "BENCH PASS" ] && \
			! grep -q 'BENCH FAIL' $(GAIN_BUILD)/rtl/run.log; then \
		grep '^run gain' $(GAIN_BUILD)/rtl/run.log; \
		echo "gain-bench: BENCH PASS"; \
	else \
		grep -m 10 ERROR $(GAIN_BUILD)/rtl/run.log; \
		echo "gain-bench: FAIL ($$last)"; \
		exit 1; \
	fi

# BAD CASES
# Each sed script is applied to a copy of rtl/ in the file that the first part
# of its name gives. The bench must build, run to its end and fail on the sums,
# so a crash, a time-out, a missing file or a script that changes nothing
# fails the target.
gain-cases: $(GAIN_CASES) $(GAIN_RTL) $(GAIN_BENCH) $(GAIN_MODELS) $(GAIN_VECTORS)
	status=0; \
	for case in $(GAIN_CASES); do \
		name=$$(basename $$case .sed); \
		target=$$(echo $$name | cut -d. -f1).v; \
		out=$(GAIN_BUILD)/cases/$$name; \
		rm -rf $$out && mkdir -p $$out/rtl && cp rtl/*.v $$out/rtl/ || { status=1; continue; }; \
		if [ ! -f $$out/rtl/$$target ]; then \
			echo "gain-cases $$name: $$target is not in rtl/"; status=1; continue; \
		fi; \
		sed -i -f $$case $$out/rtl/$$target || { status=1; continue; }; \
		if cmp -s $$out/rtl/$$target rtl/$$target; then \
			echo "gain-cases $$name: the script changes nothing in $$target"; status=1; continue; \
		fi; \
		if ! $(call gain_build,$$out/rtl,$$out); then \
			tail -30 $$out/build.log; \
			echo "gain-cases $$name: the build failed"; status=1; continue; \
		fi; \
		$(call gain_run,$$out); \
		last=$$(grep -v '^- ' $$out/run.log | tail -n 1); \
		miss=$$(grep -m 1 'words differ from the model' $$out/run.log | sed 's/^[0-9]* ERROR //'); \
		if [ "$$(cat $$out/run.status)" = 0 ] && [ "$$last" = "BENCH FAIL" ] && [ -n "$$miss" ]; then \
			echo "gain-cases $$name: BENCH FAIL, as it must ($$miss)"; \
		else \
			echo "gain-cases $$name: not failed on the sums ($$last)"; \
			grep -m 10 ERROR $$out/run.log; \
			status=1; \
		fi; \
	done; \
	exit $$status
