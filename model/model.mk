# ============================================================================
# model.mk : Murphi protocol and bank pipeline models
# ============================================================================

BUILD         ?= build
MODEL_DIR     := $(BUILD)/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -pthread
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES   := mca_messages mca_bank_pipe
MODEL_FAULTS  := $(sort $(wildcard tests/cases/model_*.sed))

# The message model checks progress with its own liveness property, because
# its finished state still has commands that change nothing.
RUMUR_FLAGS_mca_messages  := --deadlock-detection off
RUMUR_FLAGS_mca_bank_pipe :=

.PHONY: model model-faults

# ============================================================================
# Build
# ============================================================================

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# ============================================================================
# Check
# ============================================================================

# A pass needs exit 0 and the verifier's own "No error found", because an
# unreached cover prints an error but still exits 0.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.bin)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.bin > $$log 2>&1; rc=$$?; \
	  summary=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$summary"; \
	  else \
	    echo "model $$name: FAIL (exit $$rc, see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Every broken variant must end in a counterexample trace. One that passes,
# times out, leaves the model unchanged or fails to build fails the target.
model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@status=0; \
	if [ -z "$(MODEL_FAULTS)" ]; then echo "model-faults: no cases found"; exit 1; fi; \
	for case in $(MODEL_FAULTS); do \
	  name=$$(basename $$case .sed); \
	  case $$name in \
	    model_msg_*)  model=mca_messages; flags="$(RUMUR_FLAGS_mca_messages)";; \
	    model_pipe_*) model=mca_bank_pipe; flags="$(RUMUR_FLAGS_mca_bank_pipe)";; \
	    *) echo "fault $$name: FAIL (no model for this name)"; status=1; continue;; \
	  esac; \
	  base=$(MODEL_DIR)/faults/$$name; \
	  sed -f $$case model/$$model.m > $$base.m; \
	  if cmp -s $$base.m model/$$model.m; then \
	    echo "fault $$name: FAIL (variant equals $$model)"; status=1; continue; \
	  fi; \
	  if ! $(RUMUR) --quiet --threads $(MODEL_THREADS) $$flags --output $$base.c $$base.m \
	     || ! $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c; then \
	    echo "fault $$name: FAIL (does not build)"; status=1; continue; \
	  fi; \
	  timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1; rc=$$?; \
	  if grep -q 'The following is the error trace' $$base.log; then \
	    echo "fault $$name: counterexample, $$(grep -m1 -E 'Assertion failed|Invariant|Liveness|Deadlock' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "fault $$name: FAIL (no counterexample, exit $$rc, see $$base.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
