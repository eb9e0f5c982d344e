# ============================================================================
# checks.mk : four-state reset check of RTL and netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
XCHECK_DIR     := $(BUILD)/xcheck
XCHECK_TB      := checks/xcheck/mca_xcheck_tb.sv
XCHECK_MODELS  := models/fakeregfile_128x64.sv models/fakeram7_256x32.sv
XCHECK_CELLS   := $(XCHECK_DIR)/cells.v
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

# The kit models its cells in RVT only. A run-time copy adds the LVT and
# SLVT names that synthesis uses, with the shared primitives given once.
KIT_CELL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(XCHECK_CELLS): $(KIT_CELL_FILES) checks/checks.mk
	@mkdir -p $(@D)
	@test -n "$(KIT_CELL_FILES)" || { echo "xcheck: no cell models in $(KIT_CELL_DIR)"; exit 1; }
	@awk '/^primitive /{skip = ($$2 in seen); seen[$$2] = 1; copy = 1} \
	      copy && !skip {print} /^endprimitive/{copy = 0}' $(KIT_CELL_FILES) > $@.new
	@for vt in R L SL; do \
	  for file in $(KIT_CELL_FILES); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; \
	  done; \
	done >> $@.new
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(call xcheck_run,NAME,DESIGN FILES) runs the testbench and leaves the
# simulator's exit code and the testbench's last line in NAME.log.
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@start=$$(date +%s); status=0; \
	$(SIM_CMD) $(SIM_CELL_FLAGS) $(XCHECK_CELLS) $(XCHECK_MODELS) $(2) $(XCHECK_TB) \
	  > $(XCHECK_DIR)/$(1).log 2>&1 || status=$$?; \
	echo "exit $$status" >> $(XCHECK_DIR)/$(1).log; \
	echo "xcheck $(1): exit $$status in $$(( $$(date +%s) - start )) s, log in $(XCHECK_DIR)/$(1).log"; \
	grep -h -m 5 '^xcheck: ' $(XCHECK_DIR)/$(1).log | sed 's/^/  /' || true
endef

# Passes only with exit 0 and XCHECK PASS as the testbench's last word
define xcheck_verdict
	@tail -n 2 $(XCHECK_DIR)/$(1).log | tr '\n' ' ' | grep -qx 'XCHECK PASS exit 0 ' \
	  || { echo "xcheck $(1): FAIL"; exit 1; }
endef

.PHONY: xcheck xcheck-gates xcheck-fault

xcheck: $(XCHECK_CELLS) $(XCHECK_MODELS) $(RTL_FILES) $(XCHECK_TB)
	$(call xcheck_run,rtl,$(RTL_FILES))
	$(call xcheck_verdict,rtl)

xcheck-gates: $(XCHECK_CELLS) $(XCHECK_MODELS) $(XCHECK_NETLIST) $(XCHECK_TB)
	$(call xcheck_run,gates,$(XCHECK_NETLIST))
	$(call xcheck_verdict,gates)

# One ack lane's credit count loses its reset. The run must fail, and on an
# unknown output rather than on anything else.
XCHECK_FAULT_CASE := tests/cases/xcheck_credit_no_reset.sed
XCHECK_FAULT_FILE := rtl/mca_ack_lane.sv
XCHECK_FAULT_COPY := $(XCHECK_DIR)/fault-input/$(notdir $(XCHECK_FAULT_FILE))

xcheck-fault: $(XCHECK_CELLS) $(XCHECK_MODELS) $(RTL_FILES) $(XCHECK_TB) $(XCHECK_FAULT_CASE)
	@mkdir -p $(dir $(XCHECK_FAULT_COPY))
	@sed -f $(XCHECK_FAULT_CASE) $(XCHECK_FAULT_FILE) > $(XCHECK_FAULT_COPY)
	@changed=$$(diff $(XCHECK_FAULT_FILE) $(XCHECK_FAULT_COPY) | grep -c '^[<>]' || true); \
	if [ "$$changed" != 1 ]; then echo "xcheck-fault: the case changed $$changed lines, not one"; exit 1; fi
	$(call xcheck_run,fault,$(subst $(XCHECK_FAULT_FILE),$(XCHECK_FAULT_COPY),$(RTL_FILES)))
	@if tail -n 2 $(XCHECK_DIR)/fault.log | tr '\n' ' ' | grep -qx 'XCHECK PASS exit 0 '; then \
	  echo "xcheck-fault: FAIL, the register without reset was not seen"; exit 1; fi
	@grep -q '^xcheck: .* unknown (' $(XCHECK_DIR)/fault.log \
	  || { echo "xcheck-fault: FAIL, the run failed without an unknown output"; exit 1; }
	@echo "xcheck-fault: pass, the unknown output was found"
