# ============================================================================
# write_netlist.tcl : Verilog netlist of the placed, stitched layout
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_physical_views
read_def $::env(SCAN_SIM_DEF)

# Tap cells have no pins, so they stay out of the netlist.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(SCAN_SIM_NETLIST)
puts "scan-sim: netlist of [llength [[ord::get_db_block] getInsts]] instances written"
