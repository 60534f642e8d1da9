# Skopelos-ED build: model, simulation, synthesis, layout and sign-off.
# Tool-specific recipes live in the make includes under tools/.

SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/skopelos_ed.toml

.PHONY: all ci signoff-ci signoff equiv-placed verify-placed check-floorplan-final bump-sources \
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

# HAND-OFF
# Every view of the routed design in one folder: the layout tool's views
# (tools/handoff.mk), the standalone constraints of each mode and corner,
# and the scan chain definition. Each view is then read back by a tool other
# than the one that wrote it: KLayout (GDS, abstract), Yosys (netlists),
# OpenSTA (Liberty, SPEF, constraints) and the simulator, which flushes
# every chain of the chain definition through the handed-off netlist (make
# verify-scan). Logs and reports in $(HANDOFF_DIR)/checks.
HANDOFF_MODES := func shift bist
HANDOFF_JOBS ?= 5
HANDOFF_PATHS ?= 10
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME).$(mode).$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_NAME).chains
PYTHON_EXE ?= python3

.PHONY: handoff handoff-views handoff-all

handoff-all: gds
	$(MAKE) --no-print-directory handoff

handoff-views: $(HANDOFF_VIEWS)

# Standalone constraints of one mode and corner (stem MODE.CORNER), written
# from the project's constraints on the final netlist and its SPEF, then read
# on their own; both must give the same worst paths.
$(HANDOFF_NAME).%.sdc: $(HANDOFF_NAME).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME).$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) scripts/standalone_sdc.tcl \
  scripts/compare_standalone_sdc.py scripts/view_corners.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "handoff: standalone constraints $*, logs in $(HANDOFF_CHECKS)"
	@set -o pipefail; mode=$(word 1,$(subst ., ,$*)); corner=$(word 2,$(subst ., ,$*)); \
	export PLATFORM_DIR=$(PLATFORM_DIR) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=constraints/$$mode.sdc \
	  VIEW_NETLIST=$(HANDOFF_NAME).v VIEW_SPEF=$(HANDOFF_NAME).$$corner.spef VIEW_OUT=$@.new VIEW_PATHS=$(HANDOFF_PATHS); \
	VIEW_STEP=write sta -no_init -exit scripts/standalone_sdc.tcl > $(HANDOFF_CHECKS)/$*.project.log 2>&1 \
	  && VIEW_STEP=check sta -no_init -exit scripts/standalone_sdc.tcl > $(HANDOFF_CHECKS)/$*.standalone.log 2>&1 \
	  && python3 scripts/compare_standalone_sdc.py --project $(HANDOFF_CHECKS)/$*.project.log \
	    --standalone $(HANDOFF_CHECKS)/$*.standalone.log --label "$$mode $$corner" | tee $(HANDOFF_CHECKS)/$*.compare.txt \
	  && mv $@.new $@ \
	  || { rm -f $@.new; echo "handoff: the standalone constraints $* failed"; \
	    tail -5 $(HANDOFF_CHECKS)/$*.*.log; exit 1; }

$(HANDOFF_NAME).chains: $(HANDOFF_DEF) scripts/scan_chains.py flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/scan_chains.py --def $< --settings flow/settings.tcl --platform $(PLATFORM_DIR) --output $@

handoff:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@cmp -s $(HANDOFF_GDS) $(HANDOFF_NAME).gds || { echo "handoff: the GDS differs from $(HANDOFF_GDS)"; exit 1; }
	@mkdir -p $(HANDOFF_CHECKS)
	@set -o pipefail; VIEW_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_NAME).$(corner).lib)" \
	  VIEW_PINS=$(HANDOFF_CHECKS)/liberty.pins sta -no_init -exit scripts/readback_liberty.tcl 2>&1 \
	  | tee $(HANDOFF_CHECKS)/liberty.log | grep "^liberty\|^Error"
	@set -o pipefail; $(PYTHON_EXE) scripts/readback_layout.py --gds $(HANDOFF_NAME).gds \
	  --lef $(HANDOFF_NAME).abstract.lef --def $(HANDOFF_DEF) --liberty-pins $(HANDOFF_CHECKS)/liberty.pins \
	  | tee $(HANDOFF_CHECKS)/layout.txt
	@set -o pipefail; python3 scripts/readback_netlists.py --netlist $(HANDOFF_NAME).v \
	  --pg-netlist $(HANDOFF_NAME).pg.v | tee $(HANDOFF_CHECKS)/netlists.txt
	@for corner in $(HANDOFF_CORNERS); do echo "spef $$corner: $$(sed -n 's/^spef: //p' \
	  $(HANDOFF_CHECKS)/func.$$corner.standalone.log)"; done
	@cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(mode).$(corner).compare.txt))
	@$(MAKE) --no-print-directory verify-scan VERIFY_NETLIST=$(HANDOFF_NAME).v VERIFY_CHAINS=$(HANDOFF_NAME).chains \
	  VERIFY_DIR=$(HANDOFF_CHECKS)/simulation 2>&1 | tee $(HANDOFF_CHECKS)/chains.log | grep "^verify-scan: [SF]"; \
	  test $${PIPESTATUS[0]} -eq 0
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), each read back"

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
