# HAND-OFF VIEWS WRITTEN BY THE LAYOUT TOOL
# The views for the level above, built from the routed design that make gds
# leaves (the final DEF and its GDS, which the ECO target rewrites too). The
# abstract and the netlists come from one laypnr session, and each corner's
# Liberty from a session of its own, which reads the corner's hand-off SPEF
# (the sign-off's extraction, copied in by the Makefile's handoff rules): with
# several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output. A corner's session fails on any warning or error while
# read_spef reads the SPEF, and where the markers around it are missing. The
# Makefile's handoff target adds the SPEF, the standalone constraints and the
# scan chains, and reads every view back with other tools. Logs and the
# constraints that the timing views are written from go to checks/.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_THREADS ?= 3
HANDOFF_DEF ?= $(PNR_DIR)/final.def
HANDOFF_GDS ?= $(PNR_DIR)/final.gds
HANDOFF_CORNERS := slow typical fast
HANDOFF_NAME := $(HANDOFF_DIR)/skopelos_ed

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) \
  HANDOFF_SDC=$(HANDOFF_CHECKS)/views.sdc

HANDOFF_LAYOUT_VIEWS := $(HANDOFF_NAME).gds $(HANDOFF_NAME).abstract.lef $(HANDOFF_NAME).v $(HANDOFF_NAME).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME).$(corner).lib)

# Words: step, log name, files removed on failure.
define handoff_step
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "handoff: $(1), log in $(HANDOFF_CHECKS)/$(2).log"
	@$(HANDOFF_ENV) HANDOFF_STEP=$(1) laypnr -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff.tcl \
	  > $(HANDOFF_CHECKS)/$(2).log 2>&1 || { tail -30 $(HANDOFF_CHECKS)/$(2).log; rm -f $(3); exit 1; }
endef

# Words: log name, files removed on failure. The SPEF read without a warning
# or error, and every loaded net annotated.
define handoff_spef_read
	@awk '/^=== reading spef/ { reading = 1; next } /^=== read spef/ { reading = 0; read = 1; next } \
	  reading && tolower($$0) ~ /warning|error/ { print "handoff: while reading the SPEF: " $$0; bad = 1 } \
	  /^annotation: every driver with a load annotated/ { annotated = 1 } \
	  END { if (!read) print "handoff: no end of read_spef in the log"; \
	    if (!annotated) print "handoff: no line of the annotation check in the log"; \
	    exit (bad || !read || !annotated) }' $(HANDOFF_CHECKS)/$(1).log || { rm -f $(2); exit 1; }
	@echo "handoff: $(1): $$(grep -c '' $(HANDOFF_CHECKS)/$(1).log) log lines, the SPEF read without warnings," \
	  "$$(sed -n 's/^annotation: //p' $(HANDOFF_CHECKS)/$(1).log)"
endef

$(HANDOFF_NAME).gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Abstract and netlists.
$(HANDOFF_NAME).abstract.lef: $(HANDOFF_DEF) flow/handoff.tcl scripts/view_corners.tcl $(ROUTE_SETTINGS)
	$(call handoff_step,layout,layout,$@)

$(HANDOFF_NAME).v $(HANDOFF_NAME).pg.v: $(HANDOFF_NAME).abstract.lef ;

# The timing views are written without driving cells on the inputs, since
# write_timing_model counts the driving cell into every arc.
$(HANDOFF_CHECKS)/views.sdc: constraints/func.sdc
	@mkdir -p $(HANDOFF_CHECKS)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Each corner's Liberty from the corner's hand-off SPEF.
$(HANDOFF_NAME).%.lib: $(HANDOFF_NAME).%.spef $(HANDOFF_DEF) $(HANDOFF_CHECKS)/views.sdc flow/handoff.tcl \
  scripts/view_corners.tcl $(ROUTE_SETTINGS)
	$(call handoff_step,$*,$*,$@)
	$(call handoff_spef_read,$*,$@)
