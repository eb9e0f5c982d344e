// ============================================================================
// mca_rsp_agent.sv : response receivers, one per lane
// ============================================================================
`timescale 1ns/1ps
module mca_rsp_agent
  import mca_ref_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         quiet_next,
  input  logic         ignore,
  input  logic [3:0]   rsp_valid,
  input  logic [191:0] rsp_data,
  output logic [3:0]   rsp_ready
);

  // ==========================================================================
  // Settings, written by the test
  // ==========================================================================
  mca_random   rng;
  int          ready_percent[RSP_LANES];

  // ==========================================================================
  // State
  // ==========================================================================
  bit          waiting   [RSP_LANES];
  logic [47:0] held      [RSP_LANES];
  longint      first_seen[RSP_LANES];
  longint      taken     [RSP_LANES];

  initial begin
    rsp_ready = '0;
    rng       = new(32'h9ABC);
    for (int j = 0; j < RSP_LANES; j++) begin
      ready_percent[j] = 100;
      waiting[j]       = 1'b0;
      taken[j]         = 0;
    end
  end

  function automatic void seed(int unsigned value);
    rng = new(value);
  endfunction

  function automatic void set_ready(int percent);
    for (int j = 0; j < RSP_LANES; j++) ready_percent[j] = percent;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================
  always @(posedge clk) begin
    logic [47:0] word;

    for (int j = 0; j < RSP_LANES; j++) begin
      word = rsp_data[48 * j +: 48];
      if (ignore) begin
        waiting[j] = 1'b0;
        continue;
      end
      if (waiting[j] && !rsp_valid[j])
        model.fail($sformatf("rsp_valid[%0d] fell without a handshake", j));
      if (waiting[j] && rsp_valid[j] && word !== held[j])
        model.fail($sformatf("rsp_data lane %0d changed while waiting: 0x%012h to 0x%012h",
                             j, held[j], word));
      if (rsp_valid[j]) begin
        if (!waiting[j]) first_seen[j] = cycle;
        if ($isunknown(word))
          model.fail($sformatf("rsp_data lane %0d unknown while valid", j));
        if (rsp_ready[j]) begin
          model.note_response(j, word, first_seen[j]);
          taken[j]++;
          waiting[j] = 1'b0;
        end else begin
          waiting[j] = 1'b1;
          held[j]    = word;
        end
      end else begin
        waiting[j] = 1'b0;
      end
    end

    for (int j = 0; j < RSP_LANES; j++)
      rsp_ready[j] <= !quiet_next && rng.below(100) < ready_percent[j];
  end

endmodule
