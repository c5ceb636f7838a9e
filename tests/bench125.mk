BENCH125_BUILD ?= build/bench125
BENCH125_RUNS := workload latency bands frames host resets scan
BENCH125_PERIOD_NS := 8
BENCH125_VECTORS ?= tests/cases/bench125
BENCH125_JOBS ?= 4
PDK_ROOT ?= /opt/pdk

BENCH125_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH125_MODELS := $(BENCH125_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH125_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH125_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(BENCH125_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(BENCH125_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(BENCH125_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH125_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(BENCH125_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH125_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

BENCH125_RTL := $(shell python3 -c \
	"import json; print(' '.join(json.load(open('designs/lacewing_125.json'))['files']))")
BENCH125_BENCH := tb/lacewing_tb.sv tb/lacewing_tb_runs.sv
BENCH125_BIN := $(BENCH125_BUILD)/obj/Vlacewing_tb

.PHONY: bench-125 bench-125-case

# The C++ is compiled at -O1, which builds in about 90 s instead of 150 s with runs no slower.
$(BENCH125_BIN): $(BENCH125_RTL) $(BENCH125_BENCH) $(BENCH125_MODELS) designs/lacewing_125.json
	mkdir -p $(BENCH125_BUILD)
	verilator --binary --timing -j $(BENCH125_JOBS) --timescale 1ns/1ps -DFUNCTIONAL \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module lacewing_tb -Mdir $(BENCH125_BUILD)/obj -I. \
		$(BENCH125_MODELS) $(BENCH125_RTL) tb/lacewing_tb.sv \
		> $(BENCH125_BUILD)/build.log 2>&1 || (tail -30 $(BENCH125_BUILD)/build.log; exit 1)

# RUN FOLDERS
# The bench reads tests/cases/bench/NAME.hex from the folder it runs in. Each run
# folder links that path to a vector set, so that the locked bench stays as it is.
# $(1) folder name, $(2) vector folder, $(3) runs
define bench125_runs
	rm -rf $(BENCH125_BUILD)/$(1)
	mkdir -p $(BENCH125_BUILD)/$(1)/tests/cases
	ln -s $(abspath $(2)) $(BENCH125_BUILD)/$(1)/tests/cases/bench
	printf '%s\n' $(3) | xargs -P $(BENCH125_JOBS) -I RUN sh -c \
		'cd $(BENCH125_BUILD)/$(1) && timeout 120 $(abspath $(BENCH125_BIN)) +test=RUN \
		+period_ns=$(BENCH125_PERIOD_NS) > RUN.log 2>&1; echo "$$?" > RUN.status'
endef

# Each run must end with BENCH PASS at 8 ns. The simulator's own closing lines start
# with "- " and are skipped. A crash, a time-out or any other ending fails the target.
bench-125: $(BENCH125_BIN)
	$(call bench125_runs,run,$(BENCH125_VECTORS),$(BENCH125_RUNS))
	status=0; \
	for run in $(BENCH125_RUNS); do \
		log=$(BENCH125_BUILD)/run/$$run.log; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$(cat $(BENCH125_BUILD)/run/$$run.status)" = 0 ] && [ "$$last" = "BENCH PASS" ] && \
				grep -q 'adc_clk period $(BENCH125_PERIOD_NS).000 ns' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "bench-125 $$run: BENCH PASS"; \
			grep '^FIGURE' $$log | sed "s/^/bench-125 $$run: /"; \
		else \
			echo "bench-125 $$run: FAIL ($$last)"; \
			grep -m 10 ERROR $$log; \
			status=1; \
		fi; \
	done; \
	exit $$status

# BAD CASE
# The locked vectors place every single-word write 190 edges after it opens, as at
# 10 ns. At 8 ns the frame takes 238 edges, so the runs with timed writes or a host
# core reset must fail on the stream, and the target passes only if they do.
BENCH125_CASE_RUNS := workload latency resets
BENCH125_CASE_VECTORS ?= tests/cases/bench

bench-125-case: $(BENCH125_BIN)
	$(call bench125_runs,case,$(BENCH125_CASE_VECTORS),$(BENCH125_CASE_RUNS))
	status=0; \
	for run in $(BENCH125_CASE_RUNS); do \
		log=$(BENCH125_BUILD)/case/$$run.log; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		miss=$$(grep -m 1 'stream matches none of' $$log | sed 's/^[0-9]* ERROR //'); \
		if [ "$$(cat $(BENCH125_BUILD)/case/$$run.status)" = 0 ] && [ "$$last" = "BENCH FAIL" ] && [ -n "$$miss" ]; then \
			echo "bench-125-case $$run: BENCH FAIL with the 10 ns vectors, as it must ($$miss)"; \
		else \
			echo "bench-125-case $$run: did not fail on the stream ($$last)"; \
			status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "bench-125-case: the 8 ns bench rejects the 10 ns vectors"; fi; \
	exit $$status
