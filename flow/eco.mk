# ============================================================================
# eco.mk : layout of the later revisions on the frozen database
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Each revision starts from the routed result before it: mca_eco1 from the
# frozen layout, mca_eco2 from mca_eco1 and mca_eco3 from mca_eco2. Its
# patched sources stand in $(BUILD)/REV/src, copied and patched by
# eco/eco.mk. A metal-only revision would be listed in ECO_METAL_REVISIONS,
# with an edit eco/REV.spares.tcl that moves pins of unused spare cells and
# of cells of the start. None is listed: the metal-only edit of mca_eco3 in
# eco/metal/ fits only the layout of mca_eco2 before the command and log
# mends (README).
ECO_LAYOUT_REVISIONS := mca_eco1 mca_eco2 mca_eco3
ECO_METAL_REVISIONS  :=
ECO_START_mca_eco1 := $(FINAL_DIR)
ECO_START_mca_eco2 := $(BUILD)/mca_eco1/final
ECO_START_mca_eco3 := $(BUILD)/mca_eco2/final

# ECO_EDIT=FILE routes a metal-only revision with another edit, such as a
# test edit kept outside the checkout.
ECO_EDIT ?=
eco_edit = $(or $(ECO_EDIT),eco/$(1).spares.tcl)

# Views that the cone matching reads: pin directions and cell functions
ECO_LEFS = $(KIT_LEFS)
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
             OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

# Sources of a revision, in the order that design.json gives
eco_rtl = $(addprefix $(BUILD)/$(1)/src/,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Targets of every revision
# ----------------------------------------------------------------------------
# $(eval $(call eco_common,REV)) makes REV-synth, REV-stream, REV-equiv, the
# checks and the hand-off views, which every revision builds alike from its
# final folder.
define eco_common
$(eval $(call content_stamp,$(1)-synth,$(call eco_rtl,$(1)) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk,NUM_BANKS=$(NUM_BANKS) $(RTL_FILES) $(TOOL_VERSIONS)))
$(eval $(call content_stamp,$(1)-stream,flow/stream.py $(BUILD)/$(1)/final/mca.def $(KIT_LEFS) $(KIT_GDS),$(KLAYOUT)))

$(STAMPS)/$(1)-synth:  $(BUILD)/$(1)/src.done
$(STAMPS)/$(1)-stream: $(BUILD)/$(1)/final/mca.odb

.PHONY: $(1)-synth $(1)-stream $(1)-equiv
.PHONY: $(1)-scan-sim $(1)-xcheck $(1)-clock-check $(1)-layout-check $(1)-route-check $(1)-checks

$(1)-synth:   $(BUILD)/$(1)/synth/mca.v
$(1)-stream:  $(BUILD)/$(1)/final/mca.gds

# Synthesis with the frozen design's script and settings
$(BUILD)/$(1)/synth/mca.v: SYNTH_DIR = $(BUILD)/$(1)/synth
$(BUILD)/$(1)/synth/mca.v: RTL_FILES := $(call eco_rtl,$(1))
$(BUILD)/$(1)/synth/mca.v: $(STAMPS)/$(1)-synth
	@mkdir -p $$(SYNTH_DIR)
	@echo "synthesis $(1): log in $$(SYNTH_DIR)/synth.log"
	@$$(SYNTH_CMD) > $$(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $$(SYNTH_DIR)/synth.log; exit 1; }

$(BUILD)/$(1)/final/mca.gds: $(STAMPS)/$(1)-stream
	@PLATFORM_DIR=$$(PLATFORM_DIR) STREAM_DEF=$(BUILD)/$(1)/final/mca.def STREAM_GDS=$$@ \
	  STREAM_LEFS="$$(KIT_LEFS)" STREAM_CELL_GDS="$$(KIT_GDS)" STREAM_BLACK_BOXES='^fake' \
	  $$(KLAYOUT) -zz -r flow/stream.py > $(BUILD)/$(1)/final/stream.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final/stream.log; exit 1; }
	@grep -h '^stream:' $(BUILD)/$(1)/final/stream.log

# The frozen design's checks, given the revision's files. The sub-makes take
# the revision's layout as it is and never rebuild it.
$(1)-equiv: $(BUILD)/$(1)/final/mca.odb $(BUILD)/$(1)/synth/mca.v
	@$$(MAKE) --no-print-directory equiv -o $(BUILD)/$(1)/final/mca.v \
	  RTL_FILES="$(call eco_rtl,$(1))" STAMPS=$(BUILD)/$(1)/stamps EQUIV_DIR=$(BUILD)/$(1)/equiv \
	  EQUIV_HINTS=$(BUILD)/$(1)/synth/stages EQUIV_NETLIST=$(BUILD)/$(1)/final/mca.v \
	  EQUIV_REGISTERS=$(wildcard eco/$(1).registers) EQUIV_NAMES=$(BUILD)/$(1)/synth/mca.v

