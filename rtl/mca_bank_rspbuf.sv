// ============================================================================
// mca_bank_rspbuf.sv : bank response buffer with per-lane oldest heads
// ============================================================================
module mca_bank_rspbuf
  import mca_pkg::*;
#(
  parameter int BANK_ID = 0
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 push,
  input  context_t                             push_ctx,
  input  logic [1:0]                           push_status,
  input  logic [INDEX_BITS-1:0]                push_index,

  output logic [NUM_RSP_LANES-1:0]             head_valid,
  output logic [NUM_RSP_LANES-1:0][RSP_BITS-1:0] head,
  input  logic [NUM_RSP_LANES-1:0]             head_pop,

  output logic [3:0]                           occupied
);

  localparam int ENTRIES = RSP_ENTRIES;

  // Entries hold the whole response word, parity included
  logic [ENTRIES-1:0]                    valid;
  logic [ENTRIES-1:0][RSP_BITS-1:0]      entry;
  logic [NUM_RSP_LANES-1:0][ENTRIES-1:0] head_select;
  logic [NUM_RSP_LANES-1:0][ENTRIES-1:0] head_select_high;

  // older[i][k], kept for i < k only: entry i was written before entry k
  logic   [ENTRIES-1:0][ENTRIES-1:0]       older;

  function automatic logic is_older(logic [ENTRIES-1:0][ENTRIES-1:0] table_in, int first, int second);
    if (first < second) begin
      return table_in[first][second];
    end
    return ~table_in[second][first];
  endfunction

  // ---------------------------------------------------------------------------
  // Pop and push
  // ---------------------------------------------------------------------------
  // The gather's pop is registered here before it touches the buffer, so the
  // entry leaves one edge later than the pop. The head stays put meanwhile,
  // and the gather skips this bank on that lane for the extra edge.
  logic [NUM_RSP_LANES-1:0] pop_q;
  logic [ENTRIES-1:0]       popped;
  logic [ENTRIES-1:0]       push_select;
  logic [1:0]               push_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_q <= '0;
    end else begin
      pop_q <= head_pop;
    end
  end

  always_comb begin
    popped = '0;
    for (int j = 0; j < NUM_RSP_LANES; j++) begin
      popped = popped | (head_select[j] & {ENTRIES{pop_q[j]}});
    end
  end

  // Lowest free entry
  always_comb begin
    push_select = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        push_select = '0;
        push_select[i] = push;
      end
    end
  end

  assign push_lane = push_ctx.src_port[PORT_BITS-1 -: 2];

  // ---------------------------------------------------------------------------
  // Next heads
  // ---------------------------------------------------------------------------
  // A new entry is younger than every entry kept, so it heads its lane only
  // when no kept entry of that lane remains.
  logic [NUM_RSP_LANES-1:0][ENTRIES-1:0] candidate;
  logic [NUM_RSP_LANES-1:0][ENTRIES-1:0] oldest;
  logic [NUM_RSP_LANES-1:0][ENTRIES-1:0] head_next;

  always_comb begin
    for (int j = 0; j < NUM_RSP_LANES; j++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        candidate[j][i] = valid[i] & ~popped[i] & (entry[i][RSP_LANE_LSB +: 2] == 2'(j));
      end
      for (int i = 0; i < ENTRIES; i++) begin
        oldest[j][i] = candidate[j][i];
        for (int k = 0; k < ENTRIES; k++) begin
          if (k != i) begin
            oldest[j][i] = oldest[j][i] & ~(candidate[j][k] & is_older(older, k, i));
          end
        end
      end
      if (|candidate[j]) begin
        head_next[j] = oldest[j];
      end else begin
        head_next[j] = push_select & {ENTRIES{push_lane == 2'(j)}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      valid            <= '0;
      older            <= '0;
      head_select      <= '0;
      head_select_high <= '0;
      head_valid       <= '0;
    end else begin
      valid            <= (valid & ~popped) | push_select;
      head_select      <= head_next;
      head_select_high <= head_next;
      for (int j = 0; j < NUM_RSP_LANES; j++) begin
        head_valid[j] <= |head_next[j];
      end
      for (int n = 0; n < ENTRIES; n++) begin
        if (push_select[n]) begin
          for (int k = 0; k < ENTRIES; k++) begin
            if (k < n) begin
              older[k][n] <= 1'b1;
            end
            if (k > n) begin
              older[n][k] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------
  // Parity is formed once, on the way in
  response_t           push_fields;
  logic [RSP_BITS-1:0] push_word;

  assign push_fields.ctx    = push_ctx;
  assign push_fields.status = push_status;
  assign push_fields.tag    = {4'(BANK_ID), push_index};
  assign push_word          = response_word(push_fields);

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic entry_clk;

    mca_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [RSP_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_word;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Heads and occupancy
  // ---------------------------------------------------------------------------
  // The upper half of the word is selected by a copy of the head select, so
  // neither drives more than about 24 loads ahead of the wire to the gather.
  localparam int HALF_BITS = RSP_BITS / 2;

  always_comb begin
    for (int j = 0; j < NUM_RSP_LANES; j++) begin
      head[j] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        head[j][HALF_BITS-1:0]        = head[j][HALF_BITS-1:0] | (entry[i][HALF_BITS-1:0] & {HALF_BITS{head_select[j][i]}});
        head[j][RSP_BITS-1:HALF_BITS] = head[j][RSP_BITS-1:HALF_BITS]
                                      | (entry[i][RSP_BITS-1:HALF_BITS] & {HALF_BITS{head_select_high[j][i]}});
      end
    end
  end

  always_comb begin
    occupied = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      occupied = occupied + 4'(valid[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push || !(&valid)) else $error("bank %0d: response buffer overflow", BANK_ID);
      assert ((head_pop & ~head_valid) == '0) else $error("bank %0d: pop of an empty lane head", BANK_ID);
      assert (head_select_high == head_select) else $error("bank %0d: head select copies differ", BANK_ID);
      assert ((pop_q & head_pop) == '0) else $error("bank %0d: lane head popped on two edges in a row", BANK_ID);
      for (int j = 0; j < NUM_RSP_LANES; j++) begin
        assert ($onehot0(head_select[j])) else $error("bank %0d: lane %0d head not one-hot", BANK_ID, j);
        assert ((head_select[j] & ~valid) == '0) else $error("bank %0d: lane %0d head on a free entry", BANK_ID, j);
      end
    end
  end

endmodule
