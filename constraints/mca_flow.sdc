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

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en changes only in shift mode, where both clocks run at 10 ns, and it
# is held at 0 in func mode. Timed at 800 ps it drew a 25-level buffer tree
# across the die, so the flow gives it the ten core cycles of one shift
# period. The sign-off's shift mode still times the shift paths at 10 ns.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]

# scan_en is an input on clk, so the clk-to-pclk crossing bound of 800 ps
# would hold it to the pclk registers as well, after a tree of about 300 ps.
# It only changes in shift mode, where pclk also runs at 10 ns.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