$(1)-scan-sim: $(BUILD)/$(1)/final/mca.odb
	@$$(MAKE) --no-print-directory scan-sim -o $(BUILD)/place/mca.odb SCAN_SIM_DIR=$(BUILD)/$(1)/scan-sim \
	  SCAN_SIM_DEF=$(BUILD)/$(1)/place/mca.def SCAN_SIM_CHAINS=$(BUILD)/$(1)/final/chains.txt \
	  XCHECK_DIR=$(BUILD)/xcheck

# The reset check reads the revision's RTL and synthesized netlist, as it
# reads the frozen design's. A stitched netlist shifts unknowns out of
# scan_out after reset, the frozen layout's as much as a revision's.
$(1)-xcheck: $(BUILD)/$(1)/synth/mca.v
	@$$(MAKE) --no-print-directory xcheck xcheck-gates -o $(BUILD)/$(1)/synth/mca.v \
	  RTL_FILES="$(call eco_rtl,$(1))" XCHECK_DIR=$(BUILD)/$(1)/xcheck XCHECK_NETLIST=$(BUILD)/$(1)/synth/mca.v

$(1)-clock-check: $(BUILD)/$(1)/final/mca.odb
	@$$(CLOCK_CHECK_ENV) LAYOUT_DEF=$(BUILD)/$(1)/final/mca.def $$(OPENROAD) -no_init -exit checks/clock.tcl \
	  > $(BUILD)/$(1)/final/clock_check.log 2>&1 || { grep -E '^(PASS|FAIL|  )' $(BUILD)/$(1)/final/clock_check.log; exit 1; }
	@grep -E '^(PASS|FAIL|  )' $(BUILD)/$(1)/final/clock_check.log

$(1)-layout-check: $(BUILD)/$(1)/final/mca.odb
	@PLATFORM_DIR=$$(PLATFORM_DIR) SCAN_CHAINS=$(BUILD)/$(1)/final/chains.txt FLOW_DIR=flow \
	  LAYOUT_DEF=$(BUILD)/$(1)/place/mca.def $$(OPENROAD) -no_init -exit checks/layout.tcl \
	  > $(BUILD)/$(1)/place/layout_check.log 2>&1 || { grep -E '^(PASS|FAIL|  )' $(BUILD)/$(1)/place/layout_check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/$(1)/place/layout_check.log

$(1)-route-check: $(BUILD)/$(1)/final/mca.odb
	python3 checks/route_check.py $(BUILD)/$(1)/route/summary.rpt $(BUILD)/$(1)/final/mca.def signoff/pending

# Hand-off views of the revision in $(BUILD)/REV/handoff, made by the frozen
# design's hand-off rules from the revision's final stage
ECO_HANDOFF_$(1) = $$(MAKE) --no-print-directory BUILD=$(BUILD)/$(1) \
  -o $(BUILD)/$(1)/final/mca.odb -o $(BUILD)/$(1)/final/mca.v -o $(BUILD)/$(1)/final/mca.gds

.PHONY: $(1)-handoff $(1)-handoff-check
$(1)-handoff: $(BUILD)/$(1)/final/mca.odb $(BUILD)/$(1)/final/mca.gds
	@$$(ECO_HANDOFF_$(1)) handoff

$(1)-handoff-check: $(1)-handoff
	@$$(ECO_HANDOFF_$(1)) handoff-check

# The except list of signoff/REV.toml against the lists that the layout
# stage writes
.PHONY: $(1)-frozen-check
$(1)-frozen-check: $(BUILD)/$(1)/final/mca.odb
	@python3 flow/frozen_except.py --config signoff/$(1).toml --final $(BUILD)/$(1)/final --check

# The revision's routed layout colored by unit, as the frozen design's
# picture; the ECO's own cells carry no unit in their names and are gray
.PHONY: $(1)-units
$(1)-units: $(BUILD)/$(1)/final/$(1)_units.png
$(BUILD)/$(1)/final/$(1)_units.png: flow/unit_picture.py $(BUILD)/$(1)/final/mca.odb
	@$$(PYTHON_EXE) flow/unit_picture.py --def $(BUILD)/$(1)/final/mca.def --lef $$(PICTURE_LEFS) \
	  --png $$@ --name $(1) --run $$(PICTURE_RUN) > $(BUILD)/$(1)/final/unit_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final/unit_picture.log; exit 1; }

$(1)-checks: $(1)-frozen-check $(1)-scan-sim $(1)-xcheck $(1)-clock-check $(1)-layout-check $(1)-route-check $(1)-equiv

