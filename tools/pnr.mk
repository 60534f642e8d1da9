# LAYOUT
# The stages in flow/ run in laypnr, each from the database of the one
# before. Pictures are drawn by openroad from the placed DEF.
PNR_DIR ?= $(BUILD)/pnr
PNR_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_SDC ?= constraints/func.sdc
PNR_SETTINGS := flow/settings.tcl flow/libraries.tcl

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_DIR)/reports \
  NETLIST=$(SYN_NETLIST) SDC_FILE=$(PNR_SDC)
LAYPNR = laypnr -threads $(PNR_THREADS) -no_init -exit

# Words: stage name, script. The log is kept beside the database, and a
# failed stage leaves no database behind.
define pnr_stage
	@mkdir -p $(PNR_DIR)/reports
	@echo "layout: $(1), log in $(PNR_DIR)/$(1).log"
	@$(PNR_ENV) $(LAYPNR) $(2) > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(PNR_DIR)/$(1).log; rm -f $(PNR_DIR)/$(1).odb; exit 1; }
endef

.PHONY: floorplan place layout-picture check-floorplan scan-chains early

floorplan: synth
	$(MAKE) $(PNR_DIR)/3_pdn.odb

place: synth
	$(MAKE) $(PNR_DIR)/5_place.def

$(PNR_DIR)/1_floorplan.odb: $(SYN_NETLIST) flow/floorplan.tcl $(PNR_SETTINGS)
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_scan_swap.odb: $(PNR_DIR)/1_floorplan.odb flow/scan_swap.tcl $(PNR_SETTINGS)
	$(call pnr_stage,2_scan_swap,flow/scan_swap.tcl)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_scan_swap.odb flow/pdn.tcl $(PNR_SETTINGS)
	$(call pnr_stage,3_pdn,flow/pdn.tcl)

$(PNR_DIR)/4_scan_stitch.odb: $(PNR_DIR)/3_pdn.odb flow/scan_stitch.tcl $(PNR_SETTINGS)
	$(call pnr_stage,4_scan_stitch,flow/scan_stitch.tcl)

# The constraints are read here. Under --no-guess a constraint that matches
# nothing stops the run instead of passing as a warning.
$(PNR_DIR)/5_place.def: $(PNR_DIR)/4_scan_stitch.odb flow/place.tcl tools/pnr_place.tcl $(PNR_SDC) $(PNR_SETTINGS)
	@mkdir -p $(PNR_DIR)/reports
	@echo "layout: 5_place, log in $(PNR_DIR)/5_place.log"
	@$(PNR_ENV) laypnr -threads $(PNR_THREADS) -no_init --no-guess -exit tools/pnr_place.tcl > $(PNR_DIR)/5_place.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/5_place.log; rm -f $(PNR_DIR)/5_place.odb $(PNR_DIR)/5_place.v $(PNR_DIR)/5_place.def; exit 1; }
	@grep -h -A3 "^worst slack\|^tns" $(PNR_DIR)/5_place.log | head -4

$(PNR_DIR)/5_place.v: $(PNR_DIR)/5_place.def ;
$(PNR_DIR)/5_place.odb: $(PNR_DIR)/5_place.def ;

# PICTURE
# The picture is drawn from the final DEF, so the routed design is shown.
$(PNR_DIR)/layout.png: $(PNR_DIR)/final.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl \
	  > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

layout-picture: $(PNR_DIR)/layout.png
	cp $< doc/layout.png

# CHECKS
check-floorplan: $(PNR_DIR)/5_place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# The chains are traced on the routed design, whose clock tree and hold
# buffers can add inverters to a chain. SCAN_CHAINS_DEF=$(PNR_DIR)/5_place.def
# traces the placed one.
SCAN_CHAINS_DEF ?= $(PNR_DIR)/final.def

scan-chains: $(SCAN_CHAINS_DEF)
	python3 scripts/scan_chains.py --def $< --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	  --output $(PNR_DIR)/skopelos_ed.chains

# The early run took 16 minutes on 4 cores for the placed design, so CI may
# give it more (EARLY_JOBS) without changing the layout's own threads.
EARLY_JOBS ?= $(PNR_THREADS)

early: $(PNR_DIR)/5_place.def
	signoff run -j $(EARLY_JOBS) signoff/skopelos_ed.toml --early $< --out $(PNR_DIR)/early
