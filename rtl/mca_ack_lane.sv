// ============================================================================
// mca_ack_lane.sv : ack lane checks, merging buffer and credits
// ============================================================================
module mca_ack_lane
  import mca_pkg::*;
#(
  parameter int NUM_BANKS = 16,
  parameter int LANE      = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Ack lane pins
  input  logic                  ack_valid,
  input  logic [ACK_BITS-1:0]   ack_data,
  output logic                  ack_credit,

  // Slot write toward the bank columns
  input  logic [15:0]           slot_busy,
  output logic                  write_valid,
  output logic [3:0]            write_bank,
  output logic                  write_keep,
  output logic [INDEX_BITS-1:0] write_index,
  output logic [3:0]            write_group,
  output logic [1:0]            write_status,

  // Drop events
  output logic                  drop_parity,
  output logic                  drop_destination,
  output logic                  drop_bank
);

  localparam int QUEUE_ENTRIES = LANE_CREDITS - 2;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  // Last stage of the core reset synchronizer, one copy in every unit: set at
  // once with the core reset and released one edge after it
  logic lane_reset;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      lane_reset <= 1'b1;
    end else begin
      lane_reset <= 1'b0;
    end
  end

  // Entry fields written once, the group grows by merging
  typedef struct packed {
    logic [3:0]            bank;
    logic [INDEX_BITS-1:0] index;
    logic [1:0]            status;
  } entry_key_t;

  // ---------------------------------------------------------------------------
  // A0: lane input register, checks and decode
  // ---------------------------------------------------------------------------
  // The checks and the decode are done on the pins, so that the merge and
  // slot decisions of A1 start from flops.
  logic                in_valid;
  logic                in_clk;
  logic [2:0]          pin_status_code;
  logic                parity_bad;
  logic                destination_bad;
  logic                bank_bad;
  logic                flagged;
  entry_key_t          in_key;
  logic [3:0]          in_group;

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ack_valid;
    end
  end

  mca_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (ack_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  assign pin_status_code = ack_data[ACK_STATUS_LSB+2:ACK_STATUS_LSB];

  always_ff @(posedge in_clk) begin
    parity_bad      <= ^ack_data;
    destination_bad <= ack_data[ACK_DEST_LSB+5:ACK_DEST_LSB+2] != 4'(LANE);
    bank_bad        <= {1'b0, ack_data[11:8]} >= 5'(NUM_BANKS);
    in_key.bank     <= ack_data[11:8];
    in_key.index    <= ack_data[7:0];
    in_key.status   <= (pin_status_code == ACK_STATUS_OK)    ? CLASS_OK    :
                       (pin_status_code == ACK_STATUS_RETRY) ? CLASS_RETRY : CLASS_ERROR;
    in_group        <= 4'b0001 << ack_data[ACK_DEST_LSB+1:ACK_DEST_LSB];
  end

  assign flagged = parity_bad | destination_bad | bank_bad;

  // ---------------------------------------------------------------------------
  // Buffer state: two-entry dispatch window and the queue behind it
  // ---------------------------------------------------------------------------
  logic [1:0]                        window_valid;
  entry_key_t [1:0]                  window_key;
  logic [1:0][3:0]                   window_group;
  logic                              window_older;

  entry_key_t [QUEUE_ENTRIES-1:0]    queue_key;
  logic [QUEUE_ENTRIES-1:0][3:0]     queue_group;
  logic [QUEUE_ENTRIES-1:0]          queue_head;
  logic [QUEUE_ENTRIES-1:0]          queue_tail;
  logic [QUEUE_ENTRIES-1:0]          queue_fill;

  // Newest entry, kept for the merge compare
  logic                              last_valid;
  entry_key_t                        last_key;
  logic [3:0]                        last_group;

  logic                              buffer_empty;
  logic                              queue_empty;
  logic                              first_window;
  logic                              newest_window;
  logic [QUEUE_ENTRIES-1:0]          queue_newest;
  entry_key_t                        queue_head_key;
  logic [3:0]                        queue_head_group;

  assign buffer_empty  = ~|window_valid;
  assign queue_empty   = ~queue_fill[0];
  assign first_window  = (&window_valid) ? window_older  : window_valid[1];
  assign newest_window = (&window_valid) ? ~window_older : window_valid[1];
  assign queue_newest  = {queue_tail[0], queue_tail[QUEUE_ENTRIES-1:1]};

  // Pointers are one-hot, so the head is read with an AND-OR select
  always_comb begin
    queue_head_key   = '0;
    queue_head_group = '0;
    for (int j = 0; j < QUEUE_ENTRIES; j++) begin
      queue_head_key   = queue_head_key   | (queue_key[j]   & {$bits(entry_key_t){queue_head[j]}});
      queue_head_group = queue_head_group | (queue_group[j] & {4{queue_head[j]}});
    end
  end

  // ---------------------------------------------------------------------------
  // A1: merge into the newest waiting entry
  // ---------------------------------------------------------------------------
  logic       merge;
  logic [3:0] merge_group;
  logic       merge_queue;
  logic [1:0] merge_window;

  assign merge = in_valid & ~flagged & last_valid & (in_key == last_key) & ~|(in_group & last_group);

  assign merge_group     = merge ? in_group : 4'b0000;
  assign merge_queue     = merge & ~queue_empty;
  assign merge_window[0] = merge & queue_empty & ~newest_window;
  assign merge_window[1] = merge & queue_empty & newest_window;

  // ---------------------------------------------------------------------------
  // A1: slot write, straight from the input or from the window
  // ---------------------------------------------------------------------------
  logic       direct;
  logic       direct_taken;
  logic [1:0] window_free;
  logic [1:0] dispatch_select;
  logic       dispatch;

  // The slot decides the load on its own busy flag, so the lane needs the
  // flag only to know what was taken.
  assign direct       = in_valid & buffer_empty;
  assign direct_taken = direct & (flagged | ~slot_busy[in_key.bank]);

  // The older entry goes first, the newer one may pass it
  assign window_free[0]     = window_valid[0] & ~slot_busy[window_key[0].bank];
  assign window_free[1]     = window_valid[1] & ~slot_busy[window_key[1].bank];
  assign dispatch_select[0] = window_free[0] & ~(window_free[1] & first_window);
  assign dispatch_select[1] = window_free[1] & ~(window_free[0] & ~first_window);
  assign dispatch           = |dispatch_select;

  entry_key_t write_key;

  assign write_valid  = direct | dispatch;
  assign write_key    = direct ? in_key : (dispatch_select[1] ? window_key[1] : window_key[0]);
  assign write_bank   = write_key.bank;
  assign write_index  = write_key.index;
  assign write_status = write_key.status;

  // A flagged ack leaves its slot empty. The keep bit comes late from the
  // parity tree and goes only to the slot's valid flop.
  assign write_keep = ~direct | ~(parity_bad | destination_bad);

  // An ack merging into an entry that moves out now rides along with it
  always_comb begin
    if (direct) begin
      write_group = in_group;
    end else if (dispatch_select[1]) begin
      write_group = window_group[1] | (merge_window[1] ? in_group : 4'b0000);
    end else begin
      write_group = window_group[0] | (merge_window[0] ? in_group : 4'b0000);
    end
  end

  // ---------------------------------------------------------------------------
  // A1: queueing
  // ---------------------------------------------------------------------------
  logic       in_taken;
  logic       enqueue;
  logic [1:0] window_remaining;
  logic       refill;
  logic       enqueue_window;
  logic       enqueue_window_place;
  logic       push;
  logic       pop;
  logic [1:0] window_load;
  entry_key_t load_key;
  logic [3:0] load_group;
  logic       last_leaves;
  logic       queue_single;

  assign in_taken = direct_taken | (in_valid & flagged) | merge;
  assign enqueue  = in_valid & ~in_taken;

  // The queue holds entries only behind a full window
  assign window_remaining     = window_valid & ~dispatch_select;
  assign refill               = dispatch & ~queue_empty;
  assign queue_single         = queue_fill[0] & ~queue_fill[1];
  assign enqueue_window       = enqueue & queue_empty & ~&window_remaining;
  assign enqueue_window_place = window_remaining[0];
  assign push                 = enqueue & ~enqueue_window;
  assign pop                  = refill;

  assign window_load[0] = (refill & dispatch_select[0]) | (enqueue_window & ~enqueue_window_place);
  assign window_load[1] = (refill & dispatch_select[1]) | (enqueue_window & enqueue_window_place);

  // A merge into a single queued entry follows it into the window
  assign load_key   = refill ? queue_head_key : in_key;
  assign load_group = refill ? (queue_head_group | (queue_single ? merge_group : 4'b0000)) : in_group;

  assign last_leaves = last_valid & queue_empty & dispatch_select[newest_window];

  // ---------------------------------------------------------------------------
  // Window registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      window_valid <= 2'b00;
      window_older <= 1'b0;
    end else begin
      window_valid <= window_remaining | window_load;
      if (window_load[0]) begin
        window_older <= window_remaining[1];
      end else if (window_load[1]) begin
        window_older <= ~window_remaining[0];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_window
    logic       window_clk;
    entry_key_t window_key_q;

    mca_clock_gate u_window_gate (
      .clk       (clk),
      .enable    (window_load[k]),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window_key_q <= load_key;
    end

    assign window_key[k] = window_key_q;

    always_ff @(posedge clk) begin
      if (window_load[k]) begin
        window_group[k] <= load_group;
      end else if (merge_window[k]) begin
        window_group[k] <= window_group[k] | in_group;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue registers
  // ---------------------------------------------------------------------------
  // The fill level is a thermometer code
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      queue_head <= QUEUE_ENTRIES'(1);
      queue_tail <= QUEUE_ENTRIES'(1);
      queue_fill <= '0;
    end else begin
      if (push) begin
        queue_tail <= {queue_tail[QUEUE_ENTRIES-2:0], queue_tail[QUEUE_ENTRIES-1]};
      end
      if (pop) begin
        queue_head <= {queue_head[QUEUE_ENTRIES-2:0], queue_head[QUEUE_ENTRIES-1]};
      end
      if (push && !pop) begin
        queue_fill <= {queue_fill[QUEUE_ENTRIES-2:0], 1'b1};
      end else if (pop && !push) begin
        queue_fill <= {1'b0, queue_fill[QUEUE_ENTRIES-1:1]};
      end
    end
  end

  for (genvar j = 0; j < QUEUE_ENTRIES; j++) begin : gen_queue
    logic queue_write;
    logic queue_merge;
    logic       queue_clk;
    entry_key_t queue_key_q;

    assign queue_write = push & queue_tail[j];
    assign queue_merge = merge_queue & queue_newest[j];

    mca_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (queue_write),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_key_q <= in_key;
    end

    assign queue_key[j] = queue_key_q;

    always_ff @(posedge clk) begin
      if (queue_write) begin
        queue_group[j] <= in_group;
      end else if (queue_merge) begin
        queue_group[j] <= queue_group[j] | in_group;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Newest entry
  // ---------------------------------------------------------------------------
  logic last_clk;

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      last_valid <= 1'b0;
    end else if (enqueue) begin
      last_valid <= 1'b1;
    end else if (last_leaves) begin
      last_valid <= 1'b0;
    end
  end

  mca_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (enqueue),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_key <= in_key;
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      last_group <= in_group;
    end else if (merge) begin
      last_group <= last_group | in_group;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // One credit per ack: taken straight into a slot, merged, dropped, or moved
  // out of the window. The count starts full, because the sender starts empty.
  logic [3:0] credit_pending;
  logic [3:0] credit_less;
  logic [3:0] credit_more;
  logic       credit_owed;

  // The events arrive late, so they only pick one of three prepared counts
  assign credit_owed = credit_pending != 4'd0;
  assign credit_less = credit_pending - {3'b000, credit_owed};
  assign credit_more = credit_pending + 4'd1;

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      credit_pending <= 4'(LANE_CREDITS);
      ack_credit     <= 1'b0;
    end else begin
      if (in_taken && dispatch) begin
        credit_pending <= credit_more;
      end else if (!in_taken && !dispatch) begin
        credit_pending <= credit_less;
      end
      ack_credit <= credit_owed | in_taken | dispatch;
    end
  end

  // ---------------------------------------------------------------------------
  // Drop events, one per flagged ack, in check order
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      drop_parity      <= 1'b0;
      drop_destination <= 1'b0;
      drop_bank        <= 1'b0;
    end else begin
      drop_parity      <= in_valid & parity_bad;
      drop_destination <= in_valid & ~parity_bad & destination_bad;
      drop_bank        <= in_valid & ~parity_bad & ~destination_bad & bank_bad;
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!lane_reset) begin
      assert (!(push && queue_fill[QUEUE_ENTRIES-1]))
        else $error("ack lane %0d: queue overflow", LANE);
      assert ($onehot(queue_head) && $onehot(queue_tail))
        else $error("ack lane %0d: queue pointer not one-hot", LANE);
      assert (queue_empty || (&window_valid))
        else $error("ack lane %0d: queue in use behind a free window place", LANE);
      assert (!last_valid || !buffer_empty)
        else $error("ack lane %0d: newest entry missing", LANE);
      assert (!(direct && dispatch))
        else $error("ack lane %0d: two slot writes", LANE);
      assert (!(&dispatch_select))
        else $error("ack lane %0d: both window entries selected", LANE);
      assert (credit_pending <= 4'(LANE_CREDITS))
        else $error("ack lane %0d: more credits owed than the sender holds", LANE);
    end
  end

endmodule
