# ============================================================================
# mca_ports_func.sdc : functional port budgets by interface
# ============================================================================

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Ack lanes (north edge, clk)
# ----------------------------------------------------------------------------
set ack_inputs  [get_ports {ack_valid[*] ack_data[*]}]
set ack_outputs [get_ports {ack_credit[*]}]

set_input_delay  {*}$core_edge -max 400 $ack_inputs
set_input_delay  {*}$core_edge -min 0   $ack_inputs
set_output_delay {*}$core_edge -max 400 $ack_outputs
set_output_delay {*}$core_edge -min 0   $ack_outputs

# ----------------------------------------------------------------------------
# Requests and tag grant (south edge, clk)
# ----------------------------------------------------------------------------
set request_inputs  [get_ports {req_valid req_data[*]}]
set request_outputs [get_ports {req_ready grant_valid grant_tag[*]}]

set_input_delay  {*}$core_edge -max 320 $request_inputs
set_input_delay  {*}$core_edge -min 0   $request_inputs
set_output_delay {*}$core_edge -max 320 $request_outputs
set_output_delay {*}$core_edge -min 0   $request_outputs

# ----------------------------------------------------------------------------
# Response lanes (south edge, clk)
# ----------------------------------------------------------------------------
set response_inputs  [get_ports {rsp_ready[*]}]
set response_outputs [get_ports {rsp_valid[*] rsp_data[*]}]

set_input_delay  {*}$core_edge -max 360 $response_inputs
set_input_delay  {*}$core_edge -min 0   $response_inputs
set_output_delay {*}$core_edge -max 360 $response_outputs
set_output_delay {*}$core_edge -min 0   $response_outputs

# ----------------------------------------------------------------------------
# APB (west edge, pclk)
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]

set_input_delay  {*}$apb_edge -max 2000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan (west edge, half a period of the chain's clock)
# ----------------------------------------------------------------------------
# scan_en is timed against clk alone. Its paths into the APB side's chain
# and clock gates are then crossings, bounded like the others.
set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  set core_scan_inputs  [concat $core_scan_inputs  [get_ports "scan_in\[$chain\]"]]
  set core_scan_outputs [concat $core_scan_outputs [get_ports "scan_out\[$chain\]"]]
}
set apb_scan_inputs  [get_ports {scan_in[15]}]
set apb_scan_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$core_edge -max 400  $core_scan_inputs
set_input_delay  {*}$core_edge -min 0    $core_scan_inputs
set_output_delay {*}$core_edge -max 400  $core_scan_outputs
set_output_delay {*}$core_edge -min 0    $core_scan_outputs

set_input_delay  {*}$apb_edge  -max 2500 $apb_scan_inputs
set_input_delay  {*}$apb_edge  -min 0    $apb_scan_inputs
set_output_delay {*}$apb_edge  -max 2500 $apb_scan_outputs
set_output_delay {*}$apb_edge  -min 0    $apb_scan_outputs
