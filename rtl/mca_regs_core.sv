// ============================================================================
// mca_regs_core.sv : register file, core clock half
// ============================================================================
module mca_regs_core
  import mca_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            apb_reset,
  input  logic                            scan_en,

  // Configuration from the APB half
  input  logic                            config_request,
  output logic                            config_ack,
  input  logic                            config_enable,
  input  logic [6:0]                      config_limit,
  input  logic [3:0]                      config_shift,

  // Commands from the APB half
  input  logic                            command_request,
  input  logic [31:0]                     command_word,

  // Snapshot to the APB half
  output logic                            snapshot_request,
  input  logic                            snapshot_ack,
  output logic [5:0][COUNT_BITS-1:0]      snapshot_counters,
  output logic [FREE_BITS-1:0]            snapshot_free_count,
  output logic                            snapshot_log_valid,
  output logic [TAG_BITS-1:0]             snapshot_log_tag,
  output logic [TXN_BITS-1:0]             snapshot_log_txn,
  output logic                            snapshot_core_ready,
  output logic                            snapshot_command_ack,

  // Core units
  output logic                            timeout_enable,
  output logic [6:0]                      timeout_limit,
  output logic [3:0]                      tick_shift,
  output logic                            command_valid,
  output command_t                        command,
  input  logic                            command_taken,
  input  logic [NUM_LANES-1:0]            drop_parity,
  input  logic [NUM_LANES-1:0]            drop_destination,
  input  logic [NUM_LANES-1:0]            drop_bank,
  input  logic [NUM_BANKS-1:0]            drop_stale,
  input  logic [NUM_BANKS-1:0]            duplicate,
  input  logic [NUM_BANKS-1:0]            command_dropped,
  input  logic [FREE_BITS-1:0]            free_count,
  input  logic [NUM_BANKS-1:0]            expired_valid,
  input  expired_t [NUM_BANKS-1:0]        expired,
  output logic [NUM_BANKS-1:0]            expired_taken
);

  localparam int INCREMENT_BITS = 5;
  localparam int LOW_BITS       = 5;
  localparam int DONE_DELAY     = 8;

  // ---------------------------------------------------------------------------
  // Crossings into clk
  // ---------------------------------------------------------------------------
  // apb_reset -> clk: two-stage synchronizer, level (an APB reset lasts many
  //   clk cycles); reads as in reset until the synchronizer has filled.
  // config_request -> clk: two-stage synchronizer, toggle handshake; the
  //   configuration bus is held by the APB half until acknowledged.
  // command_request -> clk: two-stage synchronizer, four-phase handshake; the
  //   command word is held by the APB half while the request is high.
  // snapshot_ack -> clk: two-stage synchronizer, toggle handshake.
  logic apb_in_reset;
  logic config_request_synced;
  logic command_request_synced;
  logic snapshot_ack_synced;

  mca_sync #(
    .RESET_VALUE (1'b1)
  ) u_apb_reset_sync (
    .clk     (clk),
    .reset   (core_reset),
    .d       (apb_reset),
    .q       (apb_in_reset)
  );

  mca_sync u_config_request_sync (
    .clk     (clk),
    .reset   (core_reset),
    .d       (config_request),
    .q       (config_request_synced)
  );

  mca_sync u_command_request_sync (
    .clk     (clk),
    .reset   (core_reset),
    .d       (command_request),
    .q       (command_request_synced)
  );

  mca_sync u_snapshot_ack_sync (
    .clk     (clk),
    .reset   (core_reset),
    .d       (snapshot_ack),
    .q       (snapshot_ack_synced)
  );

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------
  // The APB half changes its configuration bus at most once per pclk cycle and
  // only with a request toggle, so a sample taken two or three clk cycles after
  // the toggle is stable even when an APB reset hits.
  logic config_new;
  logic config_loaded;

  assign config_new = config_request_synced ^ config_ack;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      timeout_enable <= 1'b1;
      timeout_limit  <= 7'd100;
      tick_shift     <= 4'd12;
      config_ack     <= 1'b0;
      config_loaded  <= 1'b0;
    end else if (apb_in_reset) begin
      config_loaded  <= 1'b0;
    end else if (config_new) begin
      timeout_enable <= config_enable;
      timeout_limit  <= config_limit;
      tick_shift     <= config_shift;
      config_ack     <= config_request_synced;
      config_loaded  <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Command hand-off
  // ---------------------------------------------------------------------------
  // After a core reset a request is taken only once it has been seen low, so a
  // command aborted by the reset never runs late. The acknowledge waits until
  // the banks' events for the command are in the counters.
  logic                  armed;
  logic                  command_ack;
  logic [2:0]            done_count;
  logic                  command_start;
  logic [1:0]            word_op;
  logic [3:0]            word_bank;
  logic                  bank_missing;
  logic                  log_clear;
  logic                  local_drop;
  logic                  issue;
  logic                  command_clk;

  assign word_op       = command_word[31:30];
  assign word_bank     = command_word[29:26];
  assign bank_missing  = (32'(word_bank) >= NUM_BANKS);
  assign command_start = armed & command_request_synced & ~command_ack & ~command_valid & (done_count == '0);
  assign log_clear     = command_start & (word_op == CMD_LOG_CLEAR);
  assign local_drop    = command_start & (word_op != CMD_LOG_CLEAR) & bank_missing;
  assign issue         = command_start & (word_op != CMD_LOG_CLEAR) & ~bank_missing;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed         <= 1'b0;
      command_ack   <= 1'b0;
      command_valid <= 1'b0;
      done_count    <= '0;
    end else begin
      if (!command_request_synced) begin
        armed       <= 1'b1;
      end

      if (issue) begin
        command_valid <= 1'b1;
      end else if (command_taken) begin
        command_valid <= 1'b0;
      end

      if (command_taken || local_drop) begin
        done_count  <= 3'(DONE_DELAY - 1);
      end else if (done_count != '0) begin
        done_count  <= done_count - 1'b1;
      end

      if (log_clear || (done_count == 3'd1)) begin
        command_ack <= 1'b1;
      end else if (!command_request_synced) begin
        command_ack <= 1'b0;
      end
    end
  end

  mca_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command.op          <= word_op;
    command.tag         <= command_word[29:18];
    command.txn_id      <= command_word[17:0];
    command.destination <= command_word[5:0];
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Event counts are registered first, so the bank and lane wires end at flops
  logic [5:0][INCREMENT_BITS-1:0] increment;
  logic [5:0][COUNT_BITS-1:0]     counters;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      increment    <= '0;
    end else begin
      increment[0] <= count_ones(NUM_LANES'(drop_parity));
      increment[1] <= count_ones(NUM_LANES'(drop_destination));
      increment[2] <= count_ones(NUM_LANES'(drop_bank));
      increment[3] <= count_ones(NUM_LANES'(drop_stale));
      increment[4] <= count_ones(NUM_LANES'(duplicate));
      increment[5] <= count_ones(NUM_LANES'(command_dropped)) + INCREMENT_BITS'(local_drop);
    end
  end

  // Each counter is split after its low five bits. The low part adds the
  // registered increment and hands its carry to the high part one edge later,
  // and the value shown pairs the high part with the low part of the edge
  // before, so it is the exact count one cycle late.
  for (genvar i = 0; i < 6; i++) begin : gen_counter
    logic                               counter_load;
    logic                               counter_clk;
    logic [LOW_BITS:0]                  low_sum;
    logic [LOW_BITS-1:0]                low;
    logic [LOW_BITS-1:0]                low_shown;
    logic                               carry;
    logic [COUNT_BITS-LOW_BITS-1:0]     high;
    logic                               saturated;

    assign low_sum      = {1'b0, low} + (LOW_BITS + 1)'(increment[i]);
    assign counter_load = core_reset | (increment[i] != '0) | carry;

    mca_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_load),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        low  <= '0;
        high <= '0;
      end else begin
        low  <= low_sum[LOW_BITS-1:0];
        high <= high + (COUNT_BITS - LOW_BITS)'(carry);
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        carry     <= 1'b0;
        low_shown <= '0;
        saturated <= 1'b0;
      end else begin
        carry     <= low_sum[LOW_BITS];
        low_shown <= low;
        saturated <= saturated | ((&high) & carry);
      end
    end

    assign counters[i] = saturated ? '1 : {high, low_shown};
  end

  function automatic logic [INCREMENT_BITS-1:0] count_ones(logic [NUM_LANES-1:0] bits);
    logic [INCREMENT_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      total = total + INCREMENT_BITS'(bits[i]);
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Timeout log
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]  offer;
  logic [NUM_BANKS-1:0]  first;
  logic                  log_take;
  logic                  log_load;
  logic                  log_clk;
  logic                  log_valid;
  logic [3:0]            log_bank;
  logic [INDEX_BITS-1:0] log_index;
  logic [TXN_BITS-1:0]   log_txn;
  logic [3:0]            first_bank;
  expired_t              first_entry;

  assign offer    = expired_valid & {NUM_BANKS{timeout_enable}};
  assign first    = offer & ~(offer - 1'b1);
  assign log_take = ~log_valid & ~log_clear & (|offer);
  assign log_load = core_reset | log_take | log_clear;

  always_comb begin
    first_bank  = '0;
    first_entry = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (first[b]) begin
        first_bank = 4'(b);
      end
      first_entry = first_entry | (expired[b] & {$bits(expired_t){first[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      log_valid     <= 1'b0;
      expired_taken <= '0;
    end else begin
      log_valid     <= log_take | (log_valid & ~log_clear);
      expired_taken <= first & {NUM_BANKS{log_take}};
    end
  end

  mca_clock_gate u_log_gate (
    .clk       (clk),
    .enable    (log_load),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (core_reset || log_clear) begin
      log_bank  <= '0;
      log_index <= '0;
      log_txn   <= '0;
    end else begin
      log_bank  <= first_bank;
      log_index <= first_entry.index;
      log_txn   <= first_entry.txn_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot to the APB half
  // ---------------------------------------------------------------------------
  logic launch;
  logic snapshot_load;
  logic snapshot_clk;

  assign launch        = (snapshot_ack_synced == snapshot_request);
  assign snapshot_load = core_reset | launch;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_request <= 1'b0;
    end else if (launch) begin
      snapshot_request <= ~snapshot_request;
    end
  end

  mca_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (core_reset) begin
      snapshot_counters    <= '0;
      snapshot_free_count  <= '0;
      snapshot_log_valid   <= 1'b0;
      snapshot_log_tag     <= '0;
      snapshot_log_txn     <= '0;
      snapshot_core_ready  <= 1'b0;
      snapshot_command_ack <= 1'b0;
    end else begin
      snapshot_counters    <= counters;
      snapshot_free_count  <= free_count;
      snapshot_log_valid   <= log_valid;
      snapshot_log_tag     <= {log_bank, log_index};
      snapshot_log_txn     <= log_txn;
      snapshot_core_ready  <= config_loaded;
      snapshot_command_ack <= command_ack;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Disabled until the reset is known low, so that a four-state start with an
  // unknown reset does not fire them.
  taken_only_when_offered : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(command_taken && !command_valid))
    else $error("regs: command taken while none is offered");

  one_command_offered : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(issue && command_valid))
    else $error("regs: second command while one is offered");

  one_log_choice : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    $onehot0(first))
    else $error("regs: log choice not one-hot");

endmodule
