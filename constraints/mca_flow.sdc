# ============================================================================
# mca_flow.sdc : constraints for synthesis and the layout flow
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Functional clocks. scan_en is left free, unlike in the sign-off modes, so
# that the shift paths through the scan muxes also get hold repair.
create_clock -name clk  -period 800  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

source $constraints_dir/mca_boundary.sdc
source $constraints_dir/mca_ports_func.sdc
source $constraints_dir/mca_crossings.sdc
