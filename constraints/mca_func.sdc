# ============================================================================
# mca_func.sdc : functional mode constraints
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 800  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off in this mode, so the scan muxes and clock-gate test pins stay on
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/mca_boundary.sdc
source $constraints_dir/mca_ports_func.sdc
source $constraints_dir/mca_crossings.sdc
