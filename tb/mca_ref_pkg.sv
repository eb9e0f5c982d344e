// ============================================================================
// mca_ref_pkg.sv : transaction-level reference model of the unit
// ============================================================================
`timescale 1ns/1ps
package mca_ref_pkg;

  // ==========================================================================
  // Sizes, codes and addresses
  // ==========================================================================
  localparam int ACK_LANES     = 16;
  localparam int RSP_LANES     = 4;
  localparam int DESTS         = 64;
  localparam int MAX_BANKS     = 16;
  localparam int TAGS_PER_BANK = 256;
  localparam int MAX_TAGS      = MAX_BANKS * TAGS_PER_BANK;
  localparam int LANE_CREDITS  = 8;

  localparam logic [2:0] ACK_OK      = 3'd0;
  localparam logic [2:0] ACK_RETRY   = 3'd1;
  localparam logic [2:0] ACK_ERROR   = 3'd2;

  localparam logic [1:0] RSP_OK      = 2'd0;
  localparam logic [1:0] RSP_ERROR   = 2'd1;
  localparam logic [1:0] RSP_TIMEOUT = 2'd2;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_TIMEOUT     = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_LOG_TAG     = 12'h010;
  localparam logic [11:0] REG_LOG_TXN     = 12'h014;
  localparam logic [11:0] REG_CMD         = 12'h018;
  localparam logic [11:0] REG_FREE_TAGS   = 12'h01C;
  localparam logic [11:0] REG_DROP_PARITY = 12'h020;

  localparam logic [31:0] TIMEOUT_DEFAULT = 32'h8000_640C;
  localparam int          SHIFT_DEFAULT   = 12;

  typedef enum logic [1:0] {
    TAG_FREE,
    TAG_ALLOCATED,
    TAG_ALLOCATED_ERROR,
    TAG_RETIRED
  } tag_state_e;

  // counter order follows the register map from DROP_PARITY on
  typedef enum int {
    CNT_PARITY,
    CNT_DEST,
    CNT_BANK,
    CNT_STALE,
    CNT_DUPLICATE,
    CNT_CMD_DROPPED
  } counter_e;
  localparam int NUM_COUNTERS = 6;

  typedef enum int {
    CLASS_OK,
    CLASS_RETRY,
    CLASS_ERROR
  } status_class_e;

  // ==========================================================================
  // Transactions
  // ==========================================================================
  typedef struct {
    logic        flush_ordered;
    logic [17:0] txn_id;
    logic [4:0]  src_port;
    logic [63:0] mask;
  } request_t;

  typedef struct {
    logic [11:0] tag;
    logic [5:0]  dest;
    logic [2:0]  status;
    bit          bad_parity;
    longint      not_before;
    int          after_txn;
    int          offset;
  } ack_item_t;

  typedef struct {
    logic [11:0] tag;
    logic [4:0]  src_port;
    logic        flush_ordered;
    logic [3:0]  statuses;
    int          stamp_lo;
    int          stamp_hi;
    longint      earliest;
    bit          frees_tag;
    bit          racing;
  } expected_t;

  // ==========================================================================
  // Field packing
  // ==========================================================================
  function automatic logic [87:0] pack_request(request_t r);
    return {r.flush_ordered, r.txn_id, r.src_port, r.mask};
  endfunction

  function automatic logic [21:0] pack_ack(logic [11:0] tag, logic [5:0] dest,
                                           logic [2:0] status, bit bad_parity);
    logic [20:0] body;
    body = {status, dest, tag};
    return {(^body) ^ bad_parity, body};
  endfunction

  function automatic status_class_e status_class(logic [2:0] status);
    if (status == ACK_OK)    return CLASS_OK;
    if (status == ACK_RETRY) return CLASS_RETRY;
    return CLASS_ERROR;
  endfunction

  function automatic bit response_parity_ok(logic [47:0] word);
    return ((^{word[46], word[22:0]}) == 1'b0) && ((^{word[47], word[45:23]}) == 1'b0);
  endfunction

  function automatic int popcount64(logic [63:0] value);
    int n = 0;
    for (int i = 0; i < 64; i++) n += int'(value[i]);
    return n;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================
  // Own generator, so that both simulators and every start state give the
  // same stimulus for a seed.
  class mca_random;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0) return 0;
      return next() % n;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] mask_of(int count);
      int order[64];
      logic [63:0] mask = '0;
      for (int i = 0; i < 64; i++) order[i] = i;
      for (int i = 0; i < count && i < 64; i++) begin
        int j = i + int'(below(64 - i));
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
        mask[order[i]] = 1'b1;
      end
      return mask;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class mca_ref;
    int          num_banks;
    longint      cycle;
    int          errors;
    bit          exact_order;

    // tags
    tag_state_e  state      [MAX_TAGS];
    logic [63:0] pending    [MAX_TAGS];
    request_t    source    [MAX_TAGS];
    int          stamp_lo   [MAX_TAGS];
    int          stamp_hi   [MAX_TAGS];
    longint      freed_cycle[MAX_TAGS];
    int          freed_lane [MAX_TAGS];
    bit          racing     [MAX_TAGS];
    bit          race_timeout_seen[MAX_TAGS];
    int          live_tags;

    // requests waiting for their grant
    request_t    accepted[$];
    longint      accepted_cycle[$];
    int          accepted_stamp_lo[$];
    int          accepted_stamp_hi[$];
    longint      last_grant[MAX_BANKS];

    // grants for the ack senders, and lane queues of acks still to send
    int          granted_tag[$];
    longint      granted_cycle[$];
    int          tag_of_txn[int];
    int          preallocated[int];
    ack_item_t   lane_queue[ACK_LANES][$];
    longint      response_seen[int];

    // responses that may be presented, by txn_id
    expected_t   expected[int];

    // bench view of free tags, from grants and responses
    int          free_view[MAX_BANKS];

    // newest entry of each lane buffer, for merge ambiguity
    bit          lane_prev_valid[ACK_LANES];
    logic [11:0] lane_prev_tag  [ACK_LANES];
    status_class_e lane_prev_class[ACK_LANES];
    logic [5:0]  lane_prev_dest [ACK_LANES];

    // counters as a range
    int          count_min[NUM_COUNTERS];
    int          count_max[NUM_COUNTERS];

    // tick count, early and late trajectories around configuration changes
    bit          ticking;
    longint      prescaler_start;
    int          now_early;
    int          now_late;
    int          shift_early;
    int          shift_late;
    int          shift_next;
    longint      late_switch;

    // statistics
    longint      grants;
    longint      responses;
    longint      acks;
    longint      last_response_cycle;
    int          rsp_by_status[4];

    function new(int banks);
      num_banks   = banks;
      errors      = 0;
      exact_order = 1'b0;
      shift_early = SHIFT_DEFAULT;
      shift_late  = SHIFT_DEFAULT;
      shift_next  = SHIFT_DEFAULT;
      late_switch = -1;
      reset_core(0);
    endfunction

    function void fail(string message);
      errors++;
      $error("cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    function void reset_core(longint at_cycle);
      for (int t = 0; t < MAX_TAGS; t++) begin
        state[t]             = TAG_FREE;
        pending[t]           = '0;
        freed_cycle[t]       = -1000;
        freed_lane[t]        = -1;
        racing[t]            = 1'b0;
        race_timeout_seen[t] = 1'b0;
      end
      live_tags = 0;
      accepted.delete();
      accepted_cycle.delete();
      accepted_stamp_lo.delete();
      accepted_stamp_hi.delete();
      expected.delete();
      granted_tag.delete();
      granted_cycle.delete();
      tag_of_txn.delete();
      preallocated.delete();
      for (int l = 0; l < ACK_LANES; l++) lane_queue[l].delete();
      for (int b = 0; b < MAX_BANKS; b++) begin
        last_grant[b] = -100;
        free_view[b]  = (b < num_banks) ? TAGS_PER_BANK : 0;
      end
      for (int l = 0; l < ACK_LANES; l++) lane_prev_valid[l] = 1'b0;
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        count_min[c] = 0;
        count_max[c] = 0;
      end
      ticking   = 1'b0;
      now_early = 0;
      now_late  = 0;
    endfunction

    function void set_banks(int banks);
      num_banks = banks;
      for (int b = 0; b < MAX_BANKS; b++) free_view[b] = (b < num_banks) ? TAGS_PER_BANK : 0;
    endfunction

    // The core leaves reset at edge r+2, where prescaler and now start at 0.
    // The configuration can be the register file's or the defaults until it
    // has been delivered, so the late trajectory keeps the defaults a while.
    function void core_released(longint r, int regfile_shift, longint delivered_by);
      ticking         = 1'b1;
      prescaler_start = r + 2;
      now_early       = 0;
      now_late        = 0;
      shift_early     = regfile_shift;
      shift_late      = SHIFT_DEFAULT;
      shift_next      = regfile_shift;
      late_switch     = delivered_by;
    endfunction

    function void configure_shift(int shift, longint from_cycle, longint by_cycle);
      if (late_switch >= 0 && from_cycle >= late_switch) shift_late = shift_next;
      shift_early = shift;
      shift_next  = shift;
      late_switch = by_cycle;
    endfunction

    // end of pin cycle x
    function void step_tick(longint x);
      longint p;
      if (late_switch >= 0 && x >= late_switch) begin
        shift_late  = shift_next;
        late_switch = -1;
      end
      if (!ticking || x < prescaler_start) return;
      p = x - prescaler_start;
      if ((p & ((longint'(1) << (8 + shift_early)) - 1)) == ((longint'(1) << (8 + shift_early)) - 1))
        now_early++;
      if ((p & ((longint'(1) << (8 + shift_late)) - 1)) == ((longint'(1) << (8 + shift_late)) - 1))
        now_late++;
    endfunction

    function int now_lo();
      return (now_early < now_late) ? now_early : now_late;
    endfunction

    function int now_hi();
      return (now_early > now_late) ? now_early : now_late;
    endfunction

    // ------------------------------------------------------------------------
    // Request and grant
    // ------------------------------------------------------------------------
    function void note_handshake(request_t req, longint h);
      accepted.push_back(req);
      accepted_cycle.push_back(h);
      accepted_stamp_lo.push_back(now_lo());
      accepted_stamp_hi.push_back(now_hi());
    endfunction

    function void check_no_grant(longint g);
      if (accepted.size() != 0 && accepted_cycle[0] + 2 <= g)
        fail($sformatf("no grant in cycle %0d for the handshake in cycle %0d (txn 0x%05h)",
                       g, accepted_cycle[0], accepted[0].txn_id));
      while (accepted.size() != 0 && accepted_cycle[0] + 2 <= g) drop_accepted();
    endfunction

    function void drop_accepted();
      void'(accepted.pop_front());
      void'(accepted_cycle.pop_front());
      void'(accepted_stamp_lo.pop_front());
      void'(accepted_stamp_hi.pop_front());
    endfunction

    // returns the tag, or -1 when the grant could not be matched
    function int note_grant(logic [15:0] word, longint g, output request_t req);
      int          tag;
      int          bank;
      longint      h;
      expected_t   e;
      tag  = int'(word[11:0]);
      bank = int'(word[11:8]);
      grants++;
      if (accepted.size() == 0) begin
        fail($sformatf("grant of tag 0x%03h without a request", tag));
        return -1;
      end
      req = accepted[0];
      h   = accepted_cycle[0];
      e.stamp_lo = accepted_stamp_lo[0];
      e.stamp_hi = accepted_stamp_hi[0];
      drop_accepted();
      if (g != h + 2)
        fail($sformatf("grant in cycle %0d for the handshake in cycle %0d", g, h));
      if (word[15:12] != req.txn_id[3:0])
        fail($sformatf("grant_tag txn bits 0x%0h, request txn 0x%05h", word[15:12], req.txn_id));
      if (bank >= num_banks) begin
        fail($sformatf("grant of tag 0x%03h in bank %0d of %0d", tag, bank, num_banks));
        return -1;
      end
      if (g - last_grant[bank] < 4)
        fail($sformatf("bank %0d granted in cycle %0d and again in cycle %0d", bank, last_grant[bank], g));
      last_grant[bank] = g;
      if (expected.exists(int'(req.txn_id)) && !preallocated.exists(int'(req.txn_id)))
        fail($sformatf("txn 0x%05h granted while its earlier response is outstanding", req.txn_id));

      // a tag that the test knew in advance is already in use in the model
      if (preallocated.exists(int'(req.txn_id))) begin
        if (preallocated[int'(req.txn_id)] != tag)
          fail($sformatf("txn 0x%05h granted tag 0x%03h, the only free tag was 0x%03h",
                         req.txn_id, tag, preallocated[int'(req.txn_id)]));
        preallocated.delete(int'(req.txn_id));
        return tag;
      end
      if (state[tag] != TAG_FREE)
        fail($sformatf("grant of tag 0x%03h, which is in use (%s, txn 0x%05h)",
                       tag, state[tag].name(), source[tag].txn_id));

      if (req.mask == '0) begin
        e.tag           = word[11:0];
        e.src_port      = req.src_port;
        e.flush_ordered = req.flush_ordered;
        e.statuses      = 4'b0001 << RSP_OK;
        e.earliest      = h + 8;
        e.frees_tag     = 1'b0;
        e.racing        = 1'b0;
        expected[int'(req.txn_id)] = e;
      end else begin
        state[tag]    = TAG_ALLOCATED;
        pending[tag]  = req.mask;
        source[tag]  = req;
        stamp_lo[tag] = e.stamp_lo;
        stamp_hi[tag] = e.stamp_hi;
        racing[tag]   = 1'b0;
        race_timeout_seen[tag] = 1'b0;
        live_tags++;
        free_view[bank]--;
      end
      return tag;
    endfunction

    // The test knows the tag before its grant when it is the only free one,
    // so acks may follow the handshake before the grant is seen.
    function void preallocate(int tag, request_t req, longint h);
      expected_t e;
      preallocated[int'(req.txn_id)] = tag;
      if (req.mask == '0) begin
        e.tag           = tag[11:0];
        e.src_port      = req.src_port;
        e.flush_ordered = req.flush_ordered;
        e.statuses      = 4'b0001 << RSP_OK;
        e.stamp_lo      = now_lo();
        e.stamp_hi      = now_hi();
        e.earliest      = h + 8;
        e.frees_tag     = 1'b0;
        e.racing        = 1'b0;
        expected[int'(req.txn_id)] = e;
        return;
      end
      if (state[tag] != TAG_FREE) fail($sformatf("tag 0x%03h predicted while in use", tag));
      state[tag]    = TAG_ALLOCATED;
      pending[tag]  = req.mask;
      source[tag]   = req;
      stamp_lo[tag] = now_lo();
      stamp_hi[tag] = now_hi();
      racing[tag]   = 1'b0;
      race_timeout_seen[tag] = 1'b0;
      live_tags++;
      free_view[tag >> 8]--;
    endfunction

    function void granted_now(int tag, request_t req, longint g);
      tag_of_txn[int'(req.txn_id)] = tag;
      if (req.mask != '0) begin
        granted_tag.push_back(tag);
        granted_cycle.push_back(g);
      end
    endfunction

    function int banks_with_free();
      int n = 0;
      for (int b = 0; b < num_banks; b++) if (free_view[b] > 0) n++;
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // Acks
    // ------------------------------------------------------------------------
    function void count(counter_e c, bit certain);
      if (certain) count_min[c]++;
      count_max[c]++;
    endfunction

    function void note_ack(int lane, logic [21:0] word, longint a);
      int            tag;
      logic [5:0]    dest;
      status_class_e cls;
      bit            mergeable;
      bit            reordered;
      acks++;
      if (^word) begin
        count(CNT_PARITY, 1'b1);
        lane_prev_valid[lane] = 1'b0;
        return;
      end
      tag  = int'(word[11:0]);
      dest = word[17:12];
      cls  = status_class(word[20:18]);
      if (int'(dest[5:2]) != lane) begin
        count(CNT_DEST, 1'b1);
        lane_prev_valid[lane] = 1'b0;
        return;
      end
      if (int'(word[11:8]) >= num_banks) begin
        count(CNT_BANK, 1'b1);
        lane_prev_valid[lane] = 1'b0;
        return;
      end

      // An ack merges only into the newest waiting entry, which is the one
      // the previous ack on the lane made or joined.
      mergeable = lane_prev_valid[lane] && lane_prev_tag[lane] == word[11:0] &&
                  lane_prev_class[lane] == cls && lane_prev_dest[lane] != dest;
      lane_prev_valid[lane] = 1'b1;
      lane_prev_tag[lane]   = word[11:0];
      lane_prev_class[lane] = cls;
      lane_prev_dest[lane]  = dest;

      if (state[tag] == TAG_FREE) begin
        // a completion through another lane may still be behind it at the bank
        reordered = freed_lane[tag] != lane && (a == freed_cycle[tag] ||
                    (!exact_order && a - freed_cycle[tag] < 64));
        count(CNT_STALE, !mergeable && !reordered);
        if (mergeable || reordered) count(CNT_DUPLICATE, 1'b0);
        return;
      end

      if (pending[tag][dest]) begin
        pending[tag][dest] = 1'b0;
        if (cls == CLASS_ERROR && state[tag] == TAG_ALLOCATED) state[tag] = TAG_ALLOCATED_ERROR;
        if (pending[tag] == '0) complete(tag, a, lane);
      end else begin
        count(CNT_DUPLICATE, !mergeable);
      end
    endfunction

    function void complete(int tag, longint a, int lane);
      expected_t e;
      int        txn;
      int        bank;
      bank = tag >> 8;
      txn  = int'(source[tag].txn_id);
      freed_cycle[tag] = a;
      freed_lane[tag]  = lane;
      live_tags--;
      if (state[tag] == TAG_RETIRED || race_timeout_seen[tag]) begin
        state[tag]             = TAG_FREE;
        racing[tag]            = 1'b0;
        race_timeout_seen[tag] = 1'b0;
        free_view[bank]++;
        return;
      end
      if (racing[tag]) begin
        if (!expected.exists(txn)) begin
          fail($sformatf("racing retire of tag 0x%03h lost its expectation", tag));
        end else begin
          expected[txn].statuses |= 4'b0001 << ((state[tag] == TAG_ALLOCATED_ERROR) ? RSP_ERROR : RSP_OK);
          expected[txn].earliest  = 0;
        end
        free_view[bank]++;
        state[tag]  = TAG_FREE;
        racing[tag] = 1'b0;
        return;
      end
      e.tag           = tag[11:0];
      e.src_port      = source[tag].src_port;
      e.flush_ordered = source[tag].flush_ordered;
      e.statuses      = 4'b0001 << ((state[tag] == TAG_ALLOCATED_ERROR) ? RSP_ERROR : RSP_OK);
      e.stamp_lo      = stamp_lo[tag];
      e.stamp_hi      = stamp_hi[tag];
      e.earliest      = a + 8;
      e.frees_tag     = 1'b1;
      e.racing        = 1'b0;
      expected[txn]   = e;
      state[tag]      = TAG_FREE;
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    function bit retire_accepted(int tag, logic [17:0] txn);
      if ((tag >> 8) >= num_banks) return 1'b0;
      return (state[tag] == TAG_ALLOCATED || state[tag] == TAG_ALLOCATED_ERROR) &&
             source[tag].txn_id == txn;
    endfunction

    function void note_retire(int tag, logic [17:0] txn);
      expected_t e;
      if (!retire_accepted(tag, txn)) begin
        count(CNT_CMD_DROPPED, 1'b1);
        return;
      end
      e.tag           = tag[11:0];
      e.src_port      = source[tag].src_port;
      e.flush_ordered = source[tag].flush_ordered;
      e.statuses      = 4'b0001 << RSP_TIMEOUT;
      e.stamp_lo      = stamp_lo[tag];
      e.stamp_hi      = stamp_hi[tag];
      e.earliest      = 0;
      e.frees_tag     = 1'b0;
      e.racing        = 1'b0;
      expected[int'(txn)] = e;
      state[tag] = TAG_RETIRED;
    endfunction

    // The retire may reach the bank before or after the last ack.
    function void note_racing_retire(int tag, logic [17:0] txn);
      expected_t e;
      if (!retire_accepted(tag, txn)) begin
        fail($sformatf("racing retire of tag 0x%03h set up on a tag that cannot accept it", tag));
        return;
      end
      e.tag           = tag[11:0];
      e.src_port      = source[tag].src_port;
      e.flush_ordered = source[tag].flush_ordered;
      e.statuses      = 4'b0001 << RSP_TIMEOUT;
      e.stamp_lo      = stamp_lo[tag];
      e.stamp_hi      = stamp_hi[tag];
      e.earliest      = 0;
      e.frees_tag     = 1'b0;
      e.racing        = 1'b1;
      expected[int'(txn)] = e;
      racing[tag] = 1'b1;
      count(CNT_CMD_DROPPED, 1'b0);
    endfunction

    function void note_release(int tag, logic [5:0] dest);
      if ((tag >> 8) >= num_banks || state[tag] != TAG_RETIRED) begin
        count(CNT_CMD_DROPPED, 1'b1);
        return;
      end
      if (pending[tag][dest]) begin
        pending[tag][dest] = 1'b0;
        if (pending[tag] == '0) begin
          state[tag] = TAG_FREE;
          live_tags--;
          free_view[tag >> 8]++;
          freed_cycle[tag] = cycle;
          freed_lane[tag]  = -1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------
    function void note_response(int lane, logic [47:0] word, longint first_seen);
      expected_t   e;
      int          txn;
      logic [1:0]  status;
      logic [7:0]  stamp;
      logic [11:0] tag;
      bit          stamp_ok;
      responses++;
      last_response_cycle = first_seen;
      response_seen[int'(word[22:5])] = first_seen;
      txn    = int'(word[22:5]);
      status = word[36:35];
      stamp  = word[45:38];
      tag    = word[34:23];
      rsp_by_status[status]++;
      if (!response_parity_ok(word))
        fail($sformatf("response parity wrong on lane %0d: 0x%012h", lane, word));
      if (int'(word[4:3]) != lane)
        fail($sformatf("response for src_port %0d on lane %0d", word[4:0], lane));
      if (!expected.exists(txn)) begin
        fail($sformatf("unexpected response on lane %0d: txn 0x%05h tag 0x%03h status %0d",
                       lane, txn, tag, status));
        return;
      end
      e = expected[txn];
      expected.delete(txn);
      if (tag != e.tag)
        fail($sformatf("response txn 0x%05h has tag 0x%03h, expected 0x%03h", txn, tag, e.tag));
      if (word[4:0] != e.src_port)
        fail($sformatf("response txn 0x%05h has src_port %0d, expected %0d", txn, word[4:0], e.src_port));
      if (word[37] != e.flush_ordered)
        fail($sformatf("response txn 0x%05h has flush_ordered %0d", txn, word[37]));
      if (!e.statuses[status])
        fail($sformatf("response txn 0x%05h tag 0x%03h has status %0d, allowed 0b%04b",
                       txn, tag, status, e.statuses));
      stamp_ok = 1'b0;
      for (int v = e.stamp_lo; v <= e.stamp_hi; v++) if (stamp == v[7:0]) stamp_ok = 1'b1;
      if (!stamp_ok)
        fail($sformatf("response txn 0x%05h has stamp %0d, expected %0d to %0d",
                       txn, stamp, e.stamp_lo, e.stamp_hi));
      if (first_seen < e.earliest)
        fail($sformatf("response txn 0x%05h visible in cycle %0d, before cycle %0d",
                       txn, first_seen, e.earliest));
      if (e.racing) begin
        if (status == RSP_TIMEOUT) begin
          count_max[CNT_CMD_DROPPED]--;
          if (state[e.tag] != TAG_FREE) race_timeout_seen[e.tag] = 1'b1;
        end else begin
          count_min[CNT_CMD_DROPPED]++;
        end
      end
      if (e.frees_tag) free_view[e.tag >> 8]++;
    endfunction

    function bit counter_ok(counter_e c, int value);
      int lo = (count_min[c] > 65535) ? 65535 : count_min[c];
      int hi = (count_max[c] > 65535) ? 65535 : count_max[c];
      return value >= lo && value <= hi;
    endfunction

    function int free_tags();
      return num_banks * TAGS_PER_BANK - live_tags;
    endfunction
  endclass

  // shared by the agents and the test
  mca_ref model;

endpackage
