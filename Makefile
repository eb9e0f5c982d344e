# ============================================================================
# Makefile : Korhogo-MCA build, RTL to sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD     ?= build
NUM_BANKS ?= 10

include tools/tools.mk

SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/mca.toml

# RTL in dependency order, as design.json lists it
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ============================================================================
# Content stamps
# ============================================================================
# $(eval $(call content_stamp,NAME,FILES,SETTINGS)) makes $(STAMPS)/NAME, a
# list of the files' SHA-256 sums and the settings text. The list is
# replaced only when it differs, so a target that depends on it is redone
# when its inputs' contents change, never for their dates alone.
STAMPS := $(BUILD)/stamps

define content_stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

FORCE:

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_DIR     := $(BUILD)/synth
SYNTH_SDC     := constraints/mca_flow.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/mca.v
SYNTH_INPUTS  := $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),NUM_BANKS=$(NUM_BANKS) $(RTL_FILES) $(TOOL_VERSIONS)))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: NUM_BANKS=$(NUM_BANKS), log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	if ! $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1; then tail -30 $(SYNTH_DIR)/synth.log; exit 1; fi; \
	echo "synthesis: $$(( $$(date +%s) - start )) s"

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ============================================================================
# Other areas
# ============================================================================
# Each fragment brings its own targets: model, bench, the layout stages
# floorplan, place, cts, route and final, and the later revisions.
-include model/model.mk
-include tb/bench.mk
-include eco/eco.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/eco.mk
include tools/equiv.mk
include checks/checks.mk
include checks/scan.mk

# ============================================================================
# Sign-off
# ============================================================================
# Constraints are judged early on the placed layout once the flow gives one,
# and on the synthesized netlist before that.
EARLY_INPUT := $(if $(PLACED_DEF),$(PLACED_DEF),$(SYNTH_NETLIST))
EARLY_STAGE := $(if $(PLACED_DEF),place,$(SYNTH_NETLIST))

.PHONY: test size early signoff

test:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/test

size: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only size -j $(THREADS) --out $(BUILD)/signoff/size

early: $(EARLY_STAGE)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(THREADS) --out $(BUILD)/signoff/early

# The whole sign-off run of each level, then the project's own checks of
# what the command does not measure, one level at a time: a whole run takes
# about 90 minutes at -j 4, and only one fits in memory. A level that fails
# does not stop the next; the last line counts the levels that passed.
OWN_CHECKS      := layout-check scan-sim clock-check route-check xcheck equiv-final handoff-check
OWN_CHECKS_mca  := $(OWN_CHECKS)
ECO_ALL_REVISIONS := $(ECO_LAYOUT_REVISIONS) $(ECO_METAL_REVISIONS)
SIGNOFF_LEVELS  := mca $(ECO_ALL_REVISIONS)
SIGNOFF_CONFIG_mca := $(SIGNOFF_CONFIG)
$(foreach rev,$(ECO_ALL_REVISIONS),$(eval SIGNOFF_CONFIG_$(rev) := signoff/$(rev).toml))
$(foreach rev,$(ECO_ALL_REVISIONS),$(eval OWN_CHECKS_$(rev) := $(rev)-checks $(rev)-changes $(rev)-handoff-check))

SIGNOFF_FLAGS ?=

signoff: $(SYNTH_NETLIST) final handoff \
         $(foreach rev,$(ECO_ALL_REVISIONS),$(rev)-synth $(rev)-stream $(rev)-changes $(rev)-handoff)
	@failed=""; \
	$(foreach level,$(SIGNOFF_LEVELS),\
	echo "signoff: level $(level)"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_$(level)) -j 4 $(SIGNOFF_FLAGS) || failed="$$failed $(level):signoff"; \
	for check in $(OWN_CHECKS_$(level)); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $(level):$$check"; \
	done; ) \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level signed off and every own check passed"

# ============================================================================
# Routed layout
# ============================================================================
# CI's bars on the routed layout: no router violation, no unrouted net, and
# no negative slack that signoff/pending does not list.
.PHONY: route-check route-check-bad equiv-final

# The last netlist of the flow, proven equal to the RTL.
equiv-final: final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/final/mca.v

route-check: final
	python3 checks/route_check.py $(BUILD)/eco/summary.rpt $(BUILD)/final/mca.def signoff/pending

route-check-bad: final
	@if python3 checks/route_check.py tests/cases/route_summary_bad.rpt $(BUILD)/final/mca.def signoff/pending; then \
	  echo "route check passed a spoiled summary"; exit 1; fi
	@echo "route-check-bad: the spoiled summary was refused"

# ============================================================================
# Groups
# ============================================================================
.PHONY: all ci

all: synth bench final handoff

# What .ci/run calls on every landing. Each step runs even when an earlier
# one failed, and the last line counts them. The layout goes as far as the
# flow reaches.
CI_STEPS ?= test mca_eco1-test mca_eco2-test synth place layout-check layout-check-bad scan-sim scan-sim-fault early final route-check route-check-bad clock-check clock-check-bad equiv-final equiv-fault xcheck xcheck-fault handoff-check handoff-check-bad \
            mca_eco1-layout mca_eco1-route-check mca_eco1-changes \
            mca_eco2-layout mca_eco2-route-check mca_eco2-changes \
            mca_eco1-frozen-check mca_eco2-frozen-check frozen-check-bad \
            mca_eco1-equiv mca_eco2-equiv \
            mca_eco3-test mca_eco3-layout mca_eco3-route-check mca_eco3-changes mca_eco3-frozen-check \
            mca_eco3-frozen mca_eco3-equiv

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; \
	  fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
