// ============================================================================
// mca.sv : multicast completion unit, top level
// ============================================================================
module mca
  import mca_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  // Clocks and resets
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pclk,
  input  logic                         presetn,

  // Ack lanes
  input  logic [NUM_LANES-1:0]         ack_valid,
  input  logic [NUM_LANES*ACK_BITS-1:0] ack_data,
  output logic [NUM_LANES-1:0]         ack_credit,

  // Requests
  input  logic                         req_valid,
  input  logic [REQ_BITS-1:0]          req_data,
  output logic                         req_ready,

  // Tag grant
  output logic                         grant_valid,
  output logic [15:0]                  grant_tag,

  // Responses
  output logic [NUM_RSP_LANES-1:0]     rsp_valid,
  output logic [NUM_RSP_LANES*RSP_BITS-1:0] rsp_data,
  input  logic [NUM_RSP_LANES-1:0]     rsp_ready,

  // APB
  input  logic                         apb_sel,
  input  logic                         apb_enable,
  input  logic                         apb_write,
  input  logic [11:0]                  apb_addr,
  input  logic [31:0]                  apb_wdata,
  output logic [31:0]                  apb_rdata,
  output logic                         apb_ready,
  output logic                         apb_slverr,
  output logic                         apb_irq,

  // Scan
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_reset;
  logic apb_reset;

  mca_reset_sync u_core_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset   (core_reset)
  );

  mca_reset_sync u_apb_reset_sync (
    .clk     (pclk),
    .rst_n   (presetn),
    .reset   (apb_reset)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Unit buses
  // ---------------------------------------------------------------------------
  bank_ack_t [NUM_BANKS-1:0]                  bank_ack;
  logic      [NUM_BANKS-1:0]                  ack_room;
  logic      [NUM_BANKS-1:0]                  alloc_room;
  logic      [NUM_BANKS-1:0]                  spare_room;
  logic      [NUM_BANKS-1:0]                  command_room;
  logic      [NUM_BANKS-1:0]                  reserve;
  logic      [INDEX_BITS-1:0]                 reserve_index;
  logic      [NUM_BANKS-1:0]                  take;
  logic      [NUM_BANKS-1:0]                  free_valid;
  logic      [NUM_BANKS-1:0][INDEX_BITS-1:0]  free_index;
  logic      [NUM_BANKS-1:0]                  tag_freed;
  mask_bus_t                                  mask_bus;
  logic      [7:0]                            now;

  logic      [NUM_BANKS-1:0][NUM_RSP_LANES-1:0] head_valid;
  logic      [NUM_BANKS-1:0][NUM_RSP_LANES-1:0][RSP_BITS-1:0] head;
  logic      [NUM_BANKS-1:0][NUM_RSP_LANES-1:0] head_pop;

  logic      [NUM_LANES-1:0]                  drop_parity;
  logic      [NUM_LANES-1:0]                  drop_destination;
  logic      [NUM_LANES-1:0]                  drop_bank;
  logic      [NUM_BANKS-1:0]                  drop_stale;
  logic      [NUM_BANKS-1:0]                  duplicate;
  logic      [NUM_BANKS-1:0]                  command_dropped;
  logic      [FREE_BITS-1:0]                  free_count;

  logic      [NUM_BANKS-1:0]                  expired_valid;
  expired_t  [NUM_BANKS-1:0]                  expired;
  logic      [NUM_BANKS-1:0]                  expired_taken;

  logic                                       timeout_enable;
  logic      [6:0]                            timeout_limit;
  logic      [3:0]                            tick_shift;

  logic                                       command_valid;
  command_t                                   command;
  logic                                       command_taken;

  // ---------------------------------------------------------------------------
  // Ack crossbar
  // ---------------------------------------------------------------------------
  mca_ack_xbar #(
    .NUM_BANKS          (NUM_BANKS)
  ) u_ack_xbar (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .ack_valid          (ack_valid),
    .ack_data           (ack_data),
    .ack_credit         (ack_credit),
    .ack_room           (ack_room),
    .reserve            (reserve),
    .bank_ack           (bank_ack),
    .drop_parity        (drop_parity),
    .drop_destination   (drop_destination),
    .drop_bank          (drop_bank)
  );

  // ---------------------------------------------------------------------------
  // Allocator
  // ---------------------------------------------------------------------------
  mca_alloc #(
    .NUM_BANKS          (NUM_BANKS)
  ) u_alloc (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .req_ready          (req_ready),
    .grant_valid        (grant_valid),
    .grant_tag          (grant_tag),
    .free_valid         (free_valid),
    .free_index         (free_index),
    .alloc_room         (alloc_room),
    .spare_room         (spare_room),
    .command_room       (command_room),
    .tag_freed          (tag_freed),
    .take               (take),
    .reserve            (reserve),
    .reserve_index      (reserve_index),
    .mask_bus           (mask_bus),
    .command_valid      (command_valid),
    .command            (command),
    .command_taken      (command_taken),
    .tick_shift         (tick_shift),
    .now                (now),
    .free_count         (free_count)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    mca_bank #(
      .BANK_ID          (b)
    ) u_bank (
      .clk              (clk),
      .reset            (core_reset),
      .scan_en          (scan_en),
      .bank_ack         (bank_ack[b]),
      .mask_bus         (mask_bus),
      .reserve          (reserve[b]),
      .reserve_index    (reserve_index),
      .take             (take[b]),
      .ack_room         (ack_room[b]),
      .alloc_room       (alloc_room[b]),
      .spare_room       (spare_room[b]),
      .command_room     (command_room[b]),
      .free_valid       (free_valid[b]),
      .free_index       (free_index[b]),
      .tag_freed        (tag_freed[b]),
      .head_valid       (head_valid[b]),
      .head             (head[b]),
      .head_pop         (head_pop[b]),
      .now              (now),
      .timeout_enable   (timeout_enable),
      .timeout_limit    (timeout_limit),
      .expired_valid    (expired_valid[b]),
      .expired          (expired[b]),
      .expired_taken    (expired_taken[b]),
      .drop_stale       (drop_stale[b]),
      .duplicate        (duplicate[b]),
      .command_dropped  (command_dropped[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Response gather
  // ---------------------------------------------------------------------------
  // Local copy of the core reset for the gather, the same last synchronizer
  // stage as inside every other unit
  logic gather_reset;

  always_ff @(posedge clk or posedge core_reset) begin
    if (core_reset) begin
      gather_reset <= 1'b1;
    end else begin
      gather_reset <= 1'b0;
    end
  end

  mca_gather #(
    .NUM_BANKS          (NUM_BANKS)
  ) u_gather (
    .clk                (clk),
    .reset              (gather_reset),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head               (head),
    .head_pop           (head_pop),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_ready          (rsp_ready)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  mca_regs #(
    .NUM_BANKS          (NUM_BANKS)
  ) u_regs (
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .apb_irq            (apb_irq),
    .timeout_enable     (timeout_enable),
    .timeout_limit      (timeout_limit),
    .tick_shift         (tick_shift),
    .command_valid      (command_valid),
    .command            (command),
    .command_taken      (command_taken),
    .drop_parity        (drop_parity),
    .drop_destination   (drop_destination),
    .drop_bank          (drop_bank),
    .drop_stale         (drop_stale),
    .duplicate          (duplicate),
    .command_dropped    (command_dropped),
    .free_count         (free_count),
    .expired_valid      (expired_valid),
    .expired            (expired),
    .expired_taken      (expired_taken)
  );

endmodule