# The sign-off command's frozen check and goals on the routed layout. The
# goals include the locked workload and area figures, so the bench and
# placement checks that measure them run too.
.PHONY: $(1)-frozen
$(1)-frozen: $(BUILD)/$(1)/final/mca.odb $(BUILD)/$(1)/src.done
	$(SIGNOFF) run signoff/$(1).toml --only frozen,goals,bench,placement -j 4 --out $(BUILD)/signoff/$(1)-frozen
endef

# ----------------------------------------------------------------------------
# Functional revisions
# ----------------------------------------------------------------------------
# $(eval $(call eco_layout,REV)) makes REV-cones, REV-layout and
# REV-changes.
define eco_layout
$(eval $(call content_stamp,$(1)-cones,flow/eco_cones.py $(BUILD)/$(1)/synth/mca.v $(ECO_START_$(1))/mca.v,$(1)))
$(eval $(call content_stamp,$(1)-layout,flow/eco_revision.tcl $(CORNER_COMMON) $(BUILD)/$(1)/cones/edit.tcl $(ECO_START_$(1))/mca.odb $(LAYOUT_CONSTRAINTS),$(LAYOUT_SETTINGS)))

$(STAMPS)/$(1)-cones:  $(BUILD)/$(1)/synth/mca.v $(ECO_START_$(1))/mca.odb
$(STAMPS)/$(1)-layout: $(BUILD)/$(1)/cones/edit.tcl

.PHONY: $(1)-cones $(1)-layout $(1)-changes

$(1)-cones:   $(BUILD)/$(1)/cones/edit.tcl
$(1)-layout:  $(BUILD)/$(1)/final/mca.odb
$(1)-changes: $(BUILD)/$(1)/final/changes.rpt

# Cones that differ from the start, as an edit script
$(BUILD)/$(1)/cones/edit.tcl: $(STAMPS)/$(1)-cones
	@mkdir -p $$(@D)
	@python3 flow/eco_cones.py --start $(ECO_START_$(1))/mca.v --revision $(BUILD)/$(1)/synth/mca.v \
	  $$(addprefix --lef ,$$(ECO_LEFS)) $$(addprefix --liberty ,$$(ECO_LIBS)) --prefix $(1) --tcl $$@.new --report $$(@D)/cones.rpt \
	  | tee $$(@D)/cones.log
	@mv $$@.new $$@

# Edit, placement, clock leaves, chains, repair, routing and fill
$(BUILD)/$(1)/final/mca.odb: $(STAMPS)/$(1)-layout
	@mkdir -p $(BUILD)/$(1)/route
	@echo "layout: $(1)"
	@$$(LAYOUT_ENV) BUILD_DIR=$(BUILD)/$(1) ECO_PREFIX=$(1) ECO_START_DB=$(ECO_START_$(1))/mca.odb \
	  ECO_EDIT=$(BUILD)/$(1)/cones/edit.tcl taskset -c $$(PNR_CPUS) $$(PNR_CMD) flow/eco_revision.tcl \
	  > $(BUILD)/$(1)/route/revision.log 2>&1 || { tail -30 $(BUILD)/$(1)/route/revision.log; exit 1; }
	@grep -h -E '^(SLACK|router|edges|revision)' $(BUILD)/$(1)/route/summary.rpt

# Instance changes against the start
$(BUILD)/$(1)/final/changes.rpt: flow/eco_report.py $(BUILD)/$(1)/final/mca.odb
	@python3 flow/eco_report.py --start $(ECO_START_$(1))/mca.def --revision $(BUILD)/$(1)/final/mca.def \
	  --renamed $(BUILD)/$(1)/final/renamed_cells.txt --name $(1) --output $$@
endef

# ----------------------------------------------------------------------------
# Metal-only revisions
# ----------------------------------------------------------------------------
# $(eval $(call eco_metal,REV)) makes REV-layout, REV-changes and
# REV-frozen. The stage moves pins and reroutes only the nets that it
# touched, so the instance report must give no change at all, fillers and
# taps included.
define eco_metal
$(eval $(call content_stamp,$(1)-layout,flow/eco_metal.tcl $(CORNER_COMMON) $(call eco_edit,$(1)) $(ECO_START_$(1))/mca.odb $(ECO_START_$(1))/chains.txt $(LAYOUT_CONSTRAINTS),$(LAYOUT_SETTINGS)))

$(STAMPS)/$(1)-layout: $(ECO_START_$(1))/mca.odb $(call eco_edit,$(1))

.PHONY: $(1)-layout $(1)-changes $(1)-frozen

$(1)-layout:  $(BUILD)/$(1)/final/mca.odb
$(1)-changes: $(BUILD)/$(1)/final/changes.rpt

