# Skopelos-ED build: model, simulation, synthesis, layout and sign-off.
# Tool-specific recipes live in the make includes under tools/.

SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/skopelos_ed.toml

.PHONY: all ci signoff-ci signoff equiv-placed verify-placed check-floorplan-final handoff-all bump-sources \
  check-bump-sources

all: synth

include model/model.mk
include tb/tb.mk
include tools/synth.mk
include tools/equiv.mk
include tools/pnr.mk
include tools/route.mk
include tools/verify.mk
include tools/handoff.mk

# SIGN-OFF
# Lock, design description and every bench run on the RTL.
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CI_JOBS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CI_JOBS ?= 6

# The whole design from its sources: layout to GDS, the sign-off's extraction
# that drives the ECO round, the netlist simulations and target checks on the
# final design, then every check of the sign-off command.
signoff:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory gds
	-$(MAKE) --no-print-directory signoff-parasitics
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory scan-chains
	rm -f $(BUILD)/own_checks_failed
	$(MAKE) --no-print-directory -k verify check-floorplan-final || touch $(BUILD)/own_checks_failed
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff
	test ! -e $(BUILD)/own_checks_failed

# The whole sign-off of this block needs up to 36 GB on eight cores.
SIGNOFF_JOBS ?= 8

check-floorplan-final:
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/final.def --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# Feed points of the bump array for the static IR check, from the M9 straps
# of the placed design. The committed copy must match the layout it judges.
BUMP_SOURCES_OPTIONS := --pitch 50 --pad 16 --step 2

bump-sources: $(PNR_DIR)/5_place.def
	python3 scripts/power_sources.py --def $< $(BUMP_SOURCES_OPTIONS) --output scripts/bump_sources.toml

check-bump-sources: $(PNR_DIR)/5_place.def
	python3 scripts/power_sources.py --def $< $(BUMP_SOURCES_OPTIONS) --output $(PNR_DIR)/bump_sources.toml
	diff <(tail -n +2 scripts/bump_sources.toml) <(tail -n +2 $(PNR_DIR)/bump_sources.toml)

# Hand-off views of the routed design.
handoff-all: gds
	$(MAKE) --no-print-directory handoff

# CI
ci:
	bash scripts/ci.sh

# Equivalence of the placed netlist with the RTL.
equiv-placed: place
	$(MAKE) --no-print-directory equiv NETLIST=$(PNR_DIR)/5_place.v

# Netlist simulations and target checks on the placed design, for CI.
verify-placed: place
	$(MAKE) --no-print-directory scan-chains SCAN_CHAINS_DEF=$(PNR_DIR)/5_place.def
	$(MAKE) --no-print-directory verify-scan verify-bist verify-vt verify-scan-wire \
	  VERIFY_NETLIST=$(PNR_DIR)/5_place.v VERIFY_DEF=$(PNR_DIR)/5_place.def
