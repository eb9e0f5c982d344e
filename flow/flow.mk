# ============================================================================
# flow.mk : layout stages, floorplan to placement
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST      ?= $(BUILD)/synth/mca.v
PLACED_DEF   := $(BUILD)/place/mca.def
FLOW_SDC     ?= constraints/mca_flow.sdc
OPENROAD     ?= openroad

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) \
             FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS)

LAYOUT_COMMON      = flow/setup.tcl flow/flow.mk
LAYOUT_CONSTRAINTS = $(wildcard constraints/*.sdc)

# A stage runs its script on the previous stage's database and keeps a log
# beside its own. The log's tail is shown when the stage fails.
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) $(PNR_CMD) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
	@grep -h '^STAGE' $(BUILD)/$(1)/$(1).log
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: floorplan pdn scan place layout-picture layout-check layout-check-bad

floorplan: $(BUILD)/floorplan/mca.odb
pdn:       $(BUILD)/pdn/mca.odb
scan:      $(BUILD)/scan/mca.odb
place:     $(BUILD)/place/mca.odb

$(BUILD)/floorplan/mca.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST) $(LAYOUT_CONSTRAINTS)
	$(call run_stage,floorplan)

$(BUILD)/pdn/mca.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(BUILD)/floorplan/mca.odb
	$(call run_stage,pdn)

$(BUILD)/scan/mca.odb: flow/scan.tcl $(LAYOUT_COMMON) $(BUILD)/pdn/mca.odb
	$(call run_stage,scan)

$(BUILD)/place/mca.odb: flow/place.tcl $(LAYOUT_COMMON) $(BUILD)/scan/mca.odb $(LAYOUT_CONSTRAINTS)
	$(call run_stage,place)

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------
layout-picture: $(BUILD)/place/mca.png

$(BUILD)/place/mca.png: flow/picture.tcl $(BUILD)/place/mca.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/place/mca.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=1600 $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(BUILD)/place/picture.log 2>&1 || { tail -20 $(BUILD)/place/picture.log; exit 1; }
	@test -s $@

LAYOUT_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SCAN_CHAINS=$(BUILD)/scan/chains.txt FLOW_DIR=flow

layout-check: $(BUILD)/place/mca.odb
	$(LAYOUT_CHECK_ENV) LAYOUT_DEF=$(PLACED_DEF) $(OPENROAD) -no_init -exit checks/layout.tcl \
	  > $(BUILD)/place/layout_check.log 2>&1 || { grep -E '^(PASS|FAIL|  )' $(BUILD)/place/layout_check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/place/layout_check.log

# The check must fail on a placement spoiled on purpose.
layout-check-bad: $(BUILD)/place/mca.odb
	@mkdir -p $(BUILD)/tests
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PLACED_DEF) BAD_DEF=$(BUILD)/tests/layout_bad.def \
	  $(OPENROAD) -no_init -exit tests/cases/layout_bad.tcl > $(BUILD)/tests/layout_bad.log 2>&1
	@if $(LAYOUT_CHECK_ENV) LAYOUT_DEF=$(BUILD)/tests/layout_bad.def $(OPENROAD) -no_init -exit \
	    checks/layout.tcl > $(BUILD)/tests/layout_check_bad.log 2>&1; then \
	  echo "layout check passed a spoiled placement"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(BUILD)/tests/layout_check_bad.log
