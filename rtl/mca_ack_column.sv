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
      if (reset) begin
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

  // An allocator reservation owns the bank's next B0 edge
  assign allowed = ack_room & ~reserve & ~reset;

  assign request_high = slot_valid & above_last;
  assign pick_high    = request_high & ~(request_high - 1'b1);
  assign pick_any     = slot_valid & ~(slot_valid - 1'b1);
  assign grant        = allowed ? ((|request_high) ? pick_high : pick_any) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else if (|grant) begin
      above_last <= ~(grant | (grant - 1'b1));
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

  assign output_load = (|grant) | reset;

  always_ff @(posedge clk) begin
    if (reset) begin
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
    if (!reset) begin
      assert ($onehot0(grant))
        else $error("ack column %0d: grant not one-hot", BANK);
      assert ((grant & ~slot_valid) == '0)
        else $error("ack column %0d: grant to an empty slot", BANK);
    end
  end

endmodule
