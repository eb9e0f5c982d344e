# ============================================================================
# scan.mk : scan shift simulation of the placed netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad

SCAN_SIM_DIR     := $(BUILD)/scan-sim
SCAN_SIM_DEF     := $(BUILD)/place/mca.def
SCAN_SIM_CHAINS  := $(BUILD)/scan/chains.txt
SCAN_SIM_NETLIST := $(SCAN_SIM_DIR)/mca.v
SCAN_SIM_TB      := checks/scan/mca_scan_tb.sv
SCAN_SIM_MODELS  := models/fakeregfile_128x64.sv models/fakeram7_256x32.sv
SCAN_SIM_LIMIT_S := 600

# The kit's cell models as the reset check copies them
SCAN_SIM_CELLS := $(XCHECK_CELLS)

# The simulator starts a thread for each CPU that it may use, so the run is
# pinned to the last four CPUs, away from the router's.
SCAN_SIM_CPUS ?= $(shell n=$$(nproc); echo $$(( n > 4 ? n - 4 : 0 ))-$$(( n - 1 )))

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
$(SCAN_SIM_NETLIST): $(BUILD)/place/mca.odb checks/scan/write_netlist.tcl flow/setup.tcl
	@mkdir -p $(@D)
	@test -s $(SCAN_SIM_DEF) || { echo "scan-sim: no placed layout in $(SCAN_SIM_DEF)"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) THREADS=1 FLOW_DIR=flow \
	  SCAN_SIM_DEF=$(SCAN_SIM_DEF) SCAN_SIM_NETLIST=$@.new \
	  $(OPENROAD) -no_init -exit checks/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; rm -f $@.new; exit 1; }
	@test -s $@.new || { echo "scan-sim: no netlist written"; exit 1; }
	@mv $@.new $@
	@grep -h '^scan-sim:' $(@D)/netlist.log

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(call scan_sim_run,NAME,NETLIST) shifts every chain of NETLIST and leaves
# the testbench's report and the simulator's exit code in NAME.log. A run
# cut off by the time limit ends with exit 124.
define scan_sim_run
	@mkdir -p $(SCAN_SIM_DIR)
	@test -n "$(SCAN_SIM_CELLS)" || { echo "scan-sim: no cell models (checks/checks.mk not included first)"; exit 1; }
	@test -s $(SCAN_SIM_CHAINS) || { echo "scan-sim: no chain table in $(SCAN_SIM_CHAINS)"; exit 1; }
	@start=$$(date +%s); status=0; \
	taskset -c $(SCAN_SIM_CPUS) timeout $(SCAN_SIM_LIMIT_S) \
	  $(SIM_CMD) $(SIM_CELL_FLAGS) $(SCAN_SIM_CELLS) $(SCAN_SIM_MODELS) $(2) $(SCAN_SIM_TB) \
	  +chains=$(SCAN_SIM_CHAINS) > $(SCAN_SIM_DIR)/$(1).log 2>&1 || status=$$?; \
	echo "exit $$status" >> $(SCAN_SIM_DIR)/$(1).log; \
	echo "scan-sim $(1): exit $$status in $$(( $$(date +%s) - start )) s, log in $(SCAN_SIM_DIR)/$(1).log"; \
	grep -h '^scan: ' $(SCAN_SIM_DIR)/$(1).log | head -60 | sed 's/^/  /' || true
endef

# Passes only with exit 0 and SCAN PASS as the testbench's last word
define scan_sim_passed
tail -n 2 $(SCAN_SIM_DIR)/$(1).log | tr '\n' ' ' | grep -qx 'SCAN PASS exit 0 '
endef

.PHONY: scan-sim scan-sim-fault

scan-sim: $(SCAN_SIM_NETLIST) $(SCAN_SIM_CELLS) $(SCAN_SIM_MODELS) $(SCAN_SIM_TB)
	$(call scan_sim_run,placed,$(SCAN_SIM_NETLIST))
	@$(call scan_sim_passed,placed) || { echo "scan-sim: FAIL"; exit 1; }
	@echo "scan-sim: pass, every chain flushed exactly"

# Two flops of one chain are bypassed in a copy of the netlist. The run must
# fail, on mismatches in that chain alone.
SCAN_FAULT_CASE    := tests/cases/scan_skip_two_flops.tcl
SCAN_FAULT_NETLIST := $(SCAN_SIM_DIR)/fault-input/mca.v

scan-sim-fault: $(SCAN_SIM_NETLIST) $(SCAN_SIM_CELLS) $(SCAN_SIM_MODELS) $(SCAN_SIM_TB) $(SCAN_FAULT_CASE)
	@mkdir -p $(dir $(SCAN_FAULT_NETLIST))
	@rm -f $(SCAN_FAULT_NETLIST)
	@tclsh $(SCAN_FAULT_CASE) $(SCAN_SIM_NETLIST) $(SCAN_FAULT_NETLIST)
	@changed=$$(diff $(SCAN_SIM_NETLIST) $(SCAN_FAULT_NETLIST) | grep -c '^>' || true); \
	if [ "$$changed" != 1 ]; then echo "scan-sim-fault: the case changed $$changed lines, not one"; exit 1; fi
	@diff $(SCAN_SIM_NETLIST) $(SCAN_FAULT_NETLIST) | grep '^[<>]' | sed 's/^/  /' || true
	$(call scan_sim_run,fault,$(SCAN_FAULT_NETLIST))
	@if $(call scan_sim_passed,fault); then \
	  echo "scan-sim-fault: FAIL, the bypassed flops were not seen"; exit 1; fi
	@chains=$$(grep -cE '^scan: chain +[0-9]+ .* [1-9][0-9]* mismatches' $(SCAN_SIM_DIR)/fault.log || true); \
	if [ "$$chains" != 1 ]; then \
	  echo "scan-sim-fault: FAIL, $$chains chains mismatched where one was expected"; exit 1; fi
	@echo "scan-sim-fault: pass, the shortened chain was found"
