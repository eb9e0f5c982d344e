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
  input  logic [NUM_BANKS-1:0]  slot_busy,
  output logic [NUM_BANKS-1:0]  write_request,
  output logic [INDEX_BITS-1:0] write_index,
  output logic [3:0]            write_group,
  output logic [1:0]            write_status,

  // Drop events
  output logic                  drop_parity,
  output logic                  drop_destination,
  output logic                  drop_bank
);

  localparam int QUEUE_ENTRIES = LANE_CREDITS - 2;
  localparam int PARITY_PARTS  = 3;
  localparam int PART_BITS     = (ACK_BITS + PARITY_PARTS - 1) / PARITY_PARTS;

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

  // The window and queue controls take a registered copy, so that neither
  // reset net has a fan-out beyond twenty. The copy is released one edge
  // later, while no ack can have arrived yet, because the first credit pulse
  // comes after the release.
  logic buffer_reset;

  always_ff @(posedge clk) begin
    buffer_reset <= lane_reset;
  end

  // Entry fields written once, the group grows by merging
  typedef struct packed {
    logic [3:0]            bank;
    logic [INDEX_BITS-1:0] index;
    logic [1:0]            status;
  } entry_key_t;

  // ---------------------------------------------------------------------------
  // A0: lane input register and decode
  // ---------------------------------------------------------------------------
  // The pins arrive late in the cycle, so A0 keeps only a few gate levels:
  // the parity is folded into three partial sums and finished in A1, and the
  // bank is decoded in A1. in_match_key and in_match_group are copies that
  // feed the merge compare and the decode alone, which would otherwise wait
  // on the fan-out of the queue, window and slot loads.
  logic                              in_valid;
  logic                              in_clk;
  logic [2:0]                        pin_status_code;
  logic [1:0]                        pin_class;
  logic [3:0]                        pin_group;
  logic [PART_BITS*PARITY_PARTS-1:0] pin_bits;
  logic [PARITY_PARTS-1:0]           in_parity;
  logic                              destination_bad;
  logic                              bank_bad;
  entry_key_t                        in_key;
  logic [3:0]                        in_group;
  entry_key_t                        in_match_key;
  logic [3:0]                        in_match_group;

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
  assign pin_bits        = (PART_BITS*PARITY_PARTS)'(ack_data);
  assign pin_group       = 4'b0001 << ack_data[ACK_DEST_LSB+1:ACK_DEST_LSB];
  assign pin_class       = (pin_status_code == ACK_STATUS_OK)    ? CLASS_OK    :
                           (pin_status_code == ACK_STATUS_RETRY) ? CLASS_RETRY : CLASS_ERROR;

  always_ff @(posedge in_clk) begin
    for (int part = 0; part < PARITY_PARTS; part++) begin
      in_parity[part] <= ^pin_bits[PART_BITS*part +: PART_BITS];
    end
    destination_bad <= ack_data[ACK_DEST_LSB+5:ACK_DEST_LSB+2] != 4'(LANE);
    bank_bad        <= {1'b0, ack_data[11:8]} >= 5'(NUM_BANKS);
    in_key.bank     <= ack_data[11:8];
    in_key.index    <= ack_data[7:0];
    in_key.status   <= pin_class;
    in_match_key    <= {ack_data[11:8], ack_data[7:0], pin_class};
    in_group        <= pin_group;
    in_match_group  <= pin_group;
  end

  // ---------------------------------------------------------------------------
  // A1: checks and bank decode
  // ---------------------------------------------------------------------------
  logic                 parity_bad;
  logic                 flagged;
  logic [NUM_BANKS-1:0] in_select;

  assign parity_bad = ^in_parity;
  assign flagged    = parity_bad | destination_bad | bank_bad;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      in_select[bank] = in_match_key.bank == 4'(bank);
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer state: two-entry dispatch window and the queue behind it
  // ---------------------------------------------------------------------------
  // Window entries hold their bank one-hot, so that the busy look-up and the
  // slot request are AND-OR terms on the slot flags that cross the strip.
  logic [1:0]                        window_valid;
  logic [1:0][INDEX_BITS-1:0]        window_index;
  logic [1:0][1:0]                   window_status;
  logic [1:0][NUM_BANKS-1:0]         window_select;
  logic [1:0][3:0]                   window_group;
  logic                              window_older;

  entry_key_t [QUEUE_ENTRIES-1:0]    queue_key;
  logic [QUEUE_ENTRIES-1:0][3:0]     queue_group;
  logic [QUEUE_ENTRIES-1:0]          queue_head;
  logic [QUEUE_ENTRIES-1:0]          queue_tail;
  logic [QUEUE_ENTRIES-1:0]          queue_fill;
  logic                              queue_holding;

  // Newest entry, kept for the merge compare
  logic                              last_valid;
  entry_key_t                        last_key;
  logic [3:0]                        last_group;

  logic                              buffer_empty;
  logic                              queue_empty;
  logic                              queue_single;
  logic                              first_window;
  logic                              newest_window;
  logic [QUEUE_ENTRIES-1:0]          queue_newest;
  entry_key_t                        queue_head_key;
  logic [3:0]                        queue_head_group;

  assign buffer_empty  = ~|window_valid;
  assign queue_empty   = ~queue_fill[0];
  assign queue_single  = queue_fill[0] & ~queue_fill[1];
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

  assign merge = in_valid & ~flagged & last_valid & (in_match_key == last_key) & ~|(in_match_group & last_group);

  assign merge_group     = merge ? in_group : 4'b0000;
  assign merge_queue     = merge & ~queue_empty;
  assign merge_window[0] = merge & queue_empty & ~newest_window;
  assign merge_window[1] = merge & queue_empty & newest_window;

  // ---------------------------------------------------------------------------
  // A1: slot write, straight from the input or from the window
  // ---------------------------------------------------------------------------
  // Every decision here waits on the slot flags from the columns, so the
  // terms behind them are prepared from local flops and the flags only pick.
  logic            busy_in;
  logic [1:0]      busy_window;
  logic            direct_request;
  logic            slot_took_in;
  logic [1:0]      window_free;
  logic [1:0]      dispatch_select;
  logic            dispatch;
  logic [1:0][3:0] window_write_group;

  assign busy_in        = |(slot_busy & in_select);
  assign busy_window[0] = |(slot_busy & window_select[0]);
  assign busy_window[1] = |(slot_busy & window_select[1]);

  // A flagged ack never requests a slot. The column loads a requested slot
  // only when it is free, so the lane needs the flag only to know what was
  // taken.
  assign direct_request = in_valid & buffer_empty & ~flagged;
  assign slot_took_in   = direct_request & ~busy_in;

  // The older entry goes first, the newer one may pass it
  assign window_free[0]     = window_valid[0] & ~busy_window[0];
  assign window_free[1]     = window_valid[1] & ~busy_window[1];
  assign dispatch_select[0] = window_free[0] & ~(window_free[1] & first_window);
  assign dispatch_select[1] = window_free[1] & ~(window_free[0] & ~first_window);
  assign dispatch           = |dispatch_select;

  // An ack merging into an entry that moves out now rides along with it
  assign window_write_group[0] = window_group[0] | (merge_window[0] ? in_group : 4'b0000);
  assign window_write_group[1] = window_group[1] | (merge_window[1] ? in_group : 4'b0000);

  // At most one source is live: the input only into an empty buffer
  assign write_request = (in_select        & {NUM_BANKS{direct_request}})
                       | (window_select[0] & {NUM_BANKS{dispatch_select[0]}})
                       | (window_select[1] & {NUM_BANKS{dispatch_select[1]}});

  assign write_index   = (in_key.index     & {INDEX_BITS{buffer_empty}})
                       | (window_index[0]  & {INDEX_BITS{dispatch_select[0]}})
                       | (window_index[1]  & {INDEX_BITS{dispatch_select[1]}});

  assign write_status  = (in_key.status    & {2{buffer_empty}})
                       | (window_status[0] & {2{dispatch_select[0]}})
                       | (window_status[1] & {2{dispatch_select[1]}});

  assign write_group   = (in_group              & {4{buffer_empty}})
                       | (window_write_group[0] & {4{dispatch_select[0]}})
                       | (window_write_group[1] & {4{dispatch_select[1]}});

  // ---------------------------------------------------------------------------
  // A1: queueing
  // ---------------------------------------------------------------------------
  // The controls are written out per window occupancy, using the invariants
  // checked below (the queue holds entries only behind a full window, and an
  // empty buffer has no newest entry), so that the merge result and the slot
  // flags each pass through two or three gates only.
  logic                  arriving;
  logic                  in_taken;
  logic                  enqueue;
  logic                  window_single0;
  logic                  window_single1;
  logic                  window_both;
  logic [1:0]            window_remaining;
  logic                  push;
  logic                  pop;
  logic                  fill_up;
  logic                  fill_down;
  logic [1:0]            window_load;
  logic [INDEX_BITS-1:0] load_index;
  logic [1:0]            load_status;
  logic [NUM_BANKS-1:0]  load_select;
  logic [3:0]            load_group;
  logic                  last_leaves;

  // An ack that needs a place: neither dropped nor merged
  assign arriving = in_valid & ~flagged & ~merge;
  assign in_taken = (in_valid & flagged) | merge | slot_took_in;
  assign enqueue  = arriving & ~slot_took_in;

  assign window_single0   = window_valid[0] & ~window_valid[1];
  assign window_single1   = window_valid[1] & ~window_valid[0];
  assign window_both      = &window_valid;
  assign window_remaining = window_valid & ~dispatch_select;

  // An arriving ack takes the window place that a dispatch frees or that is
  // empty, the lower one first, and queues only behind a full window. A
  // dispatch refills its place from the queue head.
  assign window_load[0] = (buffer_empty & arriving & busy_in)
                        | (window_single1 & arriving)
                        | (dispatch_select[0] & (arriving | ~queue_empty));
  assign window_load[1] = (window_single0 & arriving & ~dispatch_select[0])
                        | (dispatch_select[1] & ((arriving & window_both) | ~queue_empty));

  assign push      = arriving & window_both & (~queue_empty | ~dispatch);
  assign pop       = dispatch & ~queue_empty;
  assign fill_up   = arriving & window_both & ~dispatch;
  assign fill_down = dispatch & ~queue_empty & ~arriving;

  // A window place is loaded from the queue whenever the queue holds an entry
  // and from the input otherwise, so the source is known before the flags. A
  // merge into a single queued entry follows it into the window.
  assign load_index  = queue_holding ? queue_head_key.index  : in_key.index;
  assign load_status = queue_holding ? queue_head_key.status : in_key.status;
  assign load_select = queue_holding ? NUM_BANKS'(1) << queue_head_key.bank : in_select;
  assign load_group  = queue_holding ? queue_head_group | (queue_single ? merge_group : 4'b0000) : in_group;

  assign last_leaves = last_valid & queue_empty & dispatch_select[newest_window];

  // ---------------------------------------------------------------------------
  // Window registers
  // ---------------------------------------------------------------------------
  // window_older is read only while both places are valid. With both valid
  // a dispatch of one place makes the other the older, and with one valid
  // the arriving ack takes the other place, so only the dispatch selects act.
  logic window_older_next;

  assign window_older_next = window_both ? (dispatch_select[0] | (window_older & ~dispatch_select[1])) : window_single1;

  always_ff @(posedge clk) begin
    if (buffer_reset) begin
      window_valid <= 2'b00;
      window_older <= 1'b0;
    end else begin
      window_valid <= window_remaining | window_load;
      window_older <= window_older_next;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_window
    logic window_clk;

    mca_clock_gate u_window_gate (
      .clk       (clk),
      .enable    (window_load[k]),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window_index[k]  <= load_index;
      window_status[k] <= load_status;
      window_select[k] <= load_select;
    end

    // The kept group is ready before the load decision, which picks last
    always_ff @(posedge clk) begin
      if (window_load[k]) begin
        window_group[k] <= load_group;
      end else begin
        window_group[k] <= window_write_group[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue registers
  // ---------------------------------------------------------------------------
  // The fill level is a thermometer code. queue_holding is a copy of its
  // first bit that drives only the window load select, which is 24 bits wide.
  always_ff @(posedge clk) begin
    if (buffer_reset) begin
      queue_head    <= QUEUE_ENTRIES'(1);
      queue_tail    <= QUEUE_ENTRIES'(1);
      queue_fill    <= '0;
      queue_holding <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= {queue_tail[QUEUE_ENTRIES-2:0], queue_tail[QUEUE_ENTRIES-1]};
      end
      if (pop) begin
        queue_head <= {queue_head[QUEUE_ENTRIES-2:0], queue_head[QUEUE_ENTRIES-1]};
      end
      if (fill_up) begin
        queue_fill    <= {queue_fill[QUEUE_ENTRIES-2:0], 1'b1};
        queue_holding <= 1'b1;
      end else if (fill_down) begin
        queue_fill    <= {1'b0, queue_fill[QUEUE_ENTRIES-1:1]};
        queue_holding <= queue_fill[1];
      end
    end
  end

  for (genvar j = 0; j < QUEUE_ENTRIES; j++) begin : gen_queue
    logic       queue_write;
    logic       queue_merge;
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
  // Disabled until the reset is known low, so that a four-state start with an
  // unknown reset does not fire them.
  no_queue_overflow : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    !(push && queue_fill[QUEUE_ENTRIES-1]))
    else $error("ack lane %0d: queue overflow", LANE);

  queue_pointers_onehot : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    $onehot(queue_head) && $onehot(queue_tail))
    else $error("ack lane %0d: queue pointer not one-hot", LANE);

  queue_behind_full_window : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    queue_empty || (&window_valid))
    else $error("ack lane %0d: queue in use behind a free window place", LANE);

  newest_entry_held : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    !last_valid || !buffer_empty)
    else $error("ack lane %0d: newest entry missing", LANE);

  one_slot_write : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    $onehot0(write_request) && !(direct_request && dispatch))
    else $error("ack lane %0d: two slot writes", LANE);

  fill_follows_pointers : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    (fill_up == (push && !pop)) && (fill_down == (pop && !push)))
    else $error("ack lane %0d: queue fill and pointers differ", LANE);

  one_window_load : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    !(&window_load))
    else $error("ack lane %0d: window load not unique", LANE);

  one_window_dispatch : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    !(&dispatch_select))
    else $error("ack lane %0d: both window entries selected", LANE);

  match_group_copy : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    !in_valid || ((in_match_key == in_key) && (in_match_group == in_group)))
    else $error("ack lane %0d: input group copies differ", LANE);

  holding_copy : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    queue_holding == queue_fill[0])
    else $error("ack lane %0d: queue fill copies differ", LANE);

  credits_bounded : assert property (@(posedge clk) disable iff (lane_reset !== 1'b0)
    credit_pending <= 4'(LANE_CREDITS))
    else $error("ack lane %0d: more credits owed than the sender holds", LANE);

endmodule
