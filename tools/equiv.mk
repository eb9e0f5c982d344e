# ============================================================================
# equiv.mk : netlist against RTL equivalence, and simulator flags
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Any netlist of the flow can be checked, for example after routing:
#   make equiv EQUIV_NETLIST=build/final/mca.v
# Its run folder is named after the netlist's own folder (build/equiv/synth).
EQUIV_NETLIST ?= $(BUILD)/synth/mca.v
EQUIV_HINTS   ?= $(BUILD)/synth/stages
EQUIV_RUN     ?= $(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))
EQUIV_WALL_S  ?= 3600
EQUIV_RSS_GB  ?= 24

# A metal-only revision lists the spare flip-flops that hold its new
# registers, as SPARE REGISTER lines, and the copy gives them the names that
# the revision's synthesized netlist EQUIV_NAMES has for them.
EQUIV_REGISTERS ?=
EQUIV_NAMES     ?=

EQUIV_DIR     := $(BUILD)/equiv
EQUIV_REF     := $(EQUIV_DIR)/ref/ref.v
EQUIV_JOB     := tools/equiv/mca.yaml.in
EQUIV_SCRIPTS := tools/equiv/run.sh tools/equiv/remove_ports.py tools/equiv/rename_registers.py $(EQUIV_JOB)

# The RTL ties the scan outputs low and the layout stitches them, so they
# leave both designs, and scan_en is held at 0 in the job.
EQUIV_REMOVED_PORTS := scan_out

# Libraries as synthesis reads them, macros last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    := $(foreach vt,LVT RVT SLVT, \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                 $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib \
                 $(EQUIV_LIB_DIR)/fakeram7_256x32.lib
EQUIV_MACROS  := fakeregfile_128x64 fakeram7_256x32

EQUIV_ENV = EQUIV_REF=$(EQUIV_REF) EQUIV_HINTS=$(EQUIV_HINTS) EQUIV_JOB=$(EQUIV_JOB) \
            EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
            EQUIV_THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_RSS_GB=$(EQUIV_RSS_GB) \
            EQUIV_CMD="$(EQUIV_CMD)" EQUIV_REGISTERS="$(EQUIV_REGISTERS)" EQUIV_NAMES="$(EQUIV_NAMES)"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# One flat word-level module of the RTL, macros as boxes compared at their pins
$(eval $(call content_stamp,equiv_ref,$(RTL_FILES) tools/equiv.mk,NUM_BANKS=$(NUM_BANKS) $(TOOL_VERSIONS)))

$(EQUIV_REF): $(STAMPS)/equiv_ref
	@mkdir -p $(@D)
	@$(SYNTH) ref --top mca $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) -G NUM_BANKS=$(NUM_BANKS) \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/ref.log; exit 1; }
	@if grep -q '^stop' $(@D)/findings.txt; then grep '^stop' $(@D)/findings.txt; rm -f $@; exit 1; fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: equiv equiv-fault

equiv: $(EQUIV_REF) $(EQUIV_NETLIST) $(EQUIV_SCRIPTS) $(EQUIV_REGISTERS)
	@$(EQUIV_ENV) tools/equiv/run.sh $(EQUIV_DIR)/$(EQUIV_RUN) $(EQUIV_NETLIST)

# The synthesized netlist with one gate changed must be found different, with
# exit 1. No answer, or a refused input, fails this target as well.
EQUIV_FAULT_CASE    := tests/cases/equiv_request_gate.sed
EQUIV_FAULT_NETLIST := $(EQUIV_DIR)/fault-input/mca.v

equiv-fault: $(EQUIV_REF) $(SYNTH_NETLIST) $(EQUIV_SCRIPTS) $(EQUIV_FAULT_CASE) $(EQUIV_REGISTERS)
	@mkdir -p $(dir $(EQUIV_FAULT_NETLIST))
	@sed -f $(EQUIV_FAULT_CASE) $(SYNTH_NETLIST) > $(EQUIV_FAULT_NETLIST)
	@changed=$$(diff $(SYNTH_NETLIST) $(EQUIV_FAULT_NETLIST) | grep -c '^>' || true); \
	if [ "$$changed" != 1 ]; then echo "equiv-fault: the case changed $$changed lines, not one gate"; exit 1; fi
	@diff $(SYNTH_NETLIST) $(EQUIV_FAULT_NETLIST) | grep '^[<>]' | sed 's/^/  /' || true
	@status=0; $(EQUIV_ENV) tools/equiv/run.sh $(EQUIV_DIR)/fault $(EQUIV_FAULT_NETLIST) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-fault: pass, the changed gate was found"; \
	else echo "equiv-fault: FAIL, exit $$status where 1 was expected"; exit 1; fi

# ----------------------------------------------------------------------------
# Simulator flags for the project's own checks
# ----------------------------------------------------------------------------
# Zero-delay runs of the kit's cell models, which have specify blocks
SIM_CELL_FLAGS := -nospecify
