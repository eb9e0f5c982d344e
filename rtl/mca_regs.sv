// ============================================================================
// mca_regs.sv : register file, APB and core halves
// ============================================================================
module mca_regs
  import mca_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                            pclk,
  input  logic                            apb_reset,
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            scan_en,

  // APB
  input  logic                            apb_sel,
  input  logic                            apb_enable,
  input  logic                            apb_write,
  input  logic [11:0]                     apb_addr,
  input  logic [31:0]                     apb_wdata,
  output logic [31:0]                     apb_rdata,
  output logic                            apb_ready,
  output logic                            apb_slverr,
  output logic                            apb_irq,

  // Configuration
  output logic                            timeout_enable,
  output logic [6:0]                      timeout_limit,
  output logic [3:0]                      tick_shift,

  // Commands
  output logic                            command_valid,
  output command_t                        command,
  input  logic                            command_taken,

  // Events
  input  logic [NUM_LANES-1:0]            drop_parity,
  input  logic [NUM_LANES-1:0]            drop_destination,
  input  logic [NUM_LANES-1:0]            drop_bank,
  input  logic [NUM_BANKS-1:0]            drop_stale,
  input  logic [NUM_BANKS-1:0]            duplicate,
  input  logic [NUM_BANKS-1:0]            command_dropped,
  input  logic [FREE_BITS-1:0]            free_count,

  // Timeout log
  input  logic [NUM_BANKS-1:0]            expired_valid,
  input  expired_t [NUM_BANKS-1:0]        expired,
  output logic [NUM_BANKS-1:0]            expired_taken
);

  // ---------------------------------------------------------------------------
  // Local core reset
  // ---------------------------------------------------------------------------
  // Last stage of the core reset synchronizer, one copy in every unit: set at
  // once with the core reset and released one edge after it
  logic regs_core_reset;

  always_ff @(posedge clk or posedge core_reset) begin
    if (core_reset) begin
      regs_core_reset <= 1'b1;
    end else begin
      regs_core_reset <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing signals
  // ---------------------------------------------------------------------------
  // Every bus below is held in a register of its sending half while the
  // receiving half samples it, qualified by a synchronized request or
  // acknowledge bit.
  logic                              config_request;
  logic                              config_ack;
  logic                              config_enable;
  logic [6:0]                        config_limit;
  logic [3:0]                        config_shift;
  logic                              command_request;
  logic [31:0]                       command_word;
  logic                              snapshot_request;
  logic                              snapshot_ack;
  logic [5:0][COUNT_BITS-1:0]        snapshot_counters;
  logic [FREE_BITS-1:0]              snapshot_free_count;
  logic                              snapshot_log_valid;
  logic [TAG_BITS-1:0]               snapshot_log_tag;
  logic [TXN_BITS-1:0]               snapshot_log_txn;
  logic                              snapshot_core_ready;
  logic                              snapshot_command_ack;

  // ---------------------------------------------------------------------------
  // APB half
  // ---------------------------------------------------------------------------
  mca_regs_apb #(
    .NUM_BANKS             (NUM_BANKS)
  ) u_apb (
    .pclk                  (pclk),
    .apb_reset             (apb_reset),
    .core_reset            (regs_core_reset),
    .scan_en               (scan_en),
    .apb_sel               (apb_sel),
    .apb_enable            (apb_enable),
    .apb_write             (apb_write),
    .apb_addr              (apb_addr),
    .apb_wdata             (apb_wdata),
    .apb_rdata             (apb_rdata),
    .apb_ready             (apb_ready),
    .apb_slverr            (apb_slverr),
    .apb_irq               (apb_irq),
    .config_request        (config_request),
    .config_ack            (config_ack),
    .config_enable         (config_enable),
    .config_limit          (config_limit),
    .config_shift          (config_shift),
    .command_request       (command_request),
    .command_word          (command_word),
    .snapshot_request      (snapshot_request),
    .snapshot_ack          (snapshot_ack),
    .snapshot_counters     (snapshot_counters),
    .snapshot_free_count   (snapshot_free_count),
    .snapshot_log_valid    (snapshot_log_valid),
    .snapshot_log_tag      (snapshot_log_tag),
    .snapshot_log_txn      (snapshot_log_txn),
    .snapshot_core_ready   (snapshot_core_ready),
    .snapshot_command_ack  (snapshot_command_ack)
  );

  // ---------------------------------------------------------------------------
  // Core half
  // ---------------------------------------------------------------------------
  mca_regs_core #(
    .NUM_BANKS             (NUM_BANKS)
  ) u_core (
    .clk                   (clk),
    .core_reset            (regs_core_reset),
    .apb_reset             (apb_reset),
    .scan_en               (scan_en),
    .config_request        (config_request),
    .config_ack            (config_ack),
    .config_enable         (config_enable),
    .config_limit          (config_limit),
    .config_shift          (config_shift),
    .command_request       (command_request),
    .command_word          (command_word),
    .snapshot_request      (snapshot_request),
    .snapshot_ack          (snapshot_ack),
    .snapshot_counters     (snapshot_counters),
    .snapshot_free_count   (snapshot_free_count),
    .snapshot_log_valid    (snapshot_log_valid),
    .snapshot_log_tag      (snapshot_log_tag),
    .snapshot_log_txn      (snapshot_log_txn),
    .snapshot_core_ready   (snapshot_core_ready),
    .snapshot_command_ack  (snapshot_command_ack),
    .timeout_enable        (timeout_enable),
    .timeout_limit         (timeout_limit),
    .tick_shift            (tick_shift),
    .command_valid         (command_valid),
    .command               (command),
    .command_taken         (command_taken),
    .drop_parity           (drop_parity),
    .drop_destination      (drop_destination),
    .drop_bank             (drop_bank),
    .drop_stale            (drop_stale),
    .duplicate             (duplicate),
    .command_dropped       (command_dropped),
    .free_count            (free_count),
    .expired_valid         (expired_valid),
    .expired               (expired),
    .expired_taken         (expired_taken)
  );

endmodule
