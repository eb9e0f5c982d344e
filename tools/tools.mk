# ============================================================================
# tools.mk : tool names, versions and command lines
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
THREADS := 8

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD     = $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(NUM_BANKS) $(THREADS) $(SYNTH_SDC) $(RTL_FILES)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# A stage script follows, as the last word.
PNR_CMD = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Compiles and runs at once; the file list, top and plusargs follow.
SIM_CMD = $(SIM) sim

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The job file follows. Exit 0 alone is a pass.
EQUIV_CMD = $(EQUIV) --config
