# The derivative's testbench on a three-band build of its top, from the project root.

BENCH3_BUILD ?= build/bench3
BENCH3_TOP ?= $(BENCH3_BUILD)/lacewing5.v
BENCH3_RUNS := workload latency bands frames host resets scan
BENCH3_JOBS ?= 4
PDK_ROOT ?= /opt/pdk

BENCH3_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH3_MODELS := $(BENCH3_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH3_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH3_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(BENCH3_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(BENCH3_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(BENCH3_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH3_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(BENCH3_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH3_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The design's RTL with the three-band top in place of rtl/lacewing5.v.
BENCH3_RTL := $(filter-out rtl/lacewing5.v,$(shell python3 -c \
	"import json; print(' '.join(json.load(open('designs/lacewing5.json'))['files']))"))
BENCH3_BENCH := tb/lacewing5_tb.sv tb/lacewing5_tb_runs.sv

.PHONY: bench-3

$(BENCH3_BUILD)/lacewing5.v: rtl/lacewing.v scripts/derive_top.py
	mkdir -p $(BENCH3_BUILD)
	python3 scripts/derive_top.py --bands 3 --out $@

$(BENCH3_BUILD)/obj/Vlacewing5_tb: $(BENCH3_TOP) $(BENCH3_RTL) $(BENCH3_BENCH) $(BENCH3_MODELS)
	mkdir -p $(BENCH3_BUILD)
	verilator --binary --timing -j $(BENCH3_JOBS) --timescale 1ns/1ps -DFUNCTIONAL \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
		--top-module lacewing5_tb -Mdir $(BENCH3_BUILD)/obj -I. \
		$(BENCH3_MODELS) $(BENCH3_RTL) $(BENCH3_TOP) tb/lacewing5_tb.sv \
		> $(BENCH3_BUILD)/build.log 2>&1 || (tail -30 $(BENCH3_BUILD)/build.log; exit 1)

# Each run must end with BENCH PASS. The simulator's own closing lines start with "- " and are
# skipped. A run that crashes, times out or ends otherwise fails the target.
bench-3: $(BENCH3_BUILD)/obj/Vlacewing5_tb
	printf '%s\n' $(BENCH3_RUNS) | xargs -P $(BENCH3_JOBS) -I RUN sh -c \
		'timeout 300 $(BENCH3_BUILD)/obj/Vlacewing5_tb +test=RUN +bands=3 +period_ns=10 \
		> $(BENCH3_BUILD)/RUN.log 2>&1; echo "$$?" > $(BENCH3_BUILD)/RUN.status'
	status=0; \
	for run in $(BENCH3_RUNS); do \
		last=$$(grep -v '^- ' $(BENCH3_BUILD)/$$run.log | tail -n 1); \
		if [ "$$(cat $(BENCH3_BUILD)/$$run.status)" = 0 ] && [ "$$last" = "BENCH PASS" ] && \
				! grep -q 'BENCH FAIL' $(BENCH3_BUILD)/$$run.log; then \
			echo "bench-3 $$run: BENCH PASS"; \
		else \
			echo "bench-3 $$run: FAIL ($$last)"; \
			grep -m 10 ERROR $(BENCH3_BUILD)/$$run.log; \
			status=1; \
		fi; \
	done; \
	exit $$status
