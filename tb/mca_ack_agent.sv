// ============================================================================
// mca_ack_agent.sv : credit-based ack senders, one per lane
// ============================================================================
`timescale 1ns/1ps
module mca_ack_agent
  import mca_ref_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         quiet_next,
  input  logic         ignore,
  output logic [15:0]  ack_valid,
  output logic [351:0] ack_data,
  input  logic [15:0]  ack_credit,
  input  logic         handshake,
  input  logic [17:0]  handshake_txn
);

  // ==========================================================================
  // Status mixes
  // ==========================================================================
  localparam int STATUS_OK    = 0;
  localparam int STATUS_MIXED = 1;

  // ==========================================================================
  // Settings, written by the test
  // ==========================================================================
  mca_random rng;
  bit        auto_ack     = 1'b1;
  int        delay_min    = 3;
  int        delay_span   = 4;
  int        status_mix   = STATUS_OK;
  int        window       = 1;
  int        send_percent = 100;
  int        dup_percent  = 0;
  int        junk_permill = 0;
  bit        lane_enable[ACK_LANES];

  // ==========================================================================
  // State
  // ==========================================================================
  int          credits    [ACK_LANES];
  longint      received   [ACK_LANES];
  longint      last_credit[ACK_LANES];
  longint      last_sent  [ACK_LANES];
  longint      acks_sent  = 0;
  longint      junk_sent  = 0;
  longint      dups_sent  = 0;
  int          waiting_triggers = 0;

  initial begin
    ack_valid = '0;
    ack_data  = '0;
    rng       = new(32'h5678);
    for (int l = 0; l < ACK_LANES; l++) begin
      lane_enable[l] = 1'b1;
      credits[l]     = 0;
      received[l]    = 0;
      last_credit[l] = -1;
      last_sent[l]   = -1;
    end
  end

  function automatic void seed(int unsigned value);
    rng = new(value);
  endfunction

  // ==========================================================================
  // Queue functions
  // ==========================================================================
  function automatic void push_raw(int lane, logic [11:0] tag, logic [5:0] dest,
                                   logic [2:0] status, bit bad_parity, longint not_before);
    ack_item_t item;
    item.tag        = tag;
    item.dest       = dest;
    item.status     = status;
    item.bad_parity = bad_parity;
    item.not_before = not_before;
    item.after_txn  = -1;
    item.offset     = 0;
    model.lane_queue[lane].push_back(item);
  endfunction

  // an ack a fixed number of cycles after the handshake of a request
  function automatic void push_after(int tag, int dest, logic [2:0] status, logic [17:0] txn, int offset);
    ack_item_t item;
    item.tag        = tag[11:0];
    item.dest       = dest[5:0];
    item.status     = status;
    item.bad_parity = 1'b0;
    item.not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    item.after_txn  = int'(txn);
    item.offset     = offset;
    model.lane_queue[dest >> 2].push_back(item);
    waiting_triggers++;
  endfunction

  function automatic void push_ack(int tag, int dest, logic [2:0] status, longint not_before);
    push_raw(dest >> 2, tag[11:0], dest[5:0], status, 1'b0, not_before);
  endfunction

  function automatic logic [2:0] pick_status();
    if (status_mix == STATUS_OK) return ACK_OK;
    case (rng.below(20))
      0, 1:    return ACK_RETRY;
      2:       return ACK_ERROR;
      3:       return 3'(3 + rng.below(5));
      default: return ACK_OK;
    endcase
  endfunction

  // Acks of one tag on one lane keep their order, so a duplicate placed
  // ahead of the tag's last ack on its lane reaches the bank while the tag
  // is still in use.
  function automatic void plan(int tag, longint granted);
    logic [63:0] mask;
    longint      when;
    int          dests[4];
    int          n;
    mask = model.pending[tag];
    when = granted + delay_min + longint'(rng.below(delay_span));
    for (int l = 0; l < ACK_LANES; l++) begin
      n = 0;
      for (int k = 0; k < 4; k++) if (mask[4 * l + k]) dests[n++] = 4 * l + k;
      for (int k = n - 1; k > 0; k--) begin
        int j    = int'(rng.below(k + 1));
        int swap = dests[k];
        dests[k] = dests[j];
        dests[j] = swap;
      end
      for (int k = 0; k < n; k++) begin
        push_ack(tag, dests[k], pick_status(), when);
        if (k == 0 && n >= 2 && dup_percent != 0 && rng.chance(dup_percent)) begin
          push_ack(tag, dests[0], pick_status(), when);
          dups_sent++;
        end
      end
    end
  endfunction

  // Written without break or continue, which one simulator's optimizer
  // mishandles in a clocked block.
  function automatic int pick(int lane);
    int n;
    int chosen;
    int found;
    bit blocked;
    n      = (model.lane_queue[lane].size() < window) ? model.lane_queue[lane].size() : window;
    chosen = -1;
    found  = 0;
    for (int i = 0; i < n; i++) begin
      blocked = model.lane_queue[lane][i].not_before > cycle + 1;
      for (int j = 0; j < i; j++)
        if (model.lane_queue[lane][j].tag == model.lane_queue[lane][i].tag) blocked = 1'b1;
      if (!blocked) begin
        found++;
        if (chosen < 0 || rng.below(found) == 0) chosen = i;
      end
    end
    return chosen;
  endfunction

  function automatic logic [21:0] junk(int lane);
    logic [11:0] tag;
    logic [5:0]  dest;
    logic [21:0] word;
    int          kinds;
    kinds = (model.num_banks < MAX_BANKS) ? 3 : 2;
    tag   = {4'(rng.below(model.num_banks)), 8'(rng.below(256))};
    dest  = {lane[3:0], 2'(rng.below(4))};
    case (rng.below(kinds))
      0:       word = pack_ack(tag, dest, 3'(rng.below(3)), 1'b1);
      1:       word = pack_ack(tag, {4'(lane + 1 + int'(rng.below(15))), dest[1:0]}, ACK_OK, 1'b0);
      default: word = pack_ack({4'(model.num_banks + int'(rng.below(MAX_BANKS - model.num_banks))), tag[7:0]},
                               dest, ACK_OK, 1'b0);
    endcase
    return word;
  endfunction

  function automatic bit credits_home();
    for (int l = 0; l < ACK_LANES; l++) if (credits[l] != LANE_CREDITS) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit queues_empty();
    for (int l = 0; l < ACK_LANES; l++) if (model.lane_queue[l].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================
  always @(posedge clk) begin
    logic [21:0]  word;
    int           index;
    bit           have;
    int           granted;
    longint       when;
    ack_item_t    item;

    // credits
    if (!ignore) begin
      for (int l = 0; l < ACK_LANES; l++) begin
        if (ack_credit[l]) begin
          credits[l]++;
          received[l]++;
          last_credit[l] = cycle;
          if (credits[l] > LANE_CREDITS)
            model.fail($sformatf("lane %0d holds %0d credits", l, credits[l]));
        end
      end
    end

    // acks planned against a handshake
    if (!ignore && handshake && waiting_triggers != 0) begin
      for (int l = 0; l < ACK_LANES; l++)
        for (int i = 0; i < model.lane_queue[l].size(); i++)
          if (model.lane_queue[l][i].after_txn == int'(handshake_txn)) begin
            model.lane_queue[l][i].not_before = cycle + model.lane_queue[l][i].offset;
            model.lane_queue[l][i].after_txn  = -1;
            waiting_triggers--;
          end
    end

    // new grants
    while (model.granted_tag.size() != 0) begin
      granted = model.granted_tag.pop_front();
      when    = model.granted_cycle.pop_front();
      if (auto_ack) plan(granted, when);
    end

    // Outputs are assigned lane by lane, because one simulator folded a
    // locally built vector to its first value here.
    ack_valid <= '0;
    ack_data  <= '0;
    if (quiet_next) begin
      for (int l = 0; l < ACK_LANES; l++) credits[l] = 0;
    end else begin
      for (int l = 0; l < ACK_LANES; l++) begin
        have = 1'b0;
        if (credits[l] != 0 && lane_enable[l] && rng.chance(send_percent)) begin
        if (junk_permill != 0 && rng.below(1000) < junk_permill) begin
          word = junk(l);
          have = 1'b1;
          junk_sent++;
        end else begin
          index = pick(l);
          if (index >= 0) begin
            item = model.lane_queue[l][index];
            model.lane_queue[l].delete(index);
            word = pack_ack(item.tag, item.dest, item.status, item.bad_parity);
            have = 1'b1;
          end
        end
        if (have) begin
          credits[l]--;
          ack_valid[l]         <= 1'b1;
          ack_data[22 * l +: 22] <= word;
          last_sent[l]         = cycle + 1;
          acks_sent++;
          model.note_ack(l, word, cycle + 1);
        end
        end
      end
    end
  end

endmodule
