// ============================================================================
// mca_ack_column.sv : lane slots and round-robin pick of one bank
// ============================================================================
module mca_ack_column
  import mca_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Slot writes from every lane
  input  logic      [NUM_LANES-1:0]            write_valid,
  input  logic      [NUM_LANES-1:0][3:0]       write_bank,
  input  logic      [NUM_LANES-1:0]            write_keep,
  input  logic      [NUM_LANES-1:0][INDEX_BITS-1:0] write_index,
  input  logic      [NUM_LANES-1:0][3:0]       write_group,
  input  logic      [NUM_LANES-1:0][1:0]       write_status,
  output logic      [NUM_LANES-1:0]            slot_valid,

  // Bank side
  input  logic                                 ack_room,
  input  logic                                 reserve,
  output bank_ack_t                            bank_ack
);

  localparam int SLOT_BITS = INDEX_BITS + 4 + 2;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  // Last stage of the core reset synchronizer, one copy in every unit: set at
  // once with the core reset and released one edge after it
  logic column_reset;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      column_reset <= 1'b1;
    end else begin
      column_reset <= 1'b0;
    end
  end

  logic [NUM_LANES-1:0]                grant;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0] slot_data;

  // ---------------------------------------------------------------------------
  // A1: one slot per lane
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_slot
    logic                 slot_load;
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] slot_data_q;

    assign slot_load = write_valid[lane] & (write_bank[lane] == 4'(BANK)) & ~slot_valid[lane];

    always_ff @(posedge clk) begin
      if (column_reset) begin
        slot_valid[lane] <= 1'b0;
      end else if (slot_load) begin
        slot_valid[lane] <= write_keep[lane];
      end else if (grant[lane]) begin
        slot_valid[lane] <= 1'b0;
      end
    end

    mca_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data_q <= {write_index[lane], write_group[lane], write_status[lane]};
    end

    assign slot_data[lane] = slot_data_q;
  end

  // ---------------------------------------------------------------------------
  // A2: round-robin pick
  // ---------------------------------------------------------------------------
  logic                 allowed;
  logic [NUM_LANES-1:0] above_last;
  logic [NUM_LANES-1:0] request_high;
  logic [NUM_LANES-1:0] pick_high;
  logic [NUM_LANES-1:0] pick_any;
  logic [NUM_LANES-1:0] above_high;
  logic [NUM_LANES-1:0] above_any;
  logic [NUM_LANES-1:0] above_grant;

  // An allocator reservation owns the bank's next B0 edge
  assign allowed = ack_room & ~reserve & ~column_reset;

  // First set bits and the lanes above them as parallel OR trees, not as
  // borrow chains. The lanes above the grant come from the requests, beside
  // the pick and not behind it.
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      above_high[lane] = |(request_high & NUM_LANES'((1 << lane) - 1));
      above_any[lane]  = |(slot_valid & NUM_LANES'((1 << lane) - 1));
      pick_high[lane]  = request_high[lane] & ~above_high[lane];
      pick_any[lane]   = slot_valid[lane] & ~above_any[lane];
    end
  end

  assign request_high = slot_valid & above_last;
  assign grant        = allowed ? ((|request_high) ? pick_high : pick_any) : '0;
  assign above_grant  = (|request_high) ? above_high : above_any;

  always_ff @(posedge clk) begin
    if (column_reset) begin
      above_last <= '0;
    end else if (|grant) begin
      above_last <= above_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // A2: crossbar output register
  // ---------------------------------------------------------------------------
  logic [SLOT_BITS-1:0] picked_data;
  logic [3:0]           picked_lane;
  logic                 output_load;
  logic                 output_clk;
  logic                 output_valid;
  logic [SLOT_BITS-1:0] output_data;
  logic [3:0]           output_lane;

  // AND-OR select, so an empty pick gives zeros (loaded in reset)
  always_comb begin
    picked_data = '0;
    picked_lane = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      picked_data = picked_data | (slot_data[lane] & {SLOT_BITS{grant[lane]}});
      picked_lane = picked_lane | (4'(lane) & {4{grant[lane]}});
    end
  end

  assign output_load = (|grant) | column_reset;

  always_ff @(posedge clk) begin
    if (column_reset) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= |grant;
    end
  end

  mca_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= picked_data;
    output_lane <= picked_lane;
  end

  assign bank_ack.valid                                = output_valid;
  assign bank_ack.lane                                 = output_lane;
  assign {bank_ack.index, bank_ack.group, bank_ack.status} = output_data;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!column_reset) begin
      assert ($onehot0(grant))
        else $error("ack column %0d: grant not one-hot", BANK);
      assert ((grant & ~slot_valid) == '0)
        else $error("ack column %0d: grant to an empty slot", BANK);
      assert (!(|grant) || (above_grant == ~(grant | (grant - 1'b1))))
        else $error("ack column %0d: round-robin pointer differs from the grant", BANK);
    end
  end

endmodule
