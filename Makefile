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
# verify-scan). OpenSTA then times the netlist, the SPEF and the standalone
# constraints flat in every mode and corner, and the hand-off fails where the
# worst setup or hold slack differs from the sign-off's recorded figure by
# more than HANDOFF_TIMING_TOLERANCE ps (make handoff-timing). Logs and
# reports in $(HANDOFF_DIR)/checks.
HANDOFF_MODES := func shift bist
HANDOFF_JOBS ?= 5
HANDOFF_PATHS ?= 10
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME).$(mode).$(corner).sdc))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME).$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_NAME).chains
PYTHON_EXE ?= python3

# The sign-off's extraction of the final design, one SPEF per corner by the
# sign-off's corner names (make signoff writes it), and the sign-off's report
# with its recorded figures. Each hand-off corner and the sign-off corner it
# stands for, as scripts/view_corners.tcl pairs them.
HANDOFF_SPEF_DIR ?= $(BUILD)/signoff/parasitics
HANDOFF_SIGNOFF_REPORT ?= $(BUILD)/signoff/report.json
HANDOFF_SIGNOFF_CORNERS := slow=SS typical=TT fast=FF
HANDOFF_TIMING_TOLERANCE ?= 0.5
HANDOFF_TIMINGS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHECKS)/$(mode).$(corner).timing.log))

.PHONY: handoff handoff-views handoff-all handoff-timing

handoff-all: gds
	$(MAKE) --no-print-directory handoff

handoff-views: $(HANDOFF_VIEWS)

# Standalone constraints of one mode and corner (stem MODE.CORNER), written
# from the project's constraints on the final netlist and its SPEF, then read
# on their own; both must give the same worst paths. Port budgets count from
# the reference registers of the sign-off's effective constraints of that
# mode and corner.
HANDOFF_SIGNOFF_TIMING ?= $(BUILD)/signoff/timing

$(HANDOFF_NAME).%.sdc: $(HANDOFF_NAME).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME).$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) scripts/standalone_sdc.tcl \
  scripts/compare_standalone_sdc.py scripts/view_corners.tcl $(HANDOFF_SIGNOFF_REPORT)
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "handoff: standalone constraints $*, logs in $(HANDOFF_CHECKS)"
	@set -o pipefail; mode=$(word 1,$(subst ., ,$*)); corner=$(word 2,$(subst ., ,$*)); \
	signoff_corner=$$(for pair in $(HANDOFF_SIGNOFF_CORNERS); do [ "$${pair%=*}" = $$corner ] && echo $${pair#*=}; done); \
	export PLATFORM_DIR=$(PLATFORM_DIR) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=constraints/$$mode.sdc \
	  VIEW_NETLIST=$(HANDOFF_NAME).v VIEW_SPEF=$(HANDOFF_NAME).$$corner.spef VIEW_OUT=$@.new VIEW_PATHS=$(HANDOFF_PATHS) \
	  VIEW_REFERENCE_SDC=$(HANDOFF_SIGNOFF_TIMING)/$$mode/$$signoff_corner/effective.sdc; \
	VIEW_STEP=write sta -no_init -exit scripts/standalone_sdc.tcl > $(HANDOFF_CHECKS)/$*.project.log 2>&1 \
	  && VIEW_STEP=check sta -no_init -exit scripts/standalone_sdc.tcl > $(HANDOFF_CHECKS)/$*.standalone.log 2>&1 \
	  && python3 scripts/compare_standalone_sdc.py --project $(HANDOFF_CHECKS)/$*.project.log \
	    --standalone $(HANDOFF_CHECKS)/$*.standalone.log --label "$$mode $$corner" | tee $(HANDOFF_CHECKS)/$*.compare.txt \
	  && mv $@.new $@ \
	  || { rm -f $@.new; echo "handoff: the standalone constraints $* failed"; \
	    tail -5 $(HANDOFF_CHECKS)/$*.*.log; exit 1; }

# The hand-off SPEF of each corner: a copy of the sign-off's extraction at that
# corner. The Liberty views are written from it (tools/handoff.mk). Make stops
# with "No rule to make target" where the sign-off SPEF is missing.
define handoff_spef_rule
$(HANDOFF_NAME).$(1).spef: $(HANDOFF_SPEF_DIR)/$(2).spef
	@mkdir -p $(HANDOFF_DIR)
	cp $$< $$@.new && mv $$@.new $$@
endef
$(foreach pair,$(HANDOFF_SIGNOFF_CORNERS),$(eval $(call handoff_spef_rule,$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair))))))

# Flat timing of the hand-off views of one mode and corner (stem MODE.CORNER)
# in OpenSTA: the netlist, the corner's SPEF and the standalone constraints.
$(HANDOFF_CHECKS)/%.timing.log: $(HANDOFF_NAME).%.sdc $(HANDOFF_NAME).v $(HANDOFF_SPEFS) scripts/handoff_timing.tcl \
  scripts/view_corners.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "handoff: flat timing $*, log in $@"
	@mode=$(word 1,$(subst ., ,$*)); corner=$(word 2,$(subst ., ,$*)); \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner VIEW_NETLIST=$(HANDOFF_NAME).v \
	  VIEW_SPEF=$(HANDOFF_NAME).$$corner.spef VIEW_SDC=$(HANDOFF_NAME).$*.sdc \
	  sta -no_init -exit scripts/handoff_timing.tcl > $@.new 2>&1 \
	  && mv $@.new $@ \
	  || { echo "handoff: the flat timing $* failed"; tail -5 $@.new; exit 1; }

# The flat timing of every mode and corner against the sign-off's figures
# (make -j $(HANDOFF_JOBS) handoff-timing, as the handoff target runs it).
handoff-timing: $(HANDOFF_TIMINGS)
	@set -o pipefail; python3 scripts/compare_handoff_timing.py --report $(HANDOFF_SIGNOFF_REPORT) \
	  --def $(HANDOFF_DEF) --tolerance $(HANDOFF_TIMING_TOLERANCE) \
	  $(foreach pair,$(HANDOFF_SIGNOFF_CORNERS),--corner $(pair)) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    --log $(mode).$(corner)=$(HANDOFF_CHECKS)/$(mode).$(corner).timing.log)) \
	  | tee $(HANDOFF_CHECKS)/timing.txt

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
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-timing
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), each read back, timed flat as the sign-off"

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
