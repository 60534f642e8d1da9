# NETLIST SIMULATIONS AND TARGET CHECKS
# Every simulation runs in poppy, four-state, with the kit's cell models read in place and the
# project's macro models. The kit ships models of its RVT cells only, and the LVT and SLVT cells have
# the same functions, so a netlist is simulated from a copy in which every cell names its RVT twin.
# A run passes only when the simulator exits 0 and the bench's last line says PASS.
VERIFY_DIR ?= build/vscripts
VERIFY_THREADS ?= 2
VERIFY_NETLIST ?= build/pnr/final.v
VERIFY_CHAINS ?= build/pnr/skopelos_ed.chains
VERIFY_DEF ?= build/pnr/final.def
XCHECK_NETLIST ?= build/syn/skopelos_ed.v
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

VERIFY_KIT := $(FLOW_HOME)/platforms/asap7
VERIFY_CELL_MODELS := $(filter-out %/dff.v,$(sort $(wildcard $(VERIFY_KIT)/verilog/stdcell/*.v)))
VERIFY_MACRO_MODELS := $(sort $(wildcard tb/models/*.sv))
VERIFY_RTL := rtl/ed_pkg.sv $(filter-out rtl/ed_pkg.sv,$(sort $(wildcard rtl/*.sv)))
POPPY_SIM = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --timescale 1ns/1ps

# Words: netlist, copy with RVT cell names. A missing netlist fails the run.
define verify_rvt_copy
	@test -s $(1) || { echo "no netlist at $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# Words: run name, folder, top, sources and plusargs. The log and exit status stay in the folder.
define verify_run
	@echo "$(1): log in $(2)/$(3).log"
	@cd $(2) && { $(POPPY_SIM) --top $(3) $(4) > $(3).log 2>&1; echo $$? > $(3).status; }
endef

# Words: run name, folder, top, pass line. The run passes when poppy exited 0 and the last line of the
# bench starts with the pass line.
define verify_judge
	@status=$$(cat $(2)/$(3).status); \
	last=$$(grep -v '^\[\|^poppy: warning' $(2)/$(3).log | tail -1); \
	case "$$status:$$last" in \
	  "0:$(4)"*) echo "$(1): $$last" ;; \
	  *) grep -m8 "FATAL\|rror" $(2)/$(3).log; echo "$(1): FAIL (exit $$status), log in $(2)/$(3).log"; exit 1 ;; \
	esac
endef

.PHONY: verify verify-scan verify-xcheck verify-xcheck-rtl verify-xcheck-netlist verify-xcheck-final verify-bist \
	verify-bist-fault verify-bist-apb verify-bist-apb-fault verify-targets verify-vt verify-scan-wire verify-bist-power

verify: verify-scan verify-xcheck verify-bist verify-bist-fault verify-bist-apb verify-bist-apb-fault verify-targets

# SCAN SHIFT
# The chain definition gives each chain's flops, edges and polarity. Patterns are written from it,
# and every chain is flushed with all three clocks on one 10 ns source.
verify-scan:
	@test -s $(VERIFY_CHAINS) || { echo "no scan chain definition at $(VERIFY_CHAINS)"; exit 1; }
	$(call verify_rvt_copy,$(VERIFY_NETLIST),$(VERIFY_DIR)/scan/netlist.v)
	python3 scripts/verify_scan_patterns.py --chains $(VERIFY_CHAINS) --out $(VERIFY_DIR)/scan/patterns
	$(call verify_run,verify-scan,$(VERIFY_DIR)/scan,scan_shift_tb,-nospecify $(CURDIR)/tb/scan_shift_tb.sv \
	  netlist.v $(VERIFY_CELL_MODELS) $(addprefix $(CURDIR)/,$(VERIFY_MACRO_MODELS)) +patterns=patterns)
	@grep "^chain" $(VERIFY_DIR)/scan/scan_shift_tb.log || true
	$(call verify_judge,verify-scan,$(VERIFY_DIR)/scan,scan_shift_tb,SCAN SHIFT PASS)

# FOUR-STATE RESET CHECK
# The same bench runs on the RTL, on the synthesized netlist and on the final netlist with its chains.
XCHECK_SOURCES := $(CURDIR)/tb/xcheck_tb.sv

verify-xcheck: verify-xcheck-rtl verify-xcheck-netlist verify-xcheck-final

verify-xcheck-rtl:
	@mkdir -p $(VERIFY_DIR)/xcheck_rtl
	$(call verify_run,verify-xcheck-rtl,$(VERIFY_DIR)/xcheck_rtl,xcheck_tb,$(XCHECK_SOURCES) \
	  $(addprefix $(CURDIR)/,$(VERIFY_RTL) $(VERIFY_MACRO_MODELS) $(sort $(wildcard tb/cells/*.sv))))
	$(call verify_judge,verify-xcheck-rtl,$(VERIFY_DIR)/xcheck_rtl,xcheck_tb,XCHECK PASS)

verify-xcheck-netlist:
	$(call verify_rvt_copy,$(XCHECK_NETLIST),$(VERIFY_DIR)/xcheck_netlist/netlist.v)
	$(call verify_run,verify-xcheck-netlist,$(VERIFY_DIR)/xcheck_netlist,xcheck_tb,-nospecify $(XCHECK_SOURCES) \
	  netlist.v $(VERIFY_CELL_MODELS) $(addprefix $(CURDIR)/,$(VERIFY_MACRO_MODELS)))
	$(call verify_judge,verify-xcheck-netlist,$(VERIFY_DIR)/xcheck_netlist,xcheck_tb,XCHECK PASS)

verify-xcheck-final:
	$(call verify_rvt_copy,$(VERIFY_NETLIST),$(VERIFY_DIR)/xcheck_final/netlist.v)
	$(call verify_run,verify-xcheck-final,$(VERIFY_DIR)/xcheck_final,xcheck_tb,-nospecify $(XCHECK_SOURCES) \
	  netlist.v $(VERIFY_CELL_MODELS) $(addprefix $(CURDIR)/,$(VERIFY_MACRO_MODELS)))
	$(call verify_judge,verify-xcheck-final,$(VERIFY_DIR)/xcheck_final,xcheck_tb,XCHECK PASS)

# BIST THROUGH THE TAP
# One clean run, and one with a stuck bit planted in the macro models that must be reported as macro 9,
# address 17.
BIST_FAULT_ARGS := +stuck_inst=u_line1_1 +stuck_addr=17 +stuck_bit=5 +stuck_value=1
BIST_SOURCES = -nospecify $(CURDIR)/tb/netlist_bist_tb.sv netlist.v $(VERIFY_CELL_MODELS) \
  $(addprefix $(CURDIR)/,$(VERIFY_MACRO_MODELS))

verify-bist:
	$(call verify_rvt_copy,$(VERIFY_NETLIST),$(VERIFY_DIR)/bist/netlist.v)
	$(call verify_run,verify-bist,$(VERIFY_DIR)/bist,netlist_bist_tb,$(BIST_SOURCES))
	@grep "^BIST\|^macro" $(VERIFY_DIR)/bist/netlist_bist_tb.log || true
	$(call verify_judge,verify-bist,$(VERIFY_DIR)/bist,netlist_bist_tb,NETLIST BIST PASS)

verify-bist-fault:
	$(call verify_rvt_copy,$(VERIFY_NETLIST),$(VERIFY_DIR)/bist_fault/netlist.v)
	$(call verify_run,verify-bist-fault,$(VERIFY_DIR)/bist_fault,netlist_bist_tb,$(BIST_SOURCES) $(BIST_FAULT_ARGS))
	@grep "^BIST" $(VERIFY_DIR)/bist_fault/netlist_bist_tb.log || true
	$(call verify_judge,verify-bist-fault,$(VERIFY_DIR)/bist_fault,netlist_bist_tb,NETLIST BIST PASS)

# BIST THROUGH APB
# The same two runs started and read over APB. The fault run must read status word 0x20011915.
verify-bist-apb:
	$(call verify_rvt_copy,$(VERIFY_NETLIST),$(VERIFY_DIR)/bist_apb/netlist.v)
	$(call verify_run,verify-bist-apb,$(VERIFY_DIR)/bist_apb,netlist_bist_tb,$(BIST_SOURCES) +interface=apb)
	@grep "^BIST\|^macro" $(VERIFY_DIR)/bist_apb/netlist_bist_tb.log || true
	$(call verify_judge,verify-bist-apb,$(VERIFY_DIR)/bist_apb,netlist_bist_tb,NETLIST BIST PASS)

verify-bist-apb-fault:
	$(call verify_rvt_copy,$(VERIFY_NETLIST),$(VERIFY_DIR)/bist_apb_fault/netlist.v)
	$(call verify_run,verify-bist-apb-fault,$(VERIFY_DIR)/bist_apb_fault,netlist_bist_tb,$(BIST_SOURCES) \
	  $(BIST_FAULT_ARGS) +interface=apb)
	@grep "^BIST" $(VERIFY_DIR)/bist_apb_fault/netlist_bist_tb.log || true
	$(call verify_judge,verify-bist-apb-fault,$(VERIFY_DIR)/bist_apb_fault,netlist_bist_tb,NETLIST BIST PASS)

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
verify-targets: verify-vt verify-scan-wire verify-bist-power

verify-vt:
	@test -s $(VERIFY_DEF) || { echo "no DEF at $(VERIFY_DEF)"; exit 1; }
	python3 scripts/target_vt_share.py --def $(VERIFY_DEF) --platform $(VERIFY_KIT)

verify-scan-wire:
	@test -s $(VERIFY_DEF) || { echo "no DEF at $(VERIFY_DEF)"; exit 1; }
	python3 scripts/target_scan_wire.py --def $(VERIFY_DEF) --platform $(VERIFY_KIT)

# BIST AGAINST WORKLOAD POWER
# Activity of the netlist over exactly the BIST run (its start is read from the clean run's log, and
# the bench ends with the run), and over the bench's dense workload from the end of reset.
# Both runs start with every flop table at 1, which is QN = 1 and a register value of 0, so the
# activity does not rest on values that no reset sets.
POWER_INIT := -initreg 1
WORKLOAD_FROM_PS := 100000

verify-bist-power: verify-bist
	@mkdir -p $(VERIFY_DIR)/power
	@start=$$(sed -n 's/^BIST window from \([0-9.]*\) ns.*/\1/p' $(VERIFY_DIR)/bist/netlist_bist_tb.log); \
	test -n "$$start" || { echo "no BIST window in $(VERIFY_DIR)/bist/netlist_bist_tb.log"; exit 1; }; \
	echo "verify-bist-power: BIST activity from $$start ns"; \
	cd $(VERIFY_DIR)/bist && { $(POPPY_SIM) --top netlist_bist_tb $(BIST_SOURCES) $(POWER_INIT) +power_window \
	  --activity ../power/bist.saif --activity-scope netlist_bist_tb.dut \
	  --activity-from $$(echo "$$start * 1000 / 1" | bc) > ../power/bist_window.log 2>&1; \
	  echo $$? > ../power/bist_window.status; }
	$(call verify_judge,verify-bist-power,$(VERIFY_DIR)/power,bist_window,NETLIST BIST WINDOW)
	@echo "verify-bist-power: workload activity, log in $(VERIFY_DIR)/power/workload.log"
	@$(POPPY_SIM) --top skopelos_ed_tb -nospecify tb/skopelos_ed_tb.sv $(VERIFY_DIR)/bist/netlist.v \
	  $(VERIFY_CELL_MODELS) $(VERIFY_MACRO_MODELS) $(POWER_INIT) +test=workload +period_ns=1.25 \
	  --activity $(VERIFY_DIR)/power/workload.saif --activity-scope skopelos_ed_tb.dut \
	  --activity-from $(WORKLOAD_FROM_PS) > $(VERIFY_DIR)/power/workload.log 2>&1; \
	  echo $$? > $(VERIFY_DIR)/power/workload.status
	$(call verify_judge,verify-bist-power,$(VERIFY_DIR)/power,workload,BENCH PASS)
	@test -s $(VERIFY_DEF) || { echo "no DEF at $(VERIFY_DEF)"; exit 1; }
	python3 scripts/target_bist_power.py --def $(VERIFY_DEF) --platform $(VERIFY_KIT) --threads $(VERIFY_THREADS) \
	  --bist $(VERIFY_DIR)/power/bist.saif --bist-scope netlist_bist_tb/dut \
	  --workload $(VERIFY_DIR)/power/workload.saif --workload-scope skopelos_ed_tb/dut --work $(VERIFY_DIR)/power
