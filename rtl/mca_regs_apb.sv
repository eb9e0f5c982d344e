// ============================================================================
// mca_regs_apb.sv : APB register file, pclk half
// ============================================================================
module mca_regs_apb
  import mca_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                            pclk,
  input  logic                            apb_reset,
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

  // Configuration to the core
  output logic                            config_request,
  input  logic                            config_ack,
  output logic                            config_enable,
  output logic [6:0]                      config_limit,
  output logic [3:0]                      config_shift,

  // Commands to the core
  output logic                            command_request,
  output logic [31:0]                     command_word,

  // Snapshot from the core
  input  logic                            snapshot_request,
  output logic                            snapshot_ack,
  input  logic [5:0][COUNT_BITS-1:0]      snapshot_counters,
  input  logic [FREE_BITS-1:0]            snapshot_free_count,
  input  logic                            snapshot_log_valid,
  input  logic [TAG_BITS-1:0]             snapshot_log_tag,
  input  logic [TXN_BITS-1:0]             snapshot_log_txn,
  input  logic                            snapshot_core_ready,
  input  logic                            snapshot_command_ack
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [9:0] WORD_ID          = 10'd0;
  localparam logic [9:0] WORD_STATUS      = 10'd1;
  localparam logic [9:0] WORD_TIMEOUT     = 10'd2;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'd3;
  localparam logic [9:0] WORD_LOG_TAG     = 10'd4;
  localparam logic [9:0] WORD_LOG_TXN     = 10'd5;
  localparam logic [9:0] WORD_CMD         = 10'd6;
  localparam logic [9:0] WORD_FREE_TAGS   = 10'd7;
  localparam logic [9:0] WORD_COUNTER     = 10'd8;
  localparam logic [9:0] WORD_LAST        = 10'd13;

  localparam logic       ENABLE_RESET     = 1'b1;
  localparam logic [6:0] LIMIT_RESET      = 7'd100;
  localparam logic [3:0] SHIFT_RESET      = 4'd12;

  // ---------------------------------------------------------------------------
  // Crossings into pclk
  // ---------------------------------------------------------------------------
  // core_reset -> pclk: reset synchronizer, so that a core reset shorter than a
  //   pclk period still clears the copies and aborts a command.
  // config_ack -> pclk: two-stage synchronizer, toggle handshake.
  // snapshot_request -> pclk: two-stage synchronizer, toggle handshake; the
  //   snapshot bus is held by the core half until this side acknowledges.
  logic core_running;
  logic core_in_reset;
  logic config_ack_synced;
  logic snapshot_request_synced;

  assign core_running = ~core_reset;

  mca_reset_sync u_core_reset_sync (
    .clk     (pclk),
    .rst_n   (core_running),
    .reset   (core_in_reset)
  );

  mca_sync u_config_ack_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .d       (config_ack),
    .q       (config_ack_synced)
  );

  mca_sync u_snapshot_request_sync (
    .clk     (pclk),
    .reset   (apb_reset),
    .d       (snapshot_request),
    .q       (snapshot_request_synced)
  );

  // ---------------------------------------------------------------------------
  // Snapshot copies
  // ---------------------------------------------------------------------------
  logic                         copy_reset;
  logic                         snapshot_new;
  logic                         copy_load;
  logic                         copy_clk;
  logic [5:0][COUNT_BITS-1:0]   counters_copy;
  logic [FREE_BITS-1:0]         free_count_copy;
  logic                         log_valid_copy;
  logic [TAG_BITS-1:0]          log_tag_copy;
  logic [TXN_BITS-1:0]          log_txn_copy;
  logic                         core_ready_copy;
  logic                         command_ack_copy;

  assign copy_reset   = apb_reset | core_in_reset;
  assign snapshot_new = snapshot_request_synced ^ snapshot_ack;
  assign copy_load    = copy_reset | snapshot_new;

  always_ff @(posedge pclk) begin
    if (copy_reset) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_new) begin
      snapshot_ack <= snapshot_request_synced;
    end
  end

  mca_clock_gate u_copy_gate (
    .clk       (pclk),
    .enable    (copy_load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (copy_reset) begin
      counters_copy    <= '0;
      free_count_copy  <= '0;
      log_valid_copy   <= 1'b0;
      log_tag_copy     <= '0;
      log_txn_copy     <= '0;
      core_ready_copy  <= 1'b0;
      command_ack_copy <= 1'b0;
    end else begin
      counters_copy    <= snapshot_counters;
      free_count_copy  <= snapshot_free_count;
      log_valid_copy   <= snapshot_log_valid;
      log_tag_copy     <= snapshot_log_tag;
      log_txn_copy     <= snapshot_log_txn;
      core_ready_copy  <= snapshot_core_ready;
      command_ack_copy <= snapshot_command_ack;
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  logic [9:0]  word;
  logic        access;
  logic        mapped;
  logic        read_only;
  logic        command_blocked;
  logic        command_write;
  logic        log_clear_write;
  logic        error;
  logic [31:0] read_value;
  logic        command_busy;
  logic        timeout_enable_reg;
  logic [6:0]  timeout_limit_reg;
  logic [3:0]  tick_shift_reg;
  logic        irq_enable_reg;
  logic [6:0]  limit_written;

  assign word   = apb_addr[11:2];
  assign access = apb_sel & apb_enable & ~apb_ready;
  assign mapped = (word <= WORD_LAST);

  assign read_only = (word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_LOG_TXN) | (word >= WORD_FREE_TAGS);

  // Commands need an idle command path and a ready core
  assign command_blocked = command_busy | ~core_ready_copy;
  assign command_write   = apb_write & (word == WORD_CMD);
  assign log_clear_write = apb_write & (word == WORD_LOG_TAG) & apb_wdata[31];

  always_comb begin
    error = ~mapped;
    if (apb_write && read_only) begin
      error = 1'b1;
    end
    if (command_write && ((apb_wdata[31:30] == 2'd0) || (apb_wdata[31:30] == 2'd3) || command_blocked)) begin
      error = 1'b1;
    end
    if (log_clear_write && command_blocked) begin
      error = 1'b1;
    end
  end

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: begin
        read_value = {16'h4D43, 8'h01, 8'(NUM_BANKS)};
      end
      WORD_STATUS: begin
        read_value = {29'd0, log_valid_copy, command_busy, core_ready_copy};
      end
      WORD_TIMEOUT: begin
        read_value = {timeout_enable_reg, 16'd0, timeout_limit_reg, 4'd0, tick_shift_reg};
      end
      WORD_IRQ_ENABLE: begin
        read_value = {31'd0, irq_enable_reg};
      end
      WORD_LOG_TAG: begin
        read_value = {log_valid_copy, 19'd0, log_tag_copy};
      end
      WORD_LOG_TXN: begin
        read_value = {14'd0, log_txn_copy};
      end
      WORD_FREE_TAGS: begin
        read_value = {19'd0, free_count_copy};
      end
      default: begin
        for (int counter = 0; counter < 6; counter++) begin
          if (word == WORD_COUNTER + 10'(counter)) begin
            read_value = {16'd0, counters_copy[counter]};
          end
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // APB response, one wait state
  // ---------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
      apb_irq    <= 1'b0;
    end else begin
      apb_ready  <= access;
      apb_slverr <= access & error;
      apb_rdata  <= (access && !apb_write && !error) ? read_value : '0;
      apb_irq    <= log_valid_copy & irq_enable_reg;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  assign limit_written = (apb_wdata[14:8] == 7'd0) ? 7'd1 : apb_wdata[14:8];

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      timeout_enable_reg <= ENABLE_RESET;
      timeout_limit_reg  <= LIMIT_RESET;
      tick_shift_reg     <= SHIFT_RESET;
      irq_enable_reg     <= 1'b1;
    end else if (access && apb_write && !error) begin
      if (word == WORD_TIMEOUT) begin
        timeout_enable_reg <= apb_wdata[31];
        timeout_limit_reg  <= limit_written;
        tick_shift_reg     <= apb_wdata[3:0];
      end
      if (word == WORD_IRQ_ENABLE) begin
        irq_enable_reg     <= apb_wdata[0];
      end
    end
  end

  // The configuration is sent round after round, so every write, an APB reset
  // and a core reset all reach the core within two rounds.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      config_request <= 1'b0;
      config_enable  <= ENABLE_RESET;
      config_limit   <= LIMIT_RESET;
      config_shift   <= SHIFT_RESET;
    end else if (config_ack_synced == config_request) begin
      config_request <= ~config_request;
      config_enable  <= timeout_enable_reg;
      config_limit   <= timeout_limit_reg;
      config_shift   <= tick_shift_reg;
    end
  end

  // ---------------------------------------------------------------------------
  // Command hand-off
  // ---------------------------------------------------------------------------
  // Four-phase handshake. The core's acknowledge returns in the snapshot, so
  // cmd_busy falls together with the counters that show the command's effect.
  logic command_accept;
  logic command_clk;

  assign command_accept = access & ~error & (command_write | log_clear_write);

  always_ff @(posedge pclk) begin
    if (apb_reset || core_in_reset) begin
      command_busy    <= 1'b0;
      command_request <= 1'b0;
    end else if (command_accept) begin
      command_busy    <= 1'b1;
    end else if (command_request && command_ack_copy) begin
      command_busy    <= 1'b0;
      command_request <= 1'b0;
    end else if (command_busy && !command_ack_copy) begin
      command_request <= 1'b1;
    end
  end

  mca_clock_gate u_command_gate (
    .clk       (pclk),
    .enable    (command_accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_word <= command_write ? apb_wdata : {CMD_LOG_CLEAR, 30'd0};
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Disabled until the reset is known low, so that a four-state start with an
  // unknown reset does not fire them.
  accept_when_idle : assert property (@(posedge pclk) disable iff (apb_reset !== 1'b0)
    !(command_accept && command_busy))
    else $error("regs: command accepted while busy");

  request_with_command : assert property (@(posedge pclk) disable iff (apb_reset !== 1'b0)
    !(command_request && !command_busy))
    else $error("regs: command request without a command");

endmodule
