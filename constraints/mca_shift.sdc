# ============================================================================
# mca_shift.sdc : scan shift mode constraints
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds scan_en high: every flop loads from its chain and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/mca_boundary.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# Every interface shifts against its own domain's clock. Chain 15 and the APB
# ports belong to pclk, the rest and scan_en to clk.
set core_inputs  [get_ports {ack_valid[*] ack_data[*] req_valid req_data[*] rsp_ready[*] scan_en}]
set core_outputs [get_ports {ack_credit[*] req_ready grant_valid grant_tag[*] rsp_valid[*] rsp_data[*]}]
set apb_inputs   [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] scan_in[15]}]
set apb_outputs  [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq scan_out[15]}]
for {set chain 0} {$chain < 15} {incr chain} {
  set core_inputs  [concat $core_inputs  [get_ports "scan_in\[$chain\]"]]
  set core_outputs [concat $core_outputs [get_ports "scan_out\[$chain\]"]]
}

set_input_delay  {*}$core_edge -max 2000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

set_input_delay  {*}$apb_edge  -max 2000 $apb_inputs
set_input_delay  {*}$apb_edge  -min 0    $apb_inputs
set_output_delay {*}$apb_edge  -max 2000 $apb_outputs
set_output_delay {*}$apb_edge  -min 0    $apb_outputs

source $constraints_dir/mca_crossings.sdc
