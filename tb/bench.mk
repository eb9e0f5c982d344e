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

FORCE:
