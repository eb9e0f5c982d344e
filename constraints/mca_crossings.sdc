# ============================================================================
# mca_crossings.sdc : clock-domain crossings and reset inputs
# ============================================================================

# ----------------------------------------------------------------------------
# clk and pclk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every path between them ends in a
# two-stage synchronizer, or in a word that a synchronized handshake holds
# still, so the path is bounded to one core period to keep each word coherent
# at the capturing flop, and the hold check is dropped.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# rst_n and presetn are asynchronous and reach only the asynchronous pins of
# their reset synchronizers. Assertion is bounded to one period of the
# domain's clock, and removal is left to the synchronizer's second stage.
set_max_delay 800  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
