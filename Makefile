# Lacewing-PNA build: sources, bench, layout stages, own checks and sign-off.

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PDK_ROOT
SIGNOFF := signoff

# The four-band chip by default; DESIGN=lacewing5 builds and signs off the five-band derivative.
DESIGN ?= lacewing
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: all test bench early checks-layout own-checks signoff clean-build
.PHONY: pinout eco-compare eco-compare-cases derived-top

all: place

include tools/flow.mk
include flow/finish.mk
include flow/metal.mk
include tools/checks.mk
include tests/bench3.mk
include tests/bench125.mk
include tests/gain.mk

# DERIVATIVE TOP
# rtl/lacewing5.v is written from rtl/lacewing.v and must match it.
derived-top:
	python3 scripts/derive_top.py --check

# SOURCES AND BENCH
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(LACEWING_BUILD)/placed.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LACEWING_BUILD)/placed.def

# LANDING CHECK
# For each chip, sources and bench first, then the flow through placement with
# its equivalence, early sign-off and the floorplan and scan rules. The
# derivative's bench also runs at three bands, and the locked bench file on
# the speed grade's vectors for 8 ns with its bad case, beside the four-band
# chip's checks, with which they share no file. Then the host unit test, the
# saturation bench on the RTL, the XOR's, the patch script's and the TopMetal2
# space check's cases, the window gain bench on the RTL and on its bad case,
# and the metal patch of the four-band chip derived and mapped on its placed base.
.PHONY: test-chip-lacewing test-chip-lacewing5 test-chip-lacewing_125 derived-bench bench-125-checks

test: derived-top derived-bench
	$(MAKE) -j 4 --output-sync=target test-chip-lacewing bench-3 test-chip-lacewing_125 bench-125-checks host-unit \
		xor-cases-small eco-patch-cases saturation-rtl tm2-space-cases gain-bench gain-cases
	$(MAKE) test-chip-lacewing5
	$(MAKE) metal-patch-placed

.PHONY: saturation-rtl
saturation-rtl:
	$(MAKE) -j 1 check-saturation-rtl
	$(MAKE) -j 1 check-saturation-cases

test-chip-lacewing test-chip-lacewing5 test-chip-lacewing_125: test-chip-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage
	$(MAKE) -j 1 flow-ci DESIGN=$*
	$(MAKE) -j 1 early DESIGN=$*

bench-125-checks:
	$(MAKE) -j 1 bench-125
	$(MAKE) -j 1 bench-125-case

# HOST UNIT TEST
# The host block alone, on the RTL and on each bad case, which must fail, and
# on the base's RTL at revision 0, where the SAT_CHANNEL cases change nothing.
HOST_BASE_CASES := tests/cases/host/host_access.refused_on_ack.sed tests/cases/host/host_regs.band0_scale_every_write.sed \
	tests/cases/host/host_regs.revision_not_read.sed

