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
  input  logic [NUM_LANES-1:0]                 write_request,
  input  logic [NUM_LANES-1:0][INDEX_BITS-1:0] write_index,
  input  logic [NUM_LANES-1:0][3:0]            write_group,
  input  logic [NUM_LANES-1:0][1:0]            write_status,
  output logic [NUM_LANES-1:0]                 slot_valid,

  // Bank side
  input  logic                                 ack_room,
  input  logic                                 reserve,
  output bank_ack_t                            bank_ack
);

  localparam int SLOT_BITS = INDEX_BITS + 4 + 2;
  localparam int GROUPS    = NUM_LANES / 4;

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

    assign slot_load = write_request[lane] & ~slot_valid[lane];

    always_ff @(posedge clk) begin
      if (column_reset) begin
        slot_valid[lane] <= 1'b0;
      end else if (slot_load) begin
        slot_valid[lane] <= 1'b1;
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
  // The lanes above the last grant are kept as a thermometer. The pick is
  // made in groups of four lanes: inside a group the first lane above the
  // pointer wins, else its first lane, and the same rule picks the group. The
  // data select follows the same split, so no term waits on a long priority
  // chain, and the bank's room signals act only on the flags and the gates.
  logic                   allowed;
  logic                   any_valid;
  logic                   any_high;
  logic [NUM_LANES-1:0]   above_last;
  logic [NUM_LANES-1:0]   request_high;
  logic [GROUPS-1:0]      group_valid;
  logic [GROUPS-1:0]      group_high;
  logic [GROUPS-1:0][3:0] first_high;
  logic [GROUPS-1:0][3:0] first_any;
  logic [GROUPS-1:0][3:0] choice;
  logic [GROUPS-1:0]      group_first_high;
  logic [GROUPS-1:0]      group_first_any;
  logic [GROUPS-1:0]      group_pick;
  logic [NUM_LANES-1:0]   above_high;
  logic [NUM_LANES-1:0]   above_any;
  logic [NUM_LANES-1:0]   pick;
  logic [NUM_LANES-1:0]   above_pick;

  // An allocator reservation owns the bank's next B0 edge
  assign allowed      = ack_room & ~reserve & ~column_reset;
  assign request_high = slot_valid & above_last;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_valid[group] = |slot_valid[4*group +: 4];
      group_high[group]  = |request_high[4*group +: 4];
      for (int k = 0; k < 4; k++) begin
        first_high[group][k] = request_high[4*group+k] & ~|(request_high[4*group +: 4] & 4'((1 << k) - 1));
        first_any[group][k]  = slot_valid[4*group+k]   & ~|(slot_valid[4*group +: 4]   & 4'((1 << k) - 1));
      end
      choice[group] = group_high[group] ? first_high[group] : first_any[group];
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_first_high[group] = group_high[group]  & ~|(group_high  & GROUPS'((1 << group) - 1));
      group_first_any[group]  = group_valid[group] & ~|(group_valid & GROUPS'((1 << group) - 1));
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      above_high[lane] = |(group_high  & GROUPS'((1 << (lane / 4)) - 1))
                       | |(request_high[4*(lane/4) +: 4] & 4'((1 << (lane % 4)) - 1));
      above_any[lane]  = |(group_valid & GROUPS'((1 << (lane / 4)) - 1))
                       | |(slot_valid[4*(lane/4) +: 4] & 4'((1 << (lane % 4)) - 1));
    end
  end

  assign any_valid  = |group_valid;
  assign any_high   = |group_high;
  assign group_pick = any_high ? group_first_high : group_first_any;
  assign above_pick = above_high | (above_any & {NUM_LANES{~any_high}});

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      pick[lane] = group_pick[lane / 4] & choice[lane / 4][lane % 4];
    end
  end

  assign grant = pick & {NUM_LANES{allowed}};

  always_ff @(posedge clk) begin
    if (column_reset) begin
      above_last <= '0;
    end else if (allowed && any_valid) begin
      above_last <= above_pick;
    end
  end

  // ---------------------------------------------------------------------------
  // A2: crossbar output register
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0][SLOT_BITS-1:0] group_data;
  logic [GROUPS-1:0][1:0]           group_lane;
  logic [SLOT_BITS+3:0]             picked_high;
  logic [SLOT_BITS+3:0]             picked_any;
  logic [SLOT_BITS-1:0]             picked_data;
  logic [3:0]                       picked_lane;
  logic                             output_load;
  logic                             output_clk;
  logic                             output_valid;
  logic [SLOT_BITS-1:0]             output_data;
  logic [3:0]                       output_lane;

  // AND-OR selects inside each group, then across the groups once for each
  // case, so that the wide any_high select is the last gate
  always_comb begin
    picked_high = '0;
    picked_any  = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_data[group] = '0;
      group_lane[group] = '0;
      for (int k = 0; k < 4; k++) begin
        group_data[group] = group_data[group] | (slot_data[4*group+k] & {SLOT_BITS{choice[group][k]}});
        group_lane[group] = group_lane[group] | (2'(k) & {2{choice[group][k]}});
      end
      picked_high = picked_high | ({2'(group), group_lane[group], group_data[group]} & {(SLOT_BITS+4){group_first_high[group]}});
      picked_any  = picked_any  | ({2'(group), group_lane[group], group_data[group]} & {(SLOT_BITS+4){group_first_any[group]}});
    end
  end

  assign {picked_lane, picked_data} = any_high ? picked_high : picked_any;

  assign output_load = (allowed & any_valid) | column_reset;

  always_ff @(posedge clk) begin
    if (column_reset) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= allowed & any_valid;
    end
  end

  mca_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Loaded with zeros in reset, because the pick is empty then
  always_ff @(posedge output_clk) begin
    output_data <= picked_data & {SLOT_BITS{~column_reset}};
    output_lane <= picked_lane & {4{~column_reset}};
  end

  assign bank_ack.valid                                    = output_valid;
  assign bank_ack.lane                                     = output_lane;
  assign {bank_ack.index, bank_ack.group, bank_ack.status} = output_data;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  // Disabled until the reset is known low, so that a four-state start with an
  // unknown reset does not fire them.
  grant_onehot : assert property (@(posedge clk) disable iff (column_reset !== 1'b0)
    $onehot0(grant))
    else $error("ack column %0d: grant not one-hot", BANK);

  grant_to_full_slot : assert property (@(posedge clk) disable iff (column_reset !== 1'b0)
    (grant & ~slot_valid) == '0)
    else $error("ack column %0d: grant to an empty slot", BANK);

  grant_follows_pick : assert property (@(posedge clk) disable iff (column_reset !== 1'b0)
    (allowed && any_valid) == (|grant))
    else $error("ack column %0d: grant and output valid differ", BANK);

  pointer_follows_grant : assert property (@(posedge clk) disable iff (column_reset !== 1'b0)
    !(|grant) || (above_pick == ~(grant | (grant - 1'b1))))
    else $error("ack column %0d: round-robin pointer differs from the grant", BANK);

endmodule
