# ============================================================================
# bench.mk : testbench build and runs
# ============================================================================

SIM_VERILATOR ?= verilator
BUILD         ?= build
BENCH_THREADS ?= 4

BENCH_DIR   := $(BUILD)/bench
BENCH_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := models/fakeregfile_128x64.sv models/fakeram7_256x32.sv
BENCH_FILES := tb/mca_ref_pkg.sv \
               tb/mca_req_agent.sv \
               tb/mca_ack_agent.sv \
               tb/mca_rsp_agent.sv \
               tb/mca_apb_agent.sv \
               tb/mca_tb.sv
BENCH_TESTS := workload latency core_reset apb_reset reset_first_cycle \
               errors timeout rsp_stall one_bank random models fill
BENCH_BIN   := $(BENCH_DIR)/mca_tb

# The kit models the clock gate in RVT only, so a run-time copy takes the
# SLVT name that the RTL instantiates.
KIT_SEQ     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_CELLS := $(BENCH_DIR)/cells.v

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(BENCH_CELLS): $(KIT_SEQ)
	@mkdir -p $(BENCH_DIR)
	sed -n '/^primitive altos_latch (/,/^endprimitive/p' $< > $@
	sed -n '/^module ICGx3_ASAP7_75t_R /,/^endmodule/p' $< | sed 's/ICGx3_ASAP7_75t_R /ICGx3_ASAP7_75t_SL /' >> $@

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_CELLS)
	$(SIM_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module mca_tb -Mdir $(BENCH_DIR)/obj -o $(abspath $@) \
	  $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only when its last line is BENCH PASS. The simulator's own
# closing lines start with '- ' and are skipped.
BENCH_LAST = grep -v '^- ' $(1) | tail -n 1

$(BENCH_DIR)/%.log: $(BENCH_BIN) FORCE
	@$(BENCH_BIN) +test=$* +period_ns=0.8 > $@ 2>&1 || true
	@if [ "$$($(call BENCH_LAST,$@))" = "BENCH PASS" ]; then echo "bench $*: pass"; else echo "bench $*: FAIL (see $@)"; fi

.PHONY: bench bench-build
bench-build: $(BENCH_BIN)

bench: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_TESTS)))
	@grep -h '^FIGURE' $^ || true
	@failed=0; for t in $(BENCH_TESTS); do \
	  [ "$$($(call BENCH_LAST,$(BENCH_DIR)/$$t.log))" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed of $(words $(BENCH_TESTS)) runs failed"; exit 1; fi; \
	echo "bench: all $(words $(BENCH_TESTS)) runs pass"

# ----------------------------------------------------------------------------
# Spoiled inputs
# ----------------------------------------------------------------------------
# Each case spoils one file of a copy, and the run that holds the check must
# then fail with that check's own message. bench-fault passes only when all
# three runs do.
FAULT_DIR := $(BENCH_DIR)/fault

$(FAULT_DIR)/rr/mca_ack_column.sv: rtl/mca_ack_column.sv tests/cases/bench_rr_pointer_drop.sed
	@mkdir -p $(@D)
	sed -f tests/cases/bench_rr_pointer_drop.sed $< > $@
	@if cmp -s $< $@; then echo "bench-fault: the round-robin case changed nothing"; exit 1; fi

$(FAULT_DIR)/log/mca_tb.sv: tb/mca_tb.sv tests/cases/bench_log_auto_ack.sed
	@mkdir -p $(@D)
	sed -f tests/cases/bench_log_auto_ack.sed $< > $@
	@if cmp -s $< $@; then echo "bench-fault: the log case changed nothing"; exit 1; fi

$(FAULT_DIR)/skip/mca_alloc.sv: rtl/mca_alloc.sv tests/cases/bench_alloc_skip_short.sed
	@mkdir -p $(@D)
	sed -f tests/cases/bench_alloc_skip_short.sed $< > $@
	@if cmp -s $< $@; then echo "bench-fault: the skip case changed nothing"; exit 1; fi

FAULT_SKIP_RTL = $(patsubst rtl/mca_alloc.sv,$(FAULT_DIR)/skip/mca_alloc.sv,$(BENCH_RTL))
FAULT_RR_RTL   = $(patsubst rtl/mca_ack_column.sv,$(FAULT_DIR)/rr/mca_ack_column.sv,$(BENCH_RTL))
FAULT_LOG_TB   = $(patsubst tb/mca_tb.sv,$(FAULT_DIR)/log/mca_tb.sv,$(BENCH_FILES))

$(FAULT_DIR)/rr/mca_tb: $(FAULT_DIR)/rr/mca_ack_column.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_CELLS)
	$(SIM_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module mca_tb -Mdir $(FAULT_DIR)/rr/obj -o $(abspath $@) \
	  $(BENCH_CELLS) $(BENCH_MODELS) $(FAULT_RR_RTL) $(BENCH_FILES) > $(FAULT_DIR)/rr/build.log 2>&1 \
	  || { tail -30 $(FAULT_DIR)/rr/build.log; exit 1; }

$(FAULT_DIR)/log/mca_tb: $(FAULT_DIR)/log/mca_tb.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_CELLS)
	$(SIM_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module mca_tb -Mdir $(FAULT_DIR)/log/obj -o $(abspath $@) \
	  $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(FAULT_LOG_TB) > $(FAULT_DIR)/log/build.log 2>&1 \
	  || { tail -30 $(FAULT_DIR)/log/build.log; exit 1; }

$(FAULT_DIR)/skip/mca_tb: $(FAULT_DIR)/skip/mca_alloc.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_CELLS)
	$(SIM_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module mca_tb -Mdir $(FAULT_DIR)/skip/obj -o $(abspath $@) \
	  $(BENCH_CELLS) $(BENCH_MODELS) $(FAULT_SKIP_RTL) $(BENCH_FILES) > $(FAULT_DIR)/skip/build.log 2>&1 \
	  || { tail -30 $(FAULT_DIR)/skip/build.log; exit 1; }

.PHONY: bench-fault
bench-fault: $(FAULT_DIR)/rr/mca_tb $(FAULT_DIR)/log/mca_tb $(FAULT_DIR)/skip/mca_tb
	@$(FAULT_DIR)/rr/mca_tb +test=latency +period_ns=0.8 > $(FAULT_DIR)/rr/latency.log 2>&1 || true
	@$(FAULT_DIR)/log/mca_tb +test=fill +period_ns=0.8 > $(FAULT_DIR)/log/fill.log 2>&1 || true
	@$(FAULT_DIR)/skip/mca_tb +test=fill +period_ns=0.8 > $(FAULT_DIR)/skip/fill.log 2>&1 || true
	@failed=0; \
	if grep -q 'round robin: bank .* answered' $(FAULT_DIR)/rr/latency.log; then \
	  echo "bench-fault: latency fails on the starved lane, as it must"; \
	else echo "bench-fault: latency did not report the starved lane (see $(FAULT_DIR)/rr/latency.log)"; failed=1; fi; \
	if grep -q 'after the traffic: tag was never logged' $(FAULT_DIR)/log/fill.log; then \
	  echo "bench-fault: fill fails on the unlogged tag, as it must"; \
	else echo "bench-fault: fill did not report the unlogged tag (see $(FAULT_DIR)/log/fill.log)"; failed=1; fi; \
	if grep -q 'chosen on the advertisement after its take' $(FAULT_DIR)/skip/fill.log; then \
	  echo "bench-fault: fill fails on the bank chosen after its take, as it must"; \
	else echo "bench-fault: fill did not report the bank chosen after its take (see $(FAULT_DIR)/skip/fill.log)"; failed=1; fi; \
	exit $$failed

FORCE:
