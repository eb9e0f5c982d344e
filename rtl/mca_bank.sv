// ============================================================================
// mca_bank.sv : tag bank with read-merge-write pipeline
// ============================================================================
module mca_bank
  import mca_pkg::*;
#(
  parameter int BANK_ID = 0
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Operations from the crossbar and the allocator
  input  bank_ack_t                            bank_ack,
  input  mask_bus_t                            mask_bus,
  input  logic                                 reserve,
  input  logic [INDEX_BITS-1:0]                reserve_index,
  input  logic                                 take,
  output logic                                 ack_room,
  output logic                                 alloc_room,
  output logic                                 spare_room,
  output logic                                 command_room,

  // Free tag advertisement
  output logic                                 free_valid,
  output logic [INDEX_BITS-1:0]                free_index,
  output logic                                 tag_freed,

  // Response heads to the gather
  output logic [NUM_RSP_LANES-1:0]             head_valid,
  output logic [NUM_RSP_LANES-1:0][RSP_BITS-1:0] head,
  input  logic [NUM_RSP_LANES-1:0]             head_pop,

  // Timeout
  input  logic [7:0]                           now,
  input  logic                                 timeout_enable,
  input  logic [6:0]                           timeout_limit,
  output logic                                 expired_valid,
  output expired_t                             expired,
  input  logic                                 expired_taken,

  // Events
  output logic                                 drop_stale,
  output logic                                 duplicate,
  output logic                                 command_dropped
);

  // An ack travels as kind 0; the mask bus operations keep their codes
  localparam logic [1:0] KIND_ACK = 2'd0;

  // The merge selects are copied per slice of the mask to bound their load
  localparam int SLICES     = 4;
  localparam int SLICE_BITS = NUM_DESTS / SLICES;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  // Last stage of the core reset synchronizer, one copy in every unit: set at
  // once with the core reset and released one edge after it, so that the
  // bank's own reset tree starts here and not at the top-level synchronizer.
  logic bank_reset;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      bank_reset <= 1'b1;
    end else begin
      bank_reset <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [TAGS_PER_BANK-1:0][1:0] tag_state;
  logic [TAGS_PER_BANK-1:0]      free_tags;
  logic [INDEX_BITS-1:0]         taken_index;
  logic [15:0]                   taken_row;
  logic [15:0]                   taken_column;

  logic [63:0]                   read_data0;
  logic [63:0]                   read_data1;
  context_t                      ctx_read;

  logic [INDEX_BITS-1:0]         scrub_index;
  logic                          force_idle;

  // B0 register
  logic                          b0_valid;
  logic                          b0_visit;
  logic [1:0]                    b0_kind;
  logic [INDEX_BITS-1:0]         b0_index;
  logic                          b0_error;
  logic [15:0][1:0]              b0_state_row;
  logic [15:0]                   b0_column;
  logic [1:0]                    b0_state;
  logic                          b0_sel_m;
  logic                          b0_sel_w;
  logic                          b0_sel_ram0;
  logic                          b0_sel_ram1;
  logic                          b0_sel_new;
  logic [SLICES-1:0]             b0_slice_m;
  logic [SLICES-1:0]             b0_slice_w;
  logic [SLICES-1:0]             b0_slice_ram0;
  logic [SLICES-1:0]             b0_slice_ram1;
  logic [SLICES-1:0]             b0_slice_new;
  logic [SLICES-1:0]             b0_slice_release;
  logic [NUM_DESTS-1:0]          b0_operand;
  context_t                      b0_ctx;

  // M register, the merged result
  logic                          m_valid;
  logic [INDEX_BITS-1:0]         m_index;
  logic [NUM_DESTS-1:0]          m_mask;
  logic [1:0]                    m_state;
  logic [15:0]                   m_write_row;
  logic [15:0]                   m_write_column;
  logic                          m_respond;
  logic [1:0]                    m_status;
  context_t                      m_ctx;

  // W register, the value written one edge earlier
  logic [NUM_DESTS-1:0]          w_mask;
  logic [1:0]                    w_state;

  // ---------------------------------------------------------------------------
  // Slot: operation in the crossbar or mask bus register
  // ---------------------------------------------------------------------------
  logic                          reserve_q;
  logic                          reserve_index_q;
  logic [INDEX_BITS-1:0]         op_index;
  logic                          mask_hit;
  logic                          slot_valid;
  logic [1:0]                    slot_kind;
  logic [INDEX_BITS-1:0]         slot_index;
  logic [INDEX_BITS-1:0]         read_index;
  logic [NUM_DESTS-1:0]          ack_clear;
  logic [NUM_DESTS-1:0]          slot_operand;
  logic                          slot_sel_m;
  logic                          slot_sel_w;
  logic                          slot_read;

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      reserve_q       <= 1'b0;
      reserve_index_q <= 1'b0;
    end else begin
      reserve_q       <= reserve;
      reserve_index_q <= reserve;
    end
  end

  // The index of a reserved operation is kept here one edge ahead of the
  // mask bus, so that the state array read and the SRAM addresses start from
  // a local register. An allocation's index is the tag taken now, a command's
  // arrives with the reservation.
  always_ff @(posedge clk) begin
    if (reserve) begin
      op_index <= take ? taken_index : reserve_index;
    end
  end

  // A mask bus operation for this bank always follows its reservation, so the
  // registered reservation selects it and the bank compare stays off the
  // address path. A copy of it drives only the index select, which leads to
  // the state array read and the SRAM addresses.
  assign mask_hit   = reserve_q;
  assign slot_valid = bank_ack.valid | mask_hit;
  assign slot_kind  = mask_hit ? mask_bus.op : KIND_ACK;
  assign slot_index = (bank_ack.index & {INDEX_BITS{bank_ack.valid}}) | (op_index & {INDEX_BITS{reserve_index_q}});

  // The scrubber takes the context port and the state read in idle slots
  assign read_index = slot_valid ? slot_index : scrub_index;

  // Destinations 4*lane+k of the lane-buffer entry
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      ack_clear[4*l +: 4] = bank_ack.group & {4{bank_ack.lane == 4'(l)}};
    end
  end

  // Allocation: new mask; release: one-hot destination; retire: nothing
  always_comb begin
    if (!mask_hit) begin
      slot_operand = ack_clear;
    end else if (mask_bus.op == OP_RETIRE) begin
      slot_operand = '0;
    end else begin
      slot_operand = mask_bus.mask;
    end
  end

  // Bypass: the B0 operation lands in M at this edge, the M operation in W
  assign slot_sel_m = b0_valid & (b0_index == slot_index);
  assign slot_sel_w = m_valid & (m_index == slot_index) & ~slot_sel_m;
  assign slot_read  = slot_valid & (slot_kind != OP_ALLOC);

  logic slot_take_m;
  logic slot_take_w;
  logic slot_take_ram0;
  logic slot_take_ram1;
  logic slot_take_new;

  assign slot_take_m    = slot_read & slot_sel_m;
  assign slot_take_w    = slot_read & slot_sel_w;
  assign slot_take_ram0 = slot_read & ~slot_sel_m & ~slot_sel_w & ~slot_index[0];
  assign slot_take_ram1 = slot_read & ~slot_sel_m & ~slot_sel_w & slot_index[0];
  assign slot_take_new  = slot_valid & (slot_kind == OP_ALLOC);

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  // Read addresses come straight from the crossbar and mask bus registers;
  // the macros capture them at the B0 edge.
  mca_mask_ram u_mask_ram0 (
    .clk           (clk),
    .read_enable   (slot_read & ~slot_index[0]),
    .read_address  (slot_index[INDEX_BITS-1:1]),
    .read_data     (read_data0),
    .write_enable  (m_valid & ~m_index[0]),
    .write_address (m_index[INDEX_BITS-1:1]),
    .write_data    (m_mask)
  );

  mca_mask_ram u_mask_ram1 (
    .clk           (clk),
    .read_enable   (slot_read & slot_index[0]),
    .read_address  (slot_index[INDEX_BITS-1:1]),
    .read_data     (read_data1),
    .write_enable  (m_valid & m_index[0]),
    .write_address (m_index[INDEX_BITS-1:1]),
    .write_data    (m_mask)
  );

  // Read by every operation and every idle slot, written by an allocation
  mca_ctx_ram u_ctx_ram (
    .clk           (clk),
    .enable        (1'b1),
    .write_enable  (mask_hit & (mask_bus.op == OP_ALLOC)),
    .address       (read_index),
    .write_data    (mask_bus.ctx),
    .read_data     (ctx_read)
  );

  // ---------------------------------------------------------------------------
  // B0 register
  // ---------------------------------------------------------------------------
  logic             b0_clk;
  logic [15:0][1:0] state_row;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      state_row[i] = tag_state[{read_index[7:4], 4'(i)}];
    end
  end

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      b0_valid         <= 1'b0;
      b0_visit         <= 1'b0;
      b0_kind          <= KIND_ACK;
      b0_index         <= '0;
      b0_error         <= 1'b0;
      b0_state_row     <= '0;
      b0_column        <= 16'd1;
      b0_sel_m         <= 1'b0;
      b0_sel_w         <= 1'b0;
      b0_sel_ram0      <= 1'b0;
      b0_sel_ram1      <= 1'b0;
      b0_sel_new       <= 1'b0;
      b0_slice_m       <= '0;
      b0_slice_w       <= '0;
      b0_slice_ram0    <= '0;
      b0_slice_ram1    <= '0;
      b0_slice_new     <= '0;
      b0_slice_release <= '0;
    end else begin
      b0_valid         <= slot_valid;
      b0_visit         <= ~slot_valid;
      b0_kind          <= slot_kind;
      b0_index         <= read_index;
      b0_error         <= ~mask_hit & (bank_ack.status == CLASS_ERROR);
      b0_state_row     <= state_row;
      b0_column        <= 16'b1 << read_index[3:0];
      b0_sel_m         <= slot_take_m;
      b0_sel_w         <= slot_take_w;
      b0_sel_ram0      <= slot_take_ram0;
      b0_sel_ram1      <= slot_take_ram1;
      b0_sel_new       <= slot_take_new;
      b0_slice_m       <= {SLICES{slot_take_m}};
      b0_slice_w       <= {SLICES{slot_take_w}};
      b0_slice_ram0    <= {SLICES{slot_take_ram0}};
      b0_slice_ram1    <= {SLICES{slot_take_ram1}};
      b0_slice_new     <= {SLICES{slot_take_new}};
      b0_slice_release <= {SLICES{slot_kind == OP_RELEASE}};
    end
  end

  mca_clock_gate u_b0_gate (
    .clk       (clk),
    .enable    (slot_valid),
    .scan_en   (scan_en),
    .gated_clk (b0_clk)
  );

  always_ff @(posedge b0_clk) begin
    b0_operand <= slot_operand;
  end

  // The state array is read as a row of sixteen at B0 and the entry is
  // picked here by the decoded column. A write at the B0 edge is not in the
  // row, as it was not in a whole read, and the W bypass supplies it.
  logic [15:0] row_retired;

  always_comb begin
    b0_state = '0;
    for (int i = 0; i < 16; i++) begin
      b0_state       = b0_state | (b0_state_row[i] & {2{b0_column[i]}});
      row_retired[i] = (b0_state_row[i] == TAG_RETIRED);
    end
  end

  // Context of an allocation, txn_id of a retire
  logic b0_ctx_clk;

  mca_clock_gate u_b0_ctx_gate (
    .clk       (clk),
    .enable    (mask_hit),
    .scan_en   (scan_en),
    .gated_clk (b0_ctx_clk)
  );

  always_ff @(posedge b0_ctx_clk) begin
    b0_ctx <= mask_bus.ctx;
  end

  // ---------------------------------------------------------------------------
  // B1: merge
  // ---------------------------------------------------------------------------
  // The loop M -> select -> AND -> M uses registered selects and operand only.
  // Each slice of the mask has its own copy of the selects.
  logic [NUM_DESTS-1:0]  prior;
  logic [NUM_DESTS-1:0]  clear;
  logic [NUM_DESTS-1:0]  merged;
  logic [NUM_DESTS-1:0]  slice_new;
  logic [1:0]            state_in;
  logic                  release_refused;
  logic                  cleared_set;
  logic                  already_clear;
  logic                  mask_zero;

  always_comb begin
    for (int i = 0; i < NUM_DESTS; i++) begin
      prior[i]     = (m_mask[i]     & b0_slice_m[i / SLICE_BITS])
                   | (w_mask[i]     & b0_slice_w[i / SLICE_BITS])
                   | (read_data0[i] & b0_slice_ram0[i / SLICE_BITS])
                   | (read_data1[i] & b0_slice_ram1[i / SLICE_BITS]);
      slice_new[i] = b0_slice_new[i / SLICE_BITS];
    end
  end

  // Zero and hit tests of every source in parallel, before the select, so
  // that only one-bit results pass the select on the way to the outcome. A
  // refused release clears nothing, and its outcome never reads mask_zero.
  logic zero_m;
  logic zero_w;
  logic zero_ram0;
  logic zero_ram1;
  logic zero_new;
  logic hit_m;
  logic hit_w;
  logic hit_ram0;
  logic hit_ram1;

  assign zero_m    = ~|(m_mask & ~b0_operand);
  assign zero_w    = ~|(w_mask & ~b0_operand);
  assign zero_ram0 = ~|(read_data0 & ~b0_operand);
  assign zero_ram1 = ~|(read_data1 & ~b0_operand);
  assign zero_new  = ~|b0_operand;
  assign hit_m     = |(m_mask & b0_operand);
  assign hit_w     = |(w_mask & b0_operand);
  assign hit_ram0  = |(read_data0 & b0_operand);
  assign hit_ram1  = |(read_data1 & b0_operand);

  always_comb begin
    if (b0_sel_m) begin
      state_in = m_state;
    end else if (b0_sel_w) begin
      state_in = w_state;
    end else begin
      state_in = b0_state;
    end
  end

  // A release on a tag that is not RETIRED must leave its mask alone. The
  // test reads the row's retired flags directly, because it gates the merge.
  logic state_retired;

  always_comb begin
    if (b0_sel_m) begin
      state_retired = (m_state == TAG_RETIRED);
    end else if (b0_sel_w) begin
      state_retired = (w_state == TAG_RETIRED);
    end else begin
      state_retired = |(row_retired & b0_column);
    end
  end

  assign release_refused = (b0_kind == OP_RELEASE) & ~state_retired;
  // Each slice of the clear vector has its own copy of the release flag
  always_comb begin
    for (int i = 0; i < NUM_DESTS; i++) begin
      clear[i] = b0_operand[i] & ~(b0_slice_release[i / SLICE_BITS] & ~state_retired);
    end
  end

  assign merged          = (prior & ~clear) | (b0_operand & slice_new);

  assign cleared_set   = ~release_refused
                       & ((b0_sel_m & hit_m) | (b0_sel_w & hit_w) | (b0_sel_ram0 & hit_ram0) | (b0_sel_ram1 & hit_ram1));
  // Read only for an ack, whose clear is its operand
  assign already_clear = |(~prior & b0_operand);
  assign mask_zero     = (b0_sel_m & zero_m)
                       | (b0_sel_w & zero_w)
                       | (b0_sel_ram0 & zero_ram0)
                       | (b0_sel_ram1 & zero_ram1)
                       | (b0_sel_new & zero_new);

  // ---------------------------------------------------------------------------
  // B1: outcome
  // ---------------------------------------------------------------------------
  logic       in_use;
  logic       txn_match;
  logic       ack_stale;
  logic       ack_error;
  logic       complete;
  logic [1:0] state_out;
  logic       respond;
  logic [1:0] status;
  logic       freed;
  logic       stale_event;
  logic       duplicate_event;
  logic       dropped_event;

  assign in_use    = (state_in == TAG_ALLOC) | (state_in == TAG_ALLOC_ERR);
  assign txn_match = (ctx_read.txn_id == b0_ctx.txn_id);
  assign ack_stale = (state_in == TAG_FREE);
  assign ack_error = b0_error & cleared_set;
  assign complete  = (state_in != TAG_FREE) & cleared_set & mask_zero;

  always_comb begin
    state_out       = state_in;
    respond         = 1'b0;
    status          = RSP_OK;
    freed           = 1'b0;
    stale_event     = 1'b0;
    duplicate_event = 1'b0;
    dropped_event   = 1'b0;
    case (b0_kind)
      KIND_ACK: begin
        stale_event     = ack_stale;
        duplicate_event = ~ack_stale & already_clear;
        freed           = complete;
        respond         = complete & (state_in != TAG_RETIRED);
        if (ack_error | (state_in == TAG_ALLOC_ERR)) begin
          status        = RSP_ERROR;
        end
        if (complete) begin
          state_out     = TAG_FREE;
        end else if (ack_error & (state_in == TAG_ALLOC)) begin
          state_out     = TAG_ALLOC_ERR;
        end
      end
      OP_ALLOC: begin
        freed           = mask_zero;
        respond         = mask_zero;
        state_out       = mask_zero ? TAG_FREE : TAG_ALLOC;
      end
      OP_RETIRE: begin
        respond         = in_use & txn_match;
        status          = RSP_TIMEOUT;
        dropped_event   = ~(in_use & txn_match);
        if (in_use & txn_match) begin
          state_out     = TAG_RETIRED;
        end
      end
      default: begin
        dropped_event   = release_refused;
        freed           = complete;
        if (complete) begin
          state_out     = TAG_FREE;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // M register
  // ---------------------------------------------------------------------------
  // An operation that found its tag FREE writes no state, so it never undoes
  // a take that landed behind its read. The state array's write address is
  // kept decoded as a row and a column of sixteen each.
  logic m_clk;
  logic state_write;

  assign state_write = b0_valid & ((state_in != TAG_FREE) | (b0_kind == OP_ALLOC));

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      m_valid         <= 1'b0;
      m_index         <= '0;
      m_state         <= TAG_FREE;
      m_write_row     <= '0;
      m_write_column  <= 16'd1;
      m_respond       <= 1'b0;
      m_status        <= RSP_OK;
      tag_freed       <= 1'b0;
      drop_stale      <= 1'b0;
      duplicate       <= 1'b0;
      command_dropped <= 1'b0;
    end else begin
      m_valid         <= b0_valid;
      m_index         <= b0_index;
      m_state         <= state_out;
      m_write_row     <= {15'b0, state_write} << b0_index[7:4];
      m_write_column  <= b0_column;
      m_respond       <= b0_valid & respond;
      m_status        <= status;
      tag_freed       <= b0_valid & freed;
      drop_stale      <= b0_valid & stale_event;
      duplicate       <= b0_valid & duplicate_event;
      command_dropped <= b0_valid & dropped_event;
    end
  end

  mca_clock_gate u_m_gate (
    .clk       (clk),
    .enable    (b0_valid),
    .scan_en   (scan_en),
    .gated_clk (m_clk)
  );

  // An allocation's own context goes to its response, since its write leaves
  // the SRAM output unchanged.
  always_ff @(posedge m_clk) begin
    m_mask <= merged;
    m_ctx  <= b0_sel_new ? b0_ctx : ctx_read;
  end

  // ---------------------------------------------------------------------------
  // W register
  // ---------------------------------------------------------------------------
  logic w_clk;

  mca_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (m_valid),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_mask  <= m_mask;
    w_state <= m_state;
  end

  // ---------------------------------------------------------------------------
  // B2: tag state array
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (bank_reset) begin
      tag_state <= '0;
    end else begin
      for (int i = 0; i < TAGS_PER_BANK; i++) begin
        if (take && taken_row[i / 16] && taken_column[i % 16]) begin
          tag_state[i] <= TAG_ALLOC;
        end else if (m_write_row[i / 16] && m_write_column[i % 16]) begin
          tag_state[i] <= m_state;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TAGS_PER_BANK; i++) begin
      free_tags[i] = (tag_state[i] == TAG_FREE);
    end
  end

  mca_bank_free u_free (
    .clk          (clk),
    .reset        (bank_reset),
    .free_tags    (free_tags),
    .take         (take),
    .free_valid   (free_valid),
    .free_index   (free_index),
    .taken_index  (taken_index),
    .taken_row    (taken_row),
    .taken_column (taken_column)
  );

  // ---------------------------------------------------------------------------
  // B2: response buffer
  // ---------------------------------------------------------------------------
  logic [3:0] occupied;

  mca_bank_rspbuf #(
    .BANK_ID     (BANK_ID)
  ) u_rspbuf (
    .clk         (clk),
    .reset       (bank_reset),
    .scan_en     (scan_en),
    .push        (m_respond),
    .push_ctx    (m_ctx),
    .push_status (m_status),
    .push_index  (m_index),
    .head_valid  (head_valid),
    .head        (head),
    .head_pop    (head_pop),
    .occupied    (occupied)
  );

  // ---------------------------------------------------------------------------
  // Room
  // ---------------------------------------------------------------------------
  // Entries held plus every operation that may still add one: M, B0 (a release
  // never responds), the slot register, and the next slot, which holds an ack
  // if ack_room is high now or a mask bus operation if reserve is. The flags
  // below gate the slot after that, and ack_room keeps one entry free for
  // allocations. Acks alone never lower alloc_room, which falls only after a
  // reservation. spare_room leaves room for an allocation after one more
  // reservation. command_room is seen by the allocator two edges late, so it
  // keeps room for the two slots that may fill meanwhile.
  logic [3:0] pending;

  assign pending = occupied
                 + 4'(m_respond)
                 + 4'(b0_valid & (b0_kind != OP_RELEASE))
                 + 4'(slot_valid)
                 + 4'(ack_room | reserve);

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      ack_room     <= 1'b1;
      alloc_room   <= 1'b1;
      spare_room   <= 1'b1;
      command_room <= 1'b1;
    end else begin
      ack_room     <= (pending <= 4'd6) & ~force_idle;
      alloc_room   <= (pending <= 4'd7);
      spare_room   <= (pending <= 4'd6);
      command_room <= (pending <= 4'd5) & ~force_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Scrubber
  // ---------------------------------------------------------------------------
  mca_bank_scrub u_scrub (
    .clk            (clk),
    .reset          (bank_reset),
    .scan_en        (scan_en),
    .slot_idle      (~slot_valid),
    .scrub_index    (scrub_index),
    .force_idle     (force_idle),
    .visit          (b0_visit),
    .visit_index    (b0_index),
    .visit_state    (b0_state),
    .visit_stamp    (ctx_read.stamp),
    .visit_txn      (ctx_read.txn_id),
    .now            (now),
    .timeout_enable (timeout_enable),
    .timeout_limit  (timeout_limit),
    .expired_valid  (expired_valid),
    .expired        (expired),
    .expired_taken  (expired_taken)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!bank_reset) begin
      assert (reserve_q == (mask_bus.valid && (mask_bus.bank == 4'(BANK_ID))))
        else $error("bank %0d: mask bus operation without its reservation", BANK_ID);
      assert (!(reserve_q && bank_ack.valid)) else $error("bank %0d: ack in a reserved slot", BANK_ID);
      assert (reserve_index_q == reserve_q) else $error("bank %0d: reservation copies differ", BANK_ID);
      assert (!take || reserve) else $error("bank %0d: take without reservation", BANK_ID);
      assert (pending <= 4'd8) else $error("bank %0d: response room over-committed", BANK_ID);
      assert (!(take && (|m_write_row) && (m_index == taken_index))) else $error("bank %0d: take meets a state write", BANK_ID);
      assert (b0_column == (16'b1 << b0_index[3:0])) else $error("bank %0d: decoded column differs", BANK_ID);
      assert ($onehot0(m_write_row) && $onehot(m_write_column)) else $error("bank %0d: state write address not one-hot", BANK_ID);
      assert ((b0_slice_m == {SLICES{b0_sel_m}}) && (b0_slice_w == {SLICES{b0_sel_w}}) && (b0_slice_new == {SLICES{b0_sel_new}})
              && (b0_slice_ram0 == {SLICES{b0_sel_ram0}}) && (b0_slice_ram1 == {SLICES{b0_sel_ram1}})
              && (b0_slice_release == {SLICES{b0_kind == OP_RELEASE}}))
        else $error("bank %0d: merge select copies differ", BANK_ID);
      assert (!b0_valid || $onehot({b0_sel_m, b0_sel_w, b0_sel_ram0, b0_sel_ram1, b0_sel_new}))
        else $error("bank %0d: merge select not one-hot", BANK_ID);
      assert (!(b0_valid && (b0_kind == OP_ALLOC)) || (b0_state == TAG_ALLOC))
        else $error("bank %0d: allocation of a tag not taken", BANK_ID);
    end
  end

endmodule
