// ============================================================================
// mca_ack_xbar.sv : ack crossbar from sixteen lanes to the banks
// ============================================================================
module mca_ack_xbar
  import mca_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Ack lanes
  input  logic [NUM_LANES-1:0]          ack_valid,
  input  logic [NUM_LANES*ACK_BITS-1:0] ack_data,
  output logic [NUM_LANES-1:0]          ack_credit,

  // Banks
  input  logic      [NUM_BANKS-1:0]     ack_room,
  input  logic      [NUM_BANKS-1:0]     reserve,
  output bank_ack_t [NUM_BANKS-1:0]     bank_ack,

  // Drop events per lane
  output logic [NUM_LANES-1:0]          drop_parity,
  output logic [NUM_LANES-1:0]          drop_destination,
  output logic [NUM_LANES-1:0]          drop_bank
);

  // ---------------------------------------------------------------------------
  // Slot write buses, one per lane, with a request per bank, and busy flags
  // ---------------------------------------------------------------------------
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]  write_request;
  logic [NUM_LANES-1:0][INDEX_BITS-1:0] write_index;
  logic [NUM_LANES-1:0][3:0]            write_group;
  logic [NUM_LANES-1:0][1:0]            write_status;

  logic [NUM_BANKS-1:0][NUM_LANES-1:0]  column_request;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]  slot_valid;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]  slot_busy;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        column_request[bank][lane] = write_request[lane][bank];
        slot_busy[lane][bank]      = slot_valid[bank][lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    mca_ack_lane #(
      .NUM_BANKS        (NUM_BANKS),
      .LANE             (lane)
    ) u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .ack_valid        (ack_valid[lane]),
      .ack_data         (ack_data[lane*ACK_BITS +: ACK_BITS]),
      .ack_credit       (ack_credit[lane]),
      .slot_busy        (slot_busy[lane]),
      .write_request    (write_request[lane]),
      .write_index      (write_index[lane]),
      .write_group      (write_group[lane]),
      .write_status     (write_status[lane]),
      .drop_parity      (drop_parity[lane]),
      .drop_destination (drop_destination[lane]),
      .drop_bank        (drop_bank[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank columns
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_column
    mca_ack_column #(
      .BANK             (bank)
    ) u_column (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .write_request    (column_request[bank]),
      .write_index      (write_index),
      .write_group      (write_group),
      .write_status     (write_status),
      .slot_valid       (slot_valid[bank]),
      .ack_room         (ack_room[bank]),
      .reserve          (reserve[bank]),
      .bank_ack         (bank_ack[bank])
    );
  end

endmodule