.PHONY: host-unit
host-unit:
	HOST_BUILD=build/host/unit tests/units/host/run.sh
	HOST_BUILD=build/host/cases tests/units/host/run.sh tests/cases/host/*.sed
	rm -rf build/host/base_rtl && mkdir -p build/host/base_rtl
	cp rtl/*.v build/host/base_rtl/ && cp $(BASE_RTL_DIR)/*.v build/host/base_rtl/
	HOST_RTL=build/host/base_rtl HOST_REVISION=0 HOST_BUILD=build/host/base tests/units/host/run.sh
	HOST_RTL=build/host/base_rtl HOST_REVISION=0 HOST_BUILD=build/host/base_cases \
		tests/units/host/run.sh $(HOST_BASE_CASES)

# METAL PATCH CASES
# The patch script on a small chip: the good case, then bases it must refuse
# (no spare flop, no spare within reach, a register with a preset) and a
# broken patch that its check must find.
ECO_PATCH_CASES := build/eco_patch_cases
ECO_PATCH := python3 scripts/eco_patch.py --mode-port= --work $(ECO_PATCH_CASES)/work

.PHONY: eco-patch-cases metal-patch-placed
eco-patch-cases:
	python3 tests/cases/eco_patch/make_cases.py $(ECO_PATCH_CASES)
	$(ECO_PATCH) --base-def $(ECO_PATCH_CASES)/base.def --new-netlist $(ECO_PATCH_CASES)/new.v \
		--json $(ECO_PATCH_CASES)/patch.json > $(ECO_PATCH_CASES)/good.log
	! $(ECO_PATCH) --base-def $(ECO_PATCH_CASES)/no_flop.def --new-netlist $(ECO_PATCH_CASES)/new.v \
		> $(ECO_PATCH_CASES)/no_flop.log
	grep 'need a spare flop' $(ECO_PATCH_CASES)/no_flop.log
	! $(ECO_PATCH) --base-def $(ECO_PATCH_CASES)/far.def --new-netlist $(ECO_PATCH_CASES)/new.v > $(ECO_PATCH_CASES)/far.log
	grep 'no free spare within' $(ECO_PATCH_CASES)/far.log
	! $(ECO_PATCH) --base-def $(ECO_PATCH_CASES)/base.def --new-netlist $(ECO_PATCH_CASES)/preset.v \
		> $(ECO_PATCH_CASES)/preset.log
	grep 'has a preset' $(ECO_PATCH_CASES)/preset.log
	python3 tests/cases/eco_patch/make_cases.py $(ECO_PATCH_CASES) --break
	! $(ECO_PATCH) --base-def $(ECO_PATCH_CASES)/base.def --new-netlist $(ECO_PATCH_CASES)/new.v \
		--check $(ECO_PATCH_CASES)/broken.json > $(ECO_PATCH_CASES)/broken.log
	grep 'differs: r_first' $(ECO_PATCH_CASES)/broken.log
	awk '/^NETS/ {f = 1; next} /^END NETS/ {f = 0} f && $$1 == "-" {print $$2, "5.000 10.00 sg13g2_and2_1"}' \
		$(ECO_PATCH_CASES)/base.def > $(ECO_PATCH_CASES)/slack_loose.txt
	sed 's/ 5.000 / 0.050 /' $(ECO_PATCH_CASES)/slack_loose.txt > $(ECO_PATCH_CASES)/slack_tight.txt
	head -n 1 $(ECO_PATCH_CASES)/slack_loose.txt > $(ECO_PATCH_CASES)/slack_short.txt
	$(ECO_PATCH) --base-def $(ECO_PATCH_CASES)/base.def --new-netlist $(ECO_PATCH_CASES)/new.v \
		--slack $(ECO_PATCH_CASES)/slack_loose.txt --report $(ECO_PATCH_CASES)/loose.txt > $(ECO_PATCH_CASES)/loose.log
	grep -A 2 'CUTS REFUSED' $(ECO_PATCH_CASES)/loose.txt | grep -x '  none'
	$(ECO_PATCH) --base-def $(ECO_PATCH_CASES)/base.def --new-netlist $(ECO_PATCH_CASES)/new.v \
		--slack $(ECO_PATCH_CASES)/slack_tight.txt --report $(ECO_PATCH_CASES)/tight.txt > $(ECO_PATCH_CASES)/tight.log
	grep 'round 1: timing: n_and has 0.050 ns of slack' $(ECO_PATCH_CASES)/tight.txt
	grep 'check of the patched base: 10 of 10 points equal' $(ECO_PATCH_CASES)/tight.log
	! $(ECO_PATCH) --base-def $(ECO_PATCH_CASES)/base.def --new-netlist $(ECO_PATCH_CASES)/new.v \
		--slack $(ECO_PATCH_CASES)/slack_short.txt > $(ECO_PATCH_CASES)/short.log
	grep 'slack file lists no driver of' $(ECO_PATCH_CASES)/short.log
	@echo "ECO patch cases: the good case passed and every bad case was refused"

# The patch derived from the current RTL's netlist and mapped on the placed
# base, which has its spares but no clock tree yet, so the new flops keep the
# core clock's root net.
metal-patch-placed: $(LACEWING_BUILD)/placed.def
	$(MAKE) --no-print-directory synth METAL=1
	mkdir -p $(LACEWING_BUILD)/metal
	python3 scripts/eco_patch.py --base-def $(LACEWING_BUILD)/placed.def --new-netlist $(LACEWING_BUILD)/metal/synth.v \
		--work $(LACEWING_BUILD)/metal/patch_placed --json $(LACEWING_BUILD)/metal/patch_placed.json \
		--report $(LACEWING_BUILD)/metal/patch_placed.txt > $(LACEWING_BUILD)/metal/patch_placed.log 2>&1 \
		|| (tail -20 $(LACEWING_BUILD)/metal/patch_placed.log; exit 1)
	grep -E '^(Result|Points compared)' $(LACEWING_BUILD)/metal/patch_placed.txt

# SPEED GRADE BENCH
# tb/lacewing_125_tb.sv is written from the locked bench and must match it.
derived-bench:
	python3 scripts/derive_bench.py --check

# PROJECT LAYOUT CHECKS
# They read the files of the last whole sign-off run.
SIGNOFF_OUT := build/signoff/$(DESIGN)

# The trunk's RMS current follows the chip's adc_clk frequency.
ifeq ($(DESIGN),lacewing_125)
CLOCK_HZ := 125e6
else
CLOCK_HZ := 100e6
endif

ifeq ($(DESIGN)-$(METAL),lacewing-)
SUPPLY_EM_OUT := build/supply_em
PINOUT_DOC := doc/pinout.rst
PINOUT_TITLE := Lacewing-PNA pinout
else
SUPPLY_EM_OUT := $(LACEWING_BUILD)/supply_em
PINOUT_DOC := doc/pinout_$(DESIGN).rst
PINOUT_TITLE := Lacewing-PNA $(DESIGN) pinout
endif

checks-layout:
	status=0; \
	python3 scripts/supply_em.py --ir-dir $(SIGNOFF_OUT)/ir --def $(SIGNOFF_OUT)/layout/final.def --out $(SUPPLY_EM_OUT) || status=1; \
	python3 scripts/clock_trunk.py --def $(SIGNOFF_OUT)/layout/final.def \
		--spef $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef --frequency $(CLOCK_HZ) || status=1; \
	PDK_ROOT=$(PDK_ROOT) python3 scripts/check_floorplan.py --def $(LACEWING_BUILD)/6_final.def --stage final \
		--config $(FLOW_CONFIG) || status=1; \
	exit $$status

# Scan flush and four-state runs on the final netlist, then the layout checks,
# the hand-off views against the DEF and sign-off, and the pinout against the documents.
own-checks:
	status=0; \
	$(MAKE) equivalence-final || status=1; \
	$(MAKE) check-scan SCAN_NETLIST=$(LACEWING_BUILD)/6_final.v || status=1; \
	$(MAKE) check-xprop-rtl || status=1; \
	$(MAKE) check-xprop-netlist XPROP_NETLIST=$(LACEWING_BUILD)/6_final.v || status=1; \
	$(MAKE) checks-layout || status=1; \
	$(MAKE) tm2-space || status=1; \
	$(MAKE) check-views || status=1; \
	python3 scripts/pinout.py --def $(LACEWING_BUILD)/6_final.def || status=1; \
	$(MAKE) eco-compare || status=1; \
	exit $$status

# PINOUT
# The DEF is read as it stands and is no prerequisite, so that a pinout never starts a layout run.
pinout:
	python3 scripts/pinout.py --def $(LACEWING_BUILD)/6_final.def --out $(PINOUT_DOC) \
		--title "$(PINOUT_TITLE)" --command "make pinout$(if $(filter-out lacewing,$(DESIGN)), DESIGN=$(DESIGN))"

# METAL-ONLY TRUNK VIA AND RING SPACE STAGES
# Each stage's input and output databases must hold the same components, pins,
# connections and shapes below Metal1. The changed shapes of each metal and via
# layer are counted.
eco-compare: $(LACEWING_BUILD)/5_6_rings.odb $(ECO_BUILD)/5_route.def $(ECO_BUILD)/5_5_trunk.def \
		$(ECO_BUILD)/5_6_rings.def
	python3 scripts/eco_compare.py --before $(ECO_BUILD)/5_route.def --after $(ECO_BUILD)/5_5_trunk.def
	python3 scripts/eco_compare.py --before $(ECO_BUILD)/5_5_trunk.def --after $(ECO_BUILD)/5_6_rings.def

# Each bad case must fail for its own reason.
ECO_CASES := $(ECO_BUILD)/cases
ECO_CASE := python3 scripts/eco_compare.py --before $(ECO_CASES)/before.def --after $(ECO_CASES)

eco-compare-cases:
	python3 tests/cases/eco/make_cases.py $(ECO_CASES)
	$(ECO_CASE)/good.def
	! $(ECO_CASE)/moved.def > $(ECO_CASES)/moved.log
	grep 'moved u_second' $(ECO_CASES)/moved.log
	! $(ECO_CASE)/flipped.def > $(ECO_CASES)/flipped.log
	grep 'flipped u_second' $(ECO_CASES)/flipped.log
	! $(ECO_CASE)/remastered.def > $(ECO_CASES)/remastered.log
	grep 'remastered u_first' $(ECO_CASES)/remastered.log
	! $(ECO_CASE)/base.def > $(ECO_CASES)/base.log
	grep 'added on GatPoly' $(ECO_CASES)/base.log
	! $(ECO_CASE)/port.def > $(ECO_CASES)/port.log
	grep 'pin clk_in changed' $(ECO_CASES)/port.log
	! $(ECO_CASE)/rewired.def > $(ECO_CASES)/rewired.log
	grep 'net clk_in connects other pins' $(ECO_CASES)/rewired.log
	! $(ECO_CASE)/unknown_via.def > $(ECO_CASES)/unknown_via.log
	grep 'via Via2_DC9X is defined neither' $(ECO_CASES)/unknown_via.log
	@echo "ECO compare cases: the good case passed and every bad case failed"

# METAL-ONLY GDS COMPARISON
# Every layer but Metal1 to Metal5 and Via1 to Via4, with their pins, labels and
# fill, must XOR to nothing between the base chip and the changed one. The
# GDS files are read as they stand and are no prerequisites, so that a
# comparison never starts a layout run.
.PHONY: xor xor-cases xor-cases-small

XOR_BASE ?= $(BASE_BUILD)/6_final.gds
XOR_CHANGED ?= $(LACEWING_BUILD)/6_final.gds
XOR_THREADS := 4
GDS_XOR := $(PYTHON_EXE) scripts/gds_xor.py --threads $(XOR_THREADS)

xor:
	$(GDS_XOR) $(XOR_BASE) $(XOR_CHANGED)

# The good cases must pass, and each bad case must fail for its own reason.
XOR_CASES ?= $(CHECKS_BUILD)/xor
XOR_CASE_BASE ?= $(LACEWING_BUILD)/6_final.gds
XOR_CASE := $(PYTHON_EXE) tests/cases/xor/make_case.py --gds $(XOR_CASE_BASE)

xor-cases:
	mkdir -p $(XOR_CASES)
	$(XOR_CASE) --case added_metal3 --out $(XOR_CASES)/added_metal3.gds
	$(XOR_CASE) --case moved_cell --out $(XOR_CASES)/moved_cell.gds
	$(XOR_CASE) --case removed_topmetal1 --out $(XOR_CASES)/removed_topmetal1.gds
	$(GDS_XOR) $(XOR_CASE_BASE) $(XOR_CASE_BASE) > $(XOR_CASES)/same.log \
		|| (tail -20 $(XOR_CASES)/same.log; exit 1)
	$(GDS_XOR) $(XOR_CASE_BASE) $(XOR_CASES)/added_metal3.gds > $(XOR_CASES)/added_metal3.log \
		|| (tail -20 $(XOR_CASES)/added_metal3.log; exit 1)
	awk '$$1 == "Metal3.drawing" && $$4 == $$3 + 1' $(XOR_CASES)/added_metal3.log | grep 'not compared$$'
	! $(GDS_XOR) $(XOR_CASE_BASE) $(XOR_CASES)/moved_cell.gds > $(XOR_CASES)/moved_cell.log
	grep -E '^gds_xor: FAIL, .* differ: .*Activ\.drawing 1/0, .*GatPoly\.drawing 5/0, .*Cont\.drawing 6/0' \
		$(XOR_CASES)/moved_cell.log
	! $(GDS_XOR) $(XOR_CASE_BASE) $(XOR_CASES)/removed_topmetal1.gds > $(XOR_CASES)/removed_topmetal1.log
	grep -E '^gds_xor: FAIL, 1 of [0-9]+ compared layers differ: TopMetal1\.drawing 126/0 \(' \
		$(XOR_CASES)/removed_topmetal1.log
	@echo "GDS XOR cases: both good cases passed and both bad cases failed"

# TOPMETAL2 WIDE-LINE SPACE CASES
# Both bad cases must fail on the rule, and the three cases just outside it must pass.
TM2_CASES := build/tm2_cases
TM2_SPACE := $(PYTHON_EXE) scripts/tm2_space.py

.PHONY: tm2-space-cases
tm2-space-cases:
	$(PYTHON_EXE) tests/cases/tm2/make_cases.py --out $(TM2_CASES)
	for case in spaced short narrow; do $(TM2_SPACE) $(TM2_CASES)/$$case.gds || exit 1; done
	! $(TM2_SPACE) $(TM2_CASES)/rings.gds > $(TM2_CASES)/rings.log
	grep -x 'TM2.bR at (50.00, 10.50): space 3.000 um over 100.0 um' $(TM2_CASES)/rings.log
	! $(TM2_SPACE) $(TM2_CASES)/wide_beside_narrow.gds > $(TM2_CASES)/wide_beside_narrow.log
	grep -x 'TM2.bR at (25.50, 11.45): space 4.900 um over 51.0 um' $(TM2_CASES)/wide_beside_narrow.log
	@echo "TopMetal2 space cases: the three good cases passed and both bad cases failed"

# The same cases on a small chip of the kit's cells, for the landing check.
xor-cases-small:
	mkdir -p build/xor_small
	$(PYTHON_EXE) tests/cases/xor/make_small.py --out build/xor_small/small.gds
	$(MAKE) --no-print-directory xor-cases XOR_CASE_BASE=build/xor_small/small.gds XOR_CASES=build/xor_small

# FULL SIGN-OFF
# Every stage from the sources to the GDS, the sign-off command and the project's own checks.
# The base layout of release 1.4 from its RTL, the metal change on it, the
# sign-off command on the change and the own checks, with those of the change.
signoff:
	$(MAKE) base
	$(MAKE) metal METAL=1
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) own-checks METAL=1 || status=1; \
	$(MAKE) metal-checks METAL=1 || status=1; \
	exit $$status

# METAL CHANGE CHECKS
# The XOR of the change against its base and the XOR's bad cases on the base,
# and the saturation bench on the change's final netlist.
.PHONY: metal-checks
metal-checks:
	status=0; \
	$(MAKE) xor || status=1; \
	$(MAKE) xor-cases XOR_CASE_BASE=$(BASE_BUILD)/6_final.gds || status=1; \
	$(MAKE) check-saturation-netlist SATURATION_NETLIST=$(LACEWING_BUILD)/6_final.v || status=1; \
	exit $$status

clean-build:
	rm -rf build/$(DESIGN) build/signoff/$(DESIGN)
