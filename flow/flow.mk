# ============================================================================
# flow.mk : layout stages, floorplan to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST      ?= $(BUILD)/synth/mca.v
PLACED_DEF   := $(BUILD)/place/mca.def
FINAL_DIR    := $(BUILD)/final
FLOW_SDC     ?= constraints/mca_flow.sdc
OPENROAD     ?= openroad
KLAYOUT      ?= klayout

# The router's threads are pinned to as many cores, so that a run keeps to
# its share of the machine.
PNR_CPUS ?= 0-$(shell expr $(THREADS) - 1)

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) \
             FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS)

LAYOUT_COMMON      = flow/setup.tcl
CORNER_COMMON      = flow/setup.tcl flow/corners.tcl
LAYOUT_CONSTRAINTS = $(wildcard constraints/*.sdc)
LAYOUT_SETTINGS    = $(LAYOUT_ENV) PNR_CPUS=$(PNR_CPUS) $(PNR_CMD)

# Views of the kit that the stream and the checks read
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
KIT_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage is redone when the content of its script, its settings or the
# previous stage's database changes, never for dates alone. The extra
# prerequisites of a stamp only make sure that its files exist first.
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST) $(LAYOUT_CONSTRAINTS),$(LAYOUT_SETTINGS)))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(LAYOUT_COMMON) $(BUILD)/floorplan/mca.odb,$(LAYOUT_SETTINGS)))
$(eval $(call content_stamp,scan,flow/scan.tcl $(LAYOUT_COMMON) $(BUILD)/pdn/mca.odb,$(LAYOUT_SETTINGS)))
$(eval $(call content_stamp,place,flow/place.tcl $(LAYOUT_COMMON) $(BUILD)/scan/mca.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_SETTINGS)))
$(eval $(call content_stamp,cts,flow/cts.tcl $(CORNER_COMMON) $(BUILD)/place/mca.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_SETTINGS)))
$(eval $(call content_stamp,route,flow/route.tcl $(CORNER_COMMON) $(BUILD)/cts/mca.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_SETTINGS)))
$(eval $(call content_stamp,eco,flow/eco.tcl $(CORNER_COMMON) $(BUILD)/route/mca.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_SETTINGS)))
$(eval $(call content_stamp,final,flow/finish.tcl $(LAYOUT_COMMON) $(BUILD)/eco/mca.odb,$(LAYOUT_SETTINGS)))
$(eval $(call content_stamp,stream,flow/stream.py $(FINAL_DIR)/mca.def $(KIT_LEFS) $(KIT_GDS),$(KLAYOUT)))

$(STAMPS)/floorplan: $(NETLIST)
$(STAMPS)/pdn:       $(BUILD)/floorplan/mca.odb
$(STAMPS)/scan:      $(BUILD)/pdn/mca.odb
$(STAMPS)/place:     $(BUILD)/scan/mca.odb
$(STAMPS)/cts:       $(BUILD)/place/mca.odb
$(STAMPS)/route:     $(BUILD)/cts/mca.odb
$(STAMPS)/eco:       $(BUILD)/route/mca.odb
$(STAMPS)/final:     $(BUILD)/eco/mca.odb
$(STAMPS)/stream:    $(FINAL_DIR)/mca.odb

# A stage runs its script on the previous stage's database and keeps a log
# beside its own. The log's tail is shown when the stage fails.
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) taskset -c $(PNR_CPUS) $(PNR_CMD) flow/$(2).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
	@grep -h '^STAGE' $(BUILD)/$(1)/$(1).log
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: floorplan pdn scan place cts route eco final

floorplan: $(BUILD)/floorplan/mca.odb
pdn:       $(BUILD)/pdn/mca.odb
scan:      $(BUILD)/scan/mca.odb
place:     $(BUILD)/place/mca.odb
cts:       $(BUILD)/cts/mca.odb
route:     $(BUILD)/route/mca.odb
eco:       $(BUILD)/eco/mca.odb
final:     $(FINAL_DIR)/mca.gds

$(BUILD)/floorplan/mca.odb: $(STAMPS)/floorplan
	$(call run_stage,floorplan,floorplan)

$(BUILD)/pdn/mca.odb: $(STAMPS)/pdn
	$(call run_stage,pdn,pdn)

$(BUILD)/scan/mca.odb: $(STAMPS)/scan
	$(call run_stage,scan,scan)

$(BUILD)/place/mca.odb: $(STAMPS)/place
	$(call run_stage,place,place)

$(BUILD)/cts/mca.odb: $(STAMPS)/cts
	$(call run_stage,cts,cts)
	@grep -h '^SLACK' $(BUILD)/cts/summary.rpt

$(BUILD)/route/mca.odb: $(STAMPS)/route
	$(call run_stage,route,route)
	@grep -h -E '^(SLACK|router)' $(BUILD)/route/summary.rpt

$(BUILD)/eco/mca.odb: $(STAMPS)/eco
	$(call run_stage,eco,eco)
	@grep -h -E '^(SLACK|router|hold repair)' $(BUILD)/eco/summary.rpt

$(FINAL_DIR)/mca.odb: $(STAMPS)/final
	$(call run_stage,final,finish)

# Cell layouts from the kit. The SRAMs have none and stay black boxes.
$(FINAL_DIR)/mca.gds: $(STAMPS)/stream
	@echo "layout: stream"
	@PLATFORM_DIR=$(PLATFORM_DIR) STREAM_DEF=$(FINAL_DIR)/mca.def STREAM_GDS=$@ \
	  STREAM_LEFS="$(KIT_LEFS)" STREAM_CELL_GDS="$(KIT_GDS)" STREAM_BLACK_BOXES='^fake' \
	  $(KLAYOUT) -zz -r flow/stream.py > $(FINAL_DIR)/stream.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/stream.log; exit 1; }
	@grep -h '^stream:' $(FINAL_DIR)/stream.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
.PHONY: layout-picture pictures unit-picture

layout-picture: $(BUILD)/place/mca.png
pictures: $(BUILD)/place/mca.png $(FINAL_DIR)/mca.png $(FINAL_DIR)/mca_units.png
unit-picture: $(FINAL_DIR)/mca_units.png

# The README's picture is this one, copied to doc/images with the run's name
PICTURE_RUN  ?= $(notdir $(realpath $(BUILD)))
PYTHON_EXE   ?= python3
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

$(eval $(call content_stamp,picture-place,flow/picture.tcl $(PLACED_DEF),1600))
$(eval $(call content_stamp,picture-final,flow/picture.tcl $(FINAL_DIR)/mca.def,1600))
$(STAMPS)/picture-place: $(BUILD)/place/mca.odb
$(STAMPS)/picture-final: $(FINAL_DIR)/mca.odb

define draw_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) \
	  PICTURE_PNG=$(2) PICTURE_WIDTH=1600 $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(dir $(2))picture.log 2>&1 || { tail -20 $(dir $(2))picture.log; exit 1; }
	@test -s $(2)
endef

$(BUILD)/place/mca.png: $(STAMPS)/picture-place
	$(call draw_picture,$(PLACED_DEF),$@)

$(FINAL_DIR)/mca.png: $(STAMPS)/picture-final
	$(call draw_picture,$(FINAL_DIR)/mca.def,$@)

$(eval $(call content_stamp,picture-units,flow/unit_picture.py $(FINAL_DIR)/mca.def,$(PICTURE_RUN)))
$(STAMPS)/picture-units: $(FINAL_DIR)/mca.odb

$(FINAL_DIR)/mca_units.png: $(STAMPS)/picture-units
	$(PYTHON_EXE) flow/unit_picture.py --def $(FINAL_DIR)/mca.def --lef $(PICTURE_LEFS) \
	  --png $@ --run $(PICTURE_RUN) > $(FINAL_DIR)/unit_picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/unit_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
.PHONY: layout-check layout-check-bad clock-check clock-check-bad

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

# Clock insertion, skew and SLVT share, on the final layout
CLOCK_DEF       ?= $(FINAL_DIR)/mca.def
CLOCK_CHECK_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_SDC=$(FLOW_SDC)

clock-check: $(FINAL_DIR)/mca.odb
	@$(CLOCK_CHECK_ENV) LAYOUT_DEF=$(CLOCK_DEF) $(OPENROAD) -no_init -exit checks/clock.tcl \
	  > $(FINAL_DIR)/clock_check.log 2>&1 || { grep -E '^(PASS|FAIL|  )' $(FINAL_DIR)/clock_check.log; exit 1; }
	@grep -E '^(PASS|FAIL|  )' $(FINAL_DIR)/clock_check.log

# The check must fail on a clock tree spoiled on purpose.
clock-check-bad: $(BUILD)/cts/mca.odb
	@mkdir -p $(BUILD)/tests
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(BUILD)/cts/mca.def BAD_DEF=$(BUILD)/tests/clock_bad.def \
	  $(OPENROAD) -no_init -exit tests/cases/clock_bad.tcl > $(BUILD)/tests/clock_bad.log 2>&1
	@if $(CLOCK_CHECK_ENV) LAYOUT_DEF=$(BUILD)/tests/clock_bad.def $(OPENROAD) -no_init -exit \
	    checks/clock.tcl > $(BUILD)/tests/clock_check_bad.log 2>&1; then \
	  echo "clock check passed a spoiled clock tree"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(BUILD)/tests/clock_check_bad.log
