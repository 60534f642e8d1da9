# CLOCK TREE, ROUTING AND FINISH
# Each stage runs in laypnr from the database of the one before, starting at
# the placed database. The GDS is merged by KLayout from the final DEF.
ROUTE_DIR ?= $(BUILD)/route
ROUTE_THREADS ?= 8
ROUTE_SETTINGS := flow/settings.tcl flow/settings_route.tcl
ROUTE_SDC ?= constraints/func.sdc constraints/shift.sdc constraints/bist.sdc
ROUTE_PLACED ?= $(PNR_DIR)/5_place.odb

ROUTE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ROUTE_DIR) REPORTS_DIR=$(ROUTE_DIR)/reports \
  PLACED_DB=$(ROUTE_PLACED) FINAL_DIR=$(PNR_DIR)

# Words: stage name, script, database written, extra environment. A failed
# stage leaves no database behind.
define route_stage
	@mkdir -p $(ROUTE_DIR)/reports
	@echo "layout: $(1), log in $(ROUTE_DIR)/$(1).log"
	@$(ROUTE_ENV) $(4) laypnr -threads $(ROUTE_THREADS) -no_init -exit $(2) > $(ROUTE_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(ROUTE_DIR)/$(1).log; rm -f $(3); exit 1; }
	@grep -h "^worst slack\|^tns\|^Design area\|overflow\|violations" $(ROUTE_DIR)/$(1).log | tail -8
endef

.PHONY: cts groute route finish gds eco signoff-route signoff-parasitics

cts: $(ROUTE_DIR)/6_cts.odb
groute: $(ROUTE_DIR)/7_1_groute.odb
route: $(ROUTE_DIR)/7_2_route.odb
finish: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds

$(ROUTE_DIR)/6_cts.odb: $(ROUTE_PLACED) flow/cts.tcl scripts/clock_report.tcl $(ROUTE_SDC) $(ROUTE_SETTINGS)
	$(call route_stage,6_cts,flow/cts.tcl,$@)

$(ROUTE_DIR)/7_1_groute.odb: $(ROUTE_DIR)/6_cts.odb flow/route.tcl $(ROUTE_SDC) $(ROUTE_SETTINGS)
	$(call route_stage,7_1_groute,flow/route.tcl,$@,ROUTE_STEP=global)

$(ROUTE_DIR)/7_2_route.odb: $(ROUTE_DIR)/7_1_groute.odb flow/route.tcl $(ROUTE_SETTINGS)
	$(call route_stage,7_2_route,flow/route.tcl,$@,ROUTE_STEP=detail)

$(PNR_DIR)/final.def: $(ROUTE_DIR)/7_2_route.odb flow/finish.tcl $(ROUTE_SETTINGS)
	$(call route_stage,8_finish,flow/finish.tcl,$@ $(ROUTE_DIR)/8_final.odb,FINAL_SOURCE=$<)

# GDS
# Cells are kept as instances of the kit's layouts, and pins go to the
# platform's pin datatype.
define merge_gds
	klayout -zz -r scripts/merge_gds.py -rd layout_def=$(PNR_DIR)/final.def -rd layout_gds=$(PNR_DIR)/final.gds \
	  -rd platform_dir=$(PLATFORM_DIR) > $(ROUTE_DIR)/gds.log 2>&1 || { tail -20 $(ROUTE_DIR)/gds.log; rm -f $(PNR_DIR)/final.gds; exit 1; }
	@test -s $(PNR_DIR)/final.gds || { echo "no GDS was written"; exit 1; }
endef

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/merge_gds.py
	$(merge_gds)

# ECO
# One round on the finished database with the parasitics of the last sign-off
# run. It writes the final DEF and GDS again, outside the chain above, so a
# later change to an earlier stage rebuilds them without the ECO.
ECO_SPEF_DIR ?= $(ROUTE_DIR)/signoff/parasitics
eco:
	$(call route_stage,9_eco,flow/eco.tcl,$(ROUTE_DIR)/9_eco.odb,SPEF_DIR=$(ECO_SPEF_DIR))
	$(merge_gds)

# SIGN-OFF OF THE ROUTED DESIGN
signoff-route: $(PNR_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(ROUTE_THREADS) --out $(ROUTE_DIR)/signoff > $(ROUTE_DIR)/signoff.log 2>&1

# The sign-off's own extraction of the routed design, which the ECO round reads.
signoff-parasitics: $(PNR_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(ROUTE_THREADS) --only parasitics --out $(ROUTE_DIR)/signoff > $(ROUTE_DIR)/signoff.log 2>&1
