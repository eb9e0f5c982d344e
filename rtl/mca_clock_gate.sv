// ============================================================================
// mca_clock_gate.sv : integrated clock gate wrapper
// ============================================================================
module mca_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Kit cell, so synthesis keeps the latch and gate as one timed unit
  ICGx3_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
