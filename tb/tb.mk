# Top-level testbench: build with Verilator, one run per entry of TB_RUNS.
# Usage from the project root: make -f tb/tb.mk sim, or sim-<run>.

TB_BUILD ?= build/tb
TB_THREADS ?= 2
TB_TOP := skopelos_ed_tb
TB_PERIOD_NS ?= 1.25

TB_SOURCES := rtl/ed_pkg.sv \
	$(filter-out rtl/ed_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard tb/models/*.sv)) \
	$(sort $(wildcard tb/cells/*.sv)) \
	$(sort $(wildcard tb/ed_tb_*.sv)) \
	tb/skopelos_ed_tb.sv

# RUNS
TB_RUNS := workload dense64 mix tiles flow streams reset_core reset_apb reset_tap \
	bist_apb bist_tap bist_both

TB_ARGS_bist_tap := +stuck_inst=u_line1_1 +stuck_addr=17 +stuck_bit=5 +stuck_value=1
TB_ARGS_bist_both := +stuck_inst=u_mode_0 +stuck_addr=63 +stuck_bit=199 +stuck_value=0

TB_BIN := $(TB_BUILD)/obj/V$(TB_TOP)

.PHONY: sim tb-build $(addprefix sim-,$(TB_RUNS))

tb-build: $(TB_BIN)

$(TB_BIN): $(TB_SOURCES) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(TB_TOP) --Mdir $(TB_BUILD)/obj --build-jobs $(TB_THREADS) \
		$(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 || (tail -40 $(TB_BUILD)/build.log; exit 1)

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
$(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_BIN)
	@start=$$(date +%s.%N); \
	$(TB_BIN) +test=$* $(TB_ARGS_$*) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(TB_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(TB_BUILD)/$*.log; then \
		printf "%-12s pass  %6.1f s\n" $* $$seconds; \
	else \
		reason=$$(grep -m1 -B1 'BENCH FAIL' $(TB_BUILD)/$*.log | head -1); \
		printf "%-12s FAIL  %6.1f s  %s\n" $* $$seconds "$${reason:-$$last}"; \
		exit 1; \
	fi

sim: $(TB_BIN)
	@failed=0; \
	for run in $(TB_RUNS); do \
		$(MAKE) --no-print-directory -f tb/tb.mk sim-$$run || failed=1; \
	done; \
	exit $$failed

# Other draws of the dense recipes (other seeds, and longer tiles of case
# dense), each measured as the workload runs measure case dense and dense64.
# Not part of sim: the figures are recorded, not checked against the target.
THROUGHPUT_DRAWS ?= dense:1-30 dense64:1-30 dense:1-10:24000 dense:1-10:48000 dense:1-10:96000
THROUGHPUT_JOBS ?= 8

.PHONY: throughput-draws
throughput-draws: $(TB_BIN)
	$(MODEL_PYTHON) scripts/throughput_draws.py --bench $(TB_BIN) --out build/throughput \
		--jobs $(THROUGHPUT_JOBS) $(THROUGHPUT_DRAWS)
