# ============================================================================
# handoff.mk : hand-off views for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The views come from the last layout stage. A stage added after routing
# must leave mca.odb, mca.v and mca.gds in its own folder.
HANDOFF_STAGE   ?= final
HANDOFF_CORNERS := SS TT FF
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_INPUT   := $(BUILD)/$(HANDOFF_STAGE)
HANDOFF_ODB     := $(HANDOFF_INPUT)/mca.odb

HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mca_$(corner).lib)
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mca_$(corner).spef)
HANDOFF_VIEWS   := $(HANDOFF_DIR)/mca.lef $(HANDOFF_DIR)/mca.sdc $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
                   $(HANDOFF_DIR)/mca.v $(HANDOFF_DIR)/mca.gds

HANDOFF_ENV      = $(LAYOUT_ENV) HANDOFF_STAGE=$(HANDOFF_STAGE)
HANDOFF_SETTINGS = $(LAYOUT_SETTINGS) HANDOFF_STAGE=$(HANDOFF_STAGE)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A view is redone when its script, the constraints or the stage's database
# change. The LEF and SDC session also reads the slow corner's parasitics.
HANDOFF_CORNER_INPUTS   = flow/handoff.tcl $(LAYOUT_COMMON) $(HANDOFF_ODB) $(LAYOUT_CONSTRAINTS)
HANDOFF_ABSTRACT_INPUTS = flow/handoff_abstract.tcl $(LAYOUT_COMMON) $(HANDOFF_ODB) $(HANDOFF_DIR)/mca_SS.spef \
                          $(LAYOUT_CONSTRAINTS)

$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call content_stamp,handoff-$(corner),$(HANDOFF_CORNER_INPUTS),$(HANDOFF_SETTINGS))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(STAMPS)/handoff-$(corner): $(HANDOFF_ODB)))

$(eval $(call content_stamp,handoff-abstract,$(HANDOFF_ABSTRACT_INPUTS),$(HANDOFF_SETTINGS)))
$(STAMPS)/handoff-abstract: $(HANDOFF_ODB) $(HANDOFF_DIR)/mca_SS.spef

# A session runs one script and keeps its log in run/, beside the run-time
# files, so that the hand-off folder holds the views alone. The log's tail
# is shown when it fails.
define run_handoff
	@mkdir -p $(HANDOFF_DIR)/run
	@echo "handoff: $(1)"
	@$(HANDOFF_ENV) $(2) taskset -c $(PNR_CPUS) $(PNR_CMD) flow/$(3).tcl > $(HANDOFF_DIR)/run/$(1).log 2>&1 \
	  || { tail -30 $(HANDOFF_DIR)/run/$(1).log; exit 1; }
	@grep -h '^STAGE' $(HANDOFF_DIR)/run/$(1).log
endef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{printf "handoff: %-14s %12d bytes\n", $$NF, $$5}'

# One session a corner, with only that corner's libraries loaded
$(HANDOFF_DIR)/mca_%.lib $(HANDOFF_DIR)/mca_%.spef: $(STAMPS)/handoff-%
	$(call run_handoff,corner_$*,HANDOFF_CORNER=$*,handoff)

$(HANDOFF_DIR)/mca.lef $(HANDOFF_DIR)/mca.sdc &: $(STAMPS)/handoff-abstract
	$(call run_handoff,abstract,,handoff_abstract)

# The finishing stage writes the netlist beside its database, and the
# stream writes the GDS. Hard links keep the folder whole without a second
# copy of the GDS.
$(HANDOFF_INPUT)/mca.v: $(HANDOFF_ODB) ;

$(HANDOFF_DIR)/mca.v $(HANDOFF_DIR)/mca.gds: $(HANDOFF_DIR)/%: $(HANDOFF_INPUT)/%
	@mkdir -p $(@D)
	@ln -f $< $@ 2>/dev/null || cp -f $< $@

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
.PHONY: handoff-check handoff-check-bad

HANDOFF_CHECK = python3 checks/handoff_check.py --netlist $(HANDOFF_DIR)/mca.v \
  --def $(HANDOFF_INPUT)/mca.def --sdc $(HANDOFF_DIR)/mca.sdc --gds $(HANDOFF_DIR)/mca.gds \
  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/mca_$(corner).spef)

handoff-check: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/mca.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/mca_$(corner).lib)

# The check must refuse a LEF with one pin taken out, and a fast model
# handed off as the slow one.
handoff-check-bad: $(HANDOFF_VIEWS) tests/cases/handoff_lef_drop_pin.sed
	@mkdir -p $(BUILD)/tests
	@sed -f tests/cases/handoff_lef_drop_pin.sed $(HANDOFF_DIR)/mca.lef > $(BUILD)/tests/handoff_bad.lef
	@if cmp -s $(HANDOFF_DIR)/mca.lef $(BUILD)/tests/handoff_bad.lef; then \
	  echo "handoff-check-bad: the case left the LEF unchanged"; exit 1; fi
	@if $(HANDOFF_CHECK) --lef $(BUILD)/tests/handoff_bad.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/mca_$(corner).lib) \
	    > $(BUILD)/tests/handoff_check_bad_lef.log 2>&1; then \
	  echo "handoff check passed a LEF without a pin"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/tests/handoff_check_bad_lef.log
	@if $(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/mca.lef \
	    --lib SS=$(HANDOFF_DIR)/mca_FF.lib --lib TT=$(HANDOFF_DIR)/mca_TT.lib --lib FF=$(HANDOFF_DIR)/mca_FF.lib \
	    > $(BUILD)/tests/handoff_check_bad_corner.log 2>&1; then \
	  echo "handoff check passed a fast model as the slow one"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/tests/handoff_check_bad_corner.log
