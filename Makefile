# Lacewing-PNA build: sources, bench, layout stages, own checks and sign-off.

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PDK_ROOT
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/lacewing.toml

.PHONY: all test bench early checks-layout own-checks signoff clean-build
.PHONY: pinout eco-reference eco-compare

all: place

include tools/flow.mk
include flow/finish.mk
include tools/checks.mk

# SOURCES AND BENCH
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(LACEWING_BUILD)/placed.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LACEWING_BUILD)/placed.def

# LANDING CHECK
# Sources and bench first, then the flow through placement with its equivalence,
# early sign-off and the floorplan and scan rules.
test:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) flow-ci
	$(MAKE) early

# LAYOUT CHECKS OF OUR OWN
# They read the files of the last whole sign-off run.
SIGNOFF_OUT := build/signoff/lacewing

checks-layout:
	status=0; \
	python3 scripts/supply_em.py --ir-dir $(SIGNOFF_OUT)/ir --def $(SIGNOFF_OUT)/layout/final.def --out build/supply_em || status=1; \
	python3 scripts/clock_trunk.py --def $(SIGNOFF_OUT)/layout/final.def \
		--spef $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef || status=1; \
	PDK_ROOT=$(PDK_ROOT) python3 scripts/check_floorplan.py --def $(LACEWING_BUILD)/6_final.def --stage final \
		--config flow/config.mk || status=1; \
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
	$(MAKE) check-views || status=1; \
	python3 scripts/pinout.py --def $(LACEWING_BUILD)/6_final.def || status=1; \
	$(MAKE) eco-compare || status=1; \
	exit $$status

# PINOUT
# The DEF is read as it stands and is no prerequisite, so that a pinout never starts a layout run.
pinout:
	python3 scripts/pinout.py --def $(LACEWING_BUILD)/6_final.def --out doc/pinout.rst

# METAL-ONLY ECO AGAINST RELEASE 1.0
# Release 1.0 is built again from its commit in a work tree under build/, and
# the layout with the trunk vias is compared with it: the same placement and
# masters, and no XOR difference off the metal and via layers.
RELEASE_1_0 := 80827e5
REFERENCE := build/reference_1_0

eco-reference: $(REFERENCE)/build/lacewing/6_final.gds

$(REFERENCE)/build/lacewing/6_final.gds:
	rm -rf $(REFERENCE)
	git worktree prune
	git worktree add --detach $(REFERENCE) $(RELEASE_1_0)
	$(MAKE) -C $(REFERENCE) eco finish > $(REFERENCE).log 2>&1 || (tail -20 $(REFERENCE).log; exit 1)

eco-compare: $(REFERENCE)/build/lacewing/6_final.gds
	python3 scripts/eco_compare.py --ref-gds $(REFERENCE)/build/lacewing/6_final.gds \
		--gds $(LACEWING_BUILD)/6_final.gds --ref-def $(REFERENCE)/build/lacewing/6_final.def \
		--def $(LACEWING_BUILD)/6_final.def --threads 8

# FULL SIGN-OFF
# Every stage from the sources to the GDS, the sign-off command and our own checks.
signoff:
	$(MAKE) eco
	$(MAKE) finish
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean-build:
	rm -rf build/lacewing build/signoff
