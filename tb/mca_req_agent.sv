// ============================================================================
// mca_req_agent.sv : replicator model and grant monitor
// ============================================================================
`timescale 1ns/1ps
module mca_req_agent
  import mca_ref_pkg::*;
(
  input  logic        clk,
  input  longint      cycle,
  input  logic        quiet_next,
  input  logic        ignore,
  output logic        req_valid,
  output logic [87:0] req_data,
  input  logic        req_ready,
  input  logic        grant_valid,
  input  logic [15:0] grant_tag
);

  // ==========================================================================
  // Mask kinds
  // ==========================================================================
  localparam int MASK_WORKLOAD = 0;
  localparam int MASK_SMALL    = 1;
  localparam int MASK_RANDOM   = 2;
  localparam int MASK_SINGLE   = 3;
  localparam int MASK_EMPTY    = 4;

  // ==========================================================================
  // Settings, written by the test
  // ==========================================================================
  mca_random   rng;
  bit          generate_on     = 1'b0;
  int          live_cap        = 64;
  int          mask_kind       = MASK_SMALL;
  int          fo_percent      = 10;
  int          replace_percent = 0;
  int          empty_percent   = 0;
  logic [3:0]  src_lanes       = 4'hF;

  // ==========================================================================
  // State
  // ==========================================================================
  request_t    directed[$];
  request_t    current;
  bit          presenting      = 1'b0;
  logic [17:0] next_txn        = 18'h0_0001;

  longint      handshakes      = 0;
  longint      replaced        = 0;
  longint      last_handshake  = -1;
  longint      count_valid     = 0;
  longint      count_taken     = 0;
  bit          measuring       = 1'b0;

  initial begin
    req_valid = 1'b0;
    req_data  = '0;
    rng       = new(32'h1234);
  end

  function automatic void seed(int unsigned value);
    rng = new(value);
  endfunction

  function automatic logic [17:0] take_txn();
    logic [17:0] txn = next_txn;
    next_txn = next_txn + 18'd1;
    return txn;
  endfunction

  function automatic logic [4:0] pick_src();
    int lane;
    do lane = int'(rng.below(4)); while (!src_lanes[lane]);
    return {lane[1:0], 3'(rng.below(8))};
  endfunction

  function automatic logic [63:0] pick_mask();
    int n;
    if (empty_percent != 0 && rng.chance(empty_percent)) return '0;
    case (mask_kind)
      MASK_WORKLOAD: begin
        if (rng.below(8) == 0) return '1;
        n = 12 + int'(rng.below(52));
      end
      MASK_SMALL:  n = 1 + int'(rng.below(6));
      MASK_SINGLE: n = 1;
      MASK_EMPTY:  n = 0;
      default: begin
        case (rng.below(10))
          0:       n = 64;
          1:       n = 0;
          2, 3:    n = 1 + int'(rng.below(3));
          default: n = 1 + int'(rng.below(63));
        endcase
      end
    endcase
    return rng.mask_of(n);
  endfunction

  function automatic request_t make_request();
    request_t r;
    r.flush_ordered = rng.chance(fo_percent);
    r.txn_id        = take_txn();
    r.src_port      = pick_src();
    r.mask          = pick_mask();
    return r;
  endfunction

  // Directed requests return their txn_id so that the test can follow them.
  function automatic logic [17:0] push(logic fo, logic [4:0] src, logic [63:0] mask);
    request_t r;
    r.flush_ordered = fo;
    r.txn_id        = take_txn();
    r.src_port      = src;
    r.mask          = mask;
    directed.push_back(r);
    return r.txn_id;
  endfunction

  function automatic request_t make_directed(logic fo, logic [4:0] src, logic [63:0] mask);
    request_t r;
    r.flush_ordered = fo;
    r.txn_id        = take_txn();
    r.src_port      = src;
    r.mask          = mask;
    return r;
  endfunction

  function automatic bit idle();
    return !presenting && directed.size() == 0;
  endfunction

  function automatic int in_flight();
    return model.live_tags + model.accepted.size() + int'(presenting);
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================
  always @(posedge clk) begin
    request_t granted;
    int       tag;

    // sample
    if (!ignore) begin
      if (measuring && req_valid && model.banks_with_free() >= 4) begin
        count_valid++;
        if (req_ready) count_taken++;
      end
      if (req_valid && req_ready) begin
        model.note_handshake(current, cycle);
        handshakes++;
        last_handshake = cycle;
        presenting     = 1'b0;
      end
      if (grant_valid) begin
        tag = model.note_grant(grant_tag, cycle, granted);
        if (tag >= 0) model.granted_now(tag, granted, cycle);
      end else begin
        model.check_no_grant(cycle);
      end
    end
    model.step_tick(cycle);

    // drive
    if (quiet_next) begin
      presenting = 1'b0;
      req_valid <= 1'b0;
    end else begin
      if (!presenting) begin
        if (directed.size() != 0) begin
          current    = directed.pop_front();
          presenting = 1'b1;
        end else if (generate_on && in_flight() < live_cap) begin
          current    = make_request();
          presenting = 1'b1;
        end
      end else if (!req_ready && !current.flush_ordered && generate_on && directed.size() == 0 &&
                   replace_percent != 0 && rng.chance(replace_percent)) begin
        current = make_request();
        replaced++;
      end
      req_valid <= presenting;
      req_data  <= presenting ? pack_request(current) : '0;
    end
  end

endmodule