# Edit, routing of the touched nets and the comparison with the start. A
# held route runs the router again in a scratch session, so the stage gets
# the router's command line.
$(BUILD)/$(1)/final/mca.odb: $(STAMPS)/$(1)-layout
	@mkdir -p $(BUILD)/$(1)/route
	@echo "layout: $(1), metal only, edit $(call eco_edit,$(1))"
	@$$(LAYOUT_ENV) BUILD_DIR=$(BUILD)/$(1) ECO_START_DB=$(ECO_START_$(1))/mca.odb ECO_EDIT=$(call eco_edit,$(1)) \
	  ECO_ROUTER="taskset -c $$(PNR_CPUS) $$(PNR_CMD)" taskset -c $$(PNR_CPUS) $$(PNR_CMD) flow/eco_metal.tcl \
	  > $(BUILD)/$(1)/route/metal.log 2>&1 || { tail -30 $(BUILD)/$(1)/route/metal.log; exit 1; }
	@grep -h -E '^(SLACK|router|edges|revision|changed layers|neighbours)' $(BUILD)/$(1)/route/summary.rpt

$(BUILD)/$(1)/final/changes.rpt: flow/eco_report.py $(BUILD)/$(1)/final/mca.odb $(BUILD)/$(1)/route/net_lengths.rpt
	@python3 flow/eco_report.py --start $(ECO_START_$(1))/mca.def --revision $(BUILD)/$(1)/final/mca.def \
	  --metal-only --name $(1) --output $$@

# Picture of the rerouted nets and the spare cells taken, named after the
# build folder's run, as the README's picture is
.PHONY: $(1)-picture
$(1)-picture: $(BUILD)/$(1)/final/$(1)_nets.png
$(BUILD)/$(1)/final/$(1)_nets.png: flow/eco_picture.py $(BUILD)/$(1)/final/changes.rpt
	@$$(PYTHON_EXE) flow/eco_picture.py --def $(BUILD)/$(1)/final/mca.def --nets $(BUILD)/$(1)/final/changes.rpt \
	  --lef $$(PICTURE_LEFS) --png $$@ --name $(1) --run $$(PICTURE_RUN)

# Routed length of every rerouted net, for the run record
$(BUILD)/$(1)/route/net_lengths.rpt: flow/net_lengths.py $(BUILD)/$(1)/final/mca.odb
	@python3 flow/net_lengths.py $(BUILD)/$(1)/final/mca.def $(BUILD)/$(1)/route/rerouted_nets.txt > $$@.new && mv $$@.new $$@

# The routed netlist with one spare gate of the edit changed must be found
# different through the same named copy, with exit 1.
.PHONY: $(1)-equiv-fault
$(1)-equiv-fault: $(BUILD)/$(1)/final/mca.odb $(BUILD)/$(1)/synth/mca.v
	@$$(MAKE) --no-print-directory equiv-fault -o $(BUILD)/$(1)/final/mca.v \
	  RTL_FILES="$(call eco_rtl,$(1))" STAMPS=$(BUILD)/$(1)/stamps EQUIV_DIR=$(BUILD)/$(1)/equiv \
	  EQUIV_HINTS=$(BUILD)/$(1)/synth/stages SYNTH_NETLIST=$(BUILD)/$(1)/final/mca.v \
	  EQUIV_FAULT_CASE=tests/cases/$(1)/equiv_spare_gate.sed EQUIV_REGISTERS=eco/$(1).registers \
	  EQUIV_NAMES=$(BUILD)/$(1)/synth/mca.v

endef

$(foreach revision,$(ECO_LAYOUT_REVISIONS) $(ECO_METAL_REVISIONS),$(eval $(call eco_common,$(revision))))
$(foreach revision,$(ECO_LAYOUT_REVISIONS),$(eval $(call eco_layout,$(revision))))
$(foreach revision,$(ECO_METAL_REVISIONS),$(eval $(call eco_metal,$(revision))))

# A configuration whose except list lacks one removed cell must be refused.
.PHONY: frozen-check-bad
frozen-check-bad: $(BUILD)/mca_eco1/final/mca.odb tests/cases/frozen_except_drop.sed
	@mkdir -p $(BUILD)/frozen-check-bad
	@sed -f tests/cases/frozen_except_drop.sed signoff/mca_eco1.toml > $(BUILD)/frozen-check-bad/mca_eco1.toml
	@if cmp -s signoff/mca_eco1.toml $(BUILD)/frozen-check-bad/mca_eco1.toml; then \
	  echo "frozen-check-bad: the case changed nothing"; exit 1; fi
	@if python3 flow/frozen_except.py --config $(BUILD)/frozen-check-bad/mca_eco1.toml \
	     --final $(BUILD)/mca_eco1/final --check; then \
	  echo "frozen-check-bad: FAIL, a list without a removed cell was accepted"; exit 1; fi
	@echo "frozen-check-bad: the list without a removed cell was refused"
