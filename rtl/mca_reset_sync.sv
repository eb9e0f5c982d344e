// ============================================================================
// mca_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================
module mca_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign reset = ~stage[1];

endmodule
