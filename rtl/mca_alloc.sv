// ============================================================================
// mca_alloc.sv : tag allocator, bank choice and mask bus
// ============================================================================
module mca_alloc
  import mca_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Request port and tag grant
  input  logic                                 req_valid,
  input  logic [REQ_BITS-1:0]                  req_data,
  output logic                                 req_ready,
  output logic                                 grant_valid,
  output logic [15:0]                          grant_tag,

  // Banks
  input  logic [NUM_BANKS-1:0]                 free_valid,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] free_index,
  input  logic [NUM_BANKS-1:0]                 alloc_room,
  input  logic [NUM_BANKS-1:0]                 spare_room,
  input  logic [NUM_BANKS-1:0]                 command_room,
  input  logic [NUM_BANKS-1:0]                 tag_freed,
  output logic [NUM_BANKS-1:0]                 take,
  output logic [NUM_BANKS-1:0]                 reserve,
  output logic [INDEX_BITS-1:0]                reserve_index,
  output mask_bus_t                            mask_bus,

  // Commands from the register file
  input  logic                                 command_valid,
  input  command_t                             command,
  output logic                                 command_taken,

  // Tick counter and free count
  input  logic [3:0]                           tick_shift,
  output logic [7:0]                           now,
  output logic [FREE_BITS-1:0]                 free_count
);

  localparam int BANK_BITS      = 4;
  localparam int LOW_BITS       = 8;
  localparam int HIGH_BITS      = 15;
  localparam int TOTAL_TAGS     = NUM_BANKS * TAGS_PER_BANK;
  localparam int FREED_BITS     = $clog2(NUM_BANKS + 1);

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  // Last stage of the core reset synchronizer, one copy in every unit: set at
  // once with the core reset and released one edge after it
  logic alloc_reset;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      alloc_reset <= 1'b1;
    end else begin
      alloc_reset <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Request port
  // ---------------------------------------------------------------------------
  // req_ready and cmd_bubble are exclusive: both mark the R1 edge two cycles on
  logic                  cmd_bubble;
  logic                  handshake;
  logic                  r0_valid;
  logic                  r0_command;
  logic [REQ_BITS-1:0]   r0_request;
  logic [7:0]            r0_stamp;
  logic                  r0_clk;

  assign handshake = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (alloc_reset) begin
      r0_valid   <= 1'b0;
      r0_command <= 1'b0;
    end else begin
      r0_valid   <= handshake;
      r0_command <= cmd_bubble;
    end
  end

  mca_clock_gate u_r0_gate (
    .clk       (clk),
    .enable    (handshake),
    .scan_en   (scan_en),
    .gated_clk (r0_clk)
  );

  // The stamp is the tick count of the handshake cycle
  always_ff @(posedge r0_clk) begin
    r0_request <= req_data;
    r0_stamp   <= now;
  end

  // ---------------------------------------------------------------------------
  // Bank advertisements
  // ---------------------------------------------------------------------------
  // The banks' flags and free indices cross the die into these registers, so
  // the choice below starts from local flops. The choice at edge e thus sees
  // the advertisement of cycle e-2. A bank advertises a new index one edge
  // after its take, and the skip of three edges covers both delays. The
  // reset values are those of the banks' flags.
  logic [NUM_BANKS-1:0]                 free_valid_q;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] free_index_q;
  logic [NUM_BANKS-1:0]                 alloc_room_q;
  logic [NUM_BANKS-1:0]                 spare_room_q;
  logic [NUM_BANKS-1:0]                 command_room_q;

  always_ff @(posedge clk) begin
    if (alloc_reset) begin
      free_valid_q   <= '1;
      free_index_q   <= '0;
      alloc_room_q   <= '1;
      spare_room_q   <= '1;
      command_room_q <= '1;
    end else begin
      free_valid_q   <= free_valid;
      free_index_q   <= free_index;
      alloc_room_q   <= alloc_room;
      spare_room_q   <= spare_room;
      command_room_q <= command_room;
    end
  end

  // ---------------------------------------------------------------------------
  // R1: bank choice
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]  reserved;
  logic [NUM_BANKS-1:0]  reserve_q;
  logic [NUM_BANKS-1:0]  reserve_qq;
  logic [NUM_BANKS-1:0]  recent;
  logic [NUM_BANKS-1:0]  eligible;
  logic [NUM_BANKS-1:0]  above_last;
  logic [NUM_BANKS-1:0]  eligible_high;
  logic [NUM_BANKS-1:0]  pick_high;
  logic [NUM_BANKS-1:0]  pick_any;
  logic [NUM_BANKS-1:0]  pick;
  logic [BANK_BITS-1:0]  pick_bank;
  logic [INDEX_BITS-1:0] pick_index;

  // reserved (a local copy of reserve), reserve_q and reserve_qq hold the
  // banks reserved at the last three edges
  assign recent   = reserved | reserve_q | reserve_qq;
  assign eligible = free_valid_q & alloc_room_q & ~recent;

  // Round robin: banks above the last chosen one first
  assign eligible_high = eligible & above_last;
  assign pick_high     = NUM_BANKS'(lowest_one(16'(eligible_high)));
  assign pick_any      = NUM_BANKS'(lowest_one(16'(eligible)));
  assign pick          = (|eligible_high) ? pick_high : pick_any;

  always_comb begin
    pick_bank  = '0;
    pick_index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (pick[b]) begin
        pick_bank  = BANK_BITS'(b);
      end
      pick_index = pick_index | (free_index_q[b] & {INDEX_BITS{pick[b]}});
    end
  end

  // ---------------------------------------------------------------------------
  // R1: command slot
  // ---------------------------------------------------------------------------
  logic [BANK_BITS-1:0]  command_bank;
  logic [NUM_BANKS-1:0]  command_select;
  logic                  command_fits;
  logic                  command_go;
  logic [NUM_DESTS-1:0]  command_mask;

  assign command_bank = command.tag[TAG_BITS-1 -: BANK_BITS];

  always_comb begin
    command_select = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      command_select[b] = (command_bank == BANK_BITS'(b));
    end
  end

  // The registered command_room of the bank is two edges old here. It is
  // set only while the bank leaves room for the two slots it cannot see yet.
  assign command_fits = |(command_select & command_room_q);
  assign command_go   = r0_command & command_valid & command_fits;

  always_comb begin
    command_mask = '0;
    command_mask[command.destination] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // R1 registers: grant, take, reserve
  // ---------------------------------------------------------------------------
  logic                  r1_valid;
  logic [BANK_BITS-1:0]  r1_bank;
  logic [1:0]            r1_op;
  logic [NUM_DESTS-1:0]  r1_mask;
  context_t              r1_context;
  logic                  r1_load;
  logic                  r1_clk;
  logic                  grant_clk;
  logic [NUM_BANKS-1:0]  alloc_select;

  assign alloc_select = pick & {NUM_BANKS{r0_valid}};
  assign r1_load      = r0_valid | command_go;

  always_ff @(posedge clk) begin
    if (alloc_reset) begin
      grant_valid   <= 1'b0;
      take          <= '0;
      reserve       <= '0;
      reserved      <= '0;
      reserve_q     <= '0;
      reserve_qq    <= '0;
      above_last    <= '1;
      command_taken <= 1'b0;
      r1_valid      <= 1'b0;
      r1_bank       <= '0;
      r1_op         <= '0;
    end else begin
      grant_valid   <= r0_valid;
      take          <= alloc_select;
      reserve       <= alloc_select | (command_select & {NUM_BANKS{command_go}});
      reserved      <= alloc_select | (command_select & {NUM_BANKS{command_go}});
      reserve_q     <= reserved;
      reserve_qq    <= reserve_q;
      command_taken <= command_go;
      r1_valid      <= r1_load;
      if (r0_valid) begin
        above_last  <= ~(pick | (pick - 1'b1));
        r1_bank     <= pick_bank;
        r1_op       <= OP_ALLOC;
      end else if (command_go) begin
        r1_bank     <= command_bank;
        r1_op       <= (command.op == CMD_RETIRE) ? OP_RETIRE : OP_RELEASE;
      end
    end
  end

  mca_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (r0_valid),
    .scan_en   (scan_en),
    .gated_clk (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_tag <= {r0_request[69 +: 4], pick_bank, pick_index};
  end

  mca_clock_gate u_r1_gate (
    .clk       (clk),
    .enable    (r1_load),
    .scan_en   (scan_en),
    .gated_clk (r1_clk)
  );

  // A command carries only the fields its op uses. Its index goes to the
  // banks one edge ahead of the mask bus, on its own register. A bank takes
  // an allocation's index from its own record of the taken tag, so no bank
  // choice reaches this register.
  always_ff @(posedge r1_clk) begin
    reserve_index            <= command.tag[INDEX_BITS-1:0];
    r1_mask                  <= r0_valid ? r0_request[NUM_DESTS-1:0] : command_mask;
    r1_context.stamp         <= r0_stamp;
    r1_context.flush_ordered <= r0_request[87];
    r1_context.src_port      <= r0_request[64 +: PORT_BITS];
    r1_context.txn_id        <= r0_valid ? r0_request[69 +: TXN_BITS] : command.txn_id;
  end

  // ---------------------------------------------------------------------------
  // R2: mask bus
  // ---------------------------------------------------------------------------
  logic                  mask_valid;
  logic [BANK_BITS-1:0]  mask_bank;
  logic [1:0]            mask_op;
  logic [NUM_DESTS-1:0]  mask_bits;
  context_t              mask_context;
  logic                  mask_bus_clk;

  always_ff @(posedge clk) begin
    if (alloc_reset) begin
      mask_valid <= 1'b0;
      mask_bank  <= '0;
      mask_op    <= '0;
    end else begin
      mask_valid <= r1_valid;
      mask_bank  <= r1_bank;
      mask_op    <= r1_op;
    end
  end

  mca_clock_gate u_mask_bus_gate (
    .clk       (clk),
    .enable    (r1_valid),
    .scan_en   (scan_en),
    .gated_clk (mask_bus_clk)
  );

  always_ff @(posedge mask_bus_clk) begin
    mask_bits    <= r1_mask;
    mask_context <= r1_context;
  end

  assign mask_bus = {mask_valid, mask_bank, mask_op, mask_bits, mask_context};

  // ---------------------------------------------------------------------------
  // Free tags per bank
  // ---------------------------------------------------------------------------
  // Takes count at once and frees two edges after their pulse, so a count
  // never exceeds the FREE tags of its bank. A tag freed and taken within those
  // two edges takes the count below zero for a while.
  localparam int BANK_FREE_BITS = INDEX_BITS + 2;

  logic [NUM_BANKS-1:0]                     freed_q;
  logic [NUM_BANKS-1:0][BANK_FREE_BITS-1:0] bank_free;
  logic [NUM_BANKS-1:0][BANK_FREE_BITS-1:0] bank_kept;
  logic [NUM_BANKS-1:0]                     has_free_kept;
  logic [NUM_BANKS-1:0]                     has_free_taken;
  logic [NUM_BANKS-1:0]                     bank_has_free;

  // The flag is registered with the count, taken from both outcomes of the
  // late bank choice, so the request port starts from a flop.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_has_free
    assign bank_kept[b]      = bank_free[b] + BANK_FREE_BITS'(freed_q[b]);
    assign has_free_kept[b]  = ~bank_kept[b][BANK_FREE_BITS-1] & (|bank_kept[b][BANK_FREE_BITS-2:0]);
    assign has_free_taken[b] = ~bank_kept[b][BANK_FREE_BITS-1] & (|bank_kept[b][BANK_FREE_BITS-2:1]);
  end

  always_ff @(posedge clk) begin
    if (alloc_reset) begin
      freed_q       <= '0;
      bank_free     <= {NUM_BANKS{BANK_FREE_BITS'(TAGS_PER_BANK)}};
      bank_has_free <= '1;
    end else begin
      freed_q       <= tag_freed;
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_free[b] <= bank_kept[b] - BANK_FREE_BITS'(alloc_select[b]);
      end
      bank_has_free <= (alloc_select & has_free_taken) | (~alloc_select & has_free_kept);
    end
  end

  // ---------------------------------------------------------------------------
  // req_ready look-ahead
  // ---------------------------------------------------------------------------
  // Planned in cycle c for the R1 edge c+3, whose choice sees the banks'
  // flags of cycle c+1. A bank is counted when it holds a free tag and was
  // not reserved at the last edge: its free tag is then advertised in cycle
  // c+1. Its allocation room of cycle c+1 follows from the registered flags.
  // Room falls only after a reservation, so a bank not reserved at edge c-1
  // keeps the room it had. For a bank reserved at edge c-1, spare_room of
  // cycle c-1 (six entries or fewer committed) leaves room for that
  // reservation and one more. The R1 edges c+1 and c+2 may each use up one
  // such bank.
  logic [NUM_BANKS-1:0]  room_ahead;
  logic [NUM_BANKS-1:0]  settled;
  logic [1:0]            settled_count;
  logic [1:0]            pending;
  logic                  enough;
  logic                  plan_bubble;

  assign room_ahead = (reserve_q & spare_room_q) | (~reserve_q & alloc_room_q);
  assign settled    = bank_has_free & room_ahead & ~reserved;

  // Count of settled banks, saturating at three
  always_comb begin
    logic [1:0]  level1 [8];
    logic [1:0]  level2 [4];
    logic [1:0]  level3 [2];
    logic [15:0] padded;
    padded = 16'(settled);
    for (int i = 0; i < 8; i++) begin
      level1[i] = {padded[2*i] & padded[2*i+1], padded[2*i] ^ padded[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = saturating_add(level1[2*i], level1[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = saturating_add(level2[2*i], level2[2*i+1]);
    end
    settled_count = saturating_add(level3[0], level3[1]);
  end

  assign pending = {1'b0, r0_valid | r0_command} + {1'b0, req_ready | cmd_bubble};
  assign enough  = settled_count > pending;

  // One R1 edge without a request for a pending command
  assign plan_bubble = command_valid & ~command_taken & ~cmd_bubble & ~r0_command & command_fits;

  always_ff @(posedge clk) begin
    if (alloc_reset) begin
      req_ready  <= 1'b0;
      cmd_bubble <= 1'b0;
    end else begin
      req_ready  <= enough & ~plan_bubble;
      cmd_bubble <= plan_bubble;
    end
  end

  function automatic logic [1:0] saturating_add(logic [1:0] a, logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Tick counter
  // ---------------------------------------------------------------------------
  // The prescaler is split after its low eight bits, which every tick
  // needs, so no carry runs through all 23 bits in one cycle.
  logic [LOW_BITS-1:0]  prescale_low;
  logic [HIGH_BITS-1:0] prescale_high;
  logic [HIGH_BITS-1:0] high_mask;
  logic                 low_wrap;
  logic                 tick;

  assign low_wrap  = &prescale_low;
  assign high_mask = (HIGH_BITS'(1) << tick_shift) - 1'b1;
  assign tick      = low_wrap & ((prescale_high & high_mask) == high_mask);

  always_ff @(posedge clk) begin
    if (alloc_reset) begin
      prescale_low  <= '0;
      prescale_high <= '0;
      now           <= '0;
    end else begin
      prescale_low  <= prescale_low + 1'b1;
      if (low_wrap) begin
        prescale_high <= prescale_high + 1'b1;
      end
      if (tick) begin
        now           <= now + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free-tag count
  // ---------------------------------------------------------------------------
  // The frees are summed one cycle ahead of the count, which only delays them
  logic [FREED_BITS-1:0] freed_sum;
  logic [FREED_BITS-1:0] freed_sum_q;

  always_comb begin
    freed_sum = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      freed_sum = freed_sum + FREED_BITS'(freed_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_reset) begin
      freed_sum_q <= '0;
      free_count  <= FREE_BITS'(TOTAL_TAGS);
    end else begin
      freed_sum_q <= freed_sum;
      free_count  <= free_count + FREE_BITS'(freed_sum_q) - FREE_BITS'(r0_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!alloc_reset) begin
      assert (!r0_valid || (|eligible)) else $error("alloc: request at R1 without an eligible bank");
      assert (reserved == reserve) else $error("alloc: reservation copies differ");
      assert (!(r0_valid && r0_command)) else $error("alloc: request and command in one R1 slot");
      assert (!(req_ready && cmd_bubble)) else $error("alloc: request port open in a command slot");
      assert ($onehot0(pick)) else $error("alloc: bank choice not one-hot");
      assert (!command_valid || (32'(command_bank) < NUM_BANKS)) else $error("alloc: command for a missing bank");
      assert (!(r0_valid && (free_count == '0))) else $error("alloc: free count underflow");
      assert (32'(free_count) <= TOTAL_TAGS) else $error("alloc: free count above the tag total");
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert (bank_has_free[b] == (~bank_free[b][BANK_FREE_BITS-1] & (|bank_free[b][BANK_FREE_BITS-2:0])))
          else $error("alloc: bank %0d free flag differs from its count", b);
      end
    end
  end

  // The look-ahead relies on these bank rules: a free tag counted here is
  // advertised in the next cycle unless the bank is taking a tag now, a
  // bank's allocation room falls only in the cycle after a reservation, a
  // reservation after spare_room leaves allocation room, and an advertisement
  // changes within three cycles of a take.
  //
  // A bank's advertisement of the cycle after its take may still name the
  // taken tag, because its encoder does not mask it. That advertisement
  // reaches the choice two edges after the take, so no bank may be chosen
  // then.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank_rules
    assert property (@(posedge clk) disable iff (alloc_reset)
      alloc_select[b] |-> !$past(take[b], 2))
      else $error("alloc: bank %0d chosen on the advertisement after its take", b);
    assert property (@(posedge clk) disable iff (alloc_reset)
      (bank_has_free[b] && !take[b]) |=> free_valid[b])
      else $error("alloc: bank %0d does not advertise a free tag", b);
    assert property (@(posedge clk) disable iff (alloc_reset)
      (spare_room[b] && reserve[b]) |=> alloc_room[b])
      else $error("alloc: bank %0d lost allocation room after spare_room", b);
    assert property (@(posedge clk) disable iff (alloc_reset)
      $fell(alloc_room[b]) |-> $past(reserve[b], 1))
      else $error("alloc: bank %0d lost allocation room without a reservation", b);
    assert property (@(posedge clk) disable iff (alloc_reset)
      ($past(take[b], 3) && free_valid[b]) |-> (free_index[b] != $past(grant_tag[INDEX_BITS-1:0], 3)))
      else $error("alloc: bank %0d still advertises a taken index", b);
    assert property (@(posedge clk) disable iff (alloc_reset)
      ($signed(bank_free[b]) <= $signed(BANK_FREE_BITS'(TAGS_PER_BANK))) && ($signed(bank_free[b]) >= -2))
      else $error("alloc: bank %0d free count out of range", b);
  end

endmodule
