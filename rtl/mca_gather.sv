// ============================================================================
// mca_gather.sv : response gather from banks onto four lanes
// ============================================================================
module mca_gather
  import mca_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,

  input  logic [NUM_BANKS-1:0][NUM_RSP_LANES-1:0]               head_valid,
  input  logic [NUM_BANKS-1:0][NUM_RSP_LANES-1:0][RSP_BITS-1:0] head,
  output logic [NUM_BANKS-1:0][NUM_RSP_LANES-1:0]               head_pop,

  output logic [NUM_RSP_LANES-1:0]                              rsp_valid,
  output logic [NUM_RSP_LANES*RSP_BITS-1:0]                     rsp_data,
  input  logic [NUM_RSP_LANES-1:0]                              rsp_ready
);

  // The data select is driven by copies of the grant, each for a slice of
  // the response word, to bound the load of every select bit. The copies
  // are loaded without the room test, which keeps rsp_ready off them: their
  // data is used only behind a valid grant.
  localparam int SELECT_COPIES = 3;
  localparam int SLICE_BITS    = RSP_BITS / SELECT_COPIES;

  for (genvar lane = 0; lane < NUM_RSP_LANES; lane++) begin : gen_lane

    // -------------------------------------------------------------------------
    // G0: round-robin grant
    // -------------------------------------------------------------------------
    logic [NUM_BANKS-1:0]   request;
    logic [NUM_BANKS-1:0]   grant;
    logic [NUM_BANKS-1:0]   grant_q;
    logic [NUM_BANKS-1:0]   grant_qq;
    logic [SELECT_COPIES-1:0][NUM_BANKS-1:0] select_q;
    logic                   grant_valid_q;
    logic [NUM_BANKS-1:0]   last_grant;
    logic [NUM_BANKS-1:0]   above_last;
    logic [NUM_BANKS-1:0]   request_high;
    logic [NUM_BANKS-1:0]   pick_high;
    logic [NUM_BANKS-1:0]   pick_any;
    logic                   has_room;
    logic [1:0]             occupancy;
    logic                   draining;

    // A bank granted at either of the last two edges still shows the entry
    // it pops, because it registers the pop before acting on it
    for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_request
      assign request[b] = head_valid[b][lane] & ~grant_q[b] & ~grant_qq[b];
    end

    // Banks above the last grant first, then from bank 0. The pointer moves
    // one edge after the grant, which keeps rsp_ready off its path; the
    // bank just granted is masked meanwhile.
    assign above_last   = NUM_BANKS'(above_lowest(16'(last_grant)));
    assign request_high = request & above_last;
    assign pick_high    = NUM_BANKS'(lowest_one(16'(request_high)));
    assign pick_any     = NUM_BANKS'(lowest_one(16'(request)));

    // The output queue has two places, and the grant lands one edge later.
    // rsp_ready arrives late in the cycle, so both room cases are formed
    // from registers first and the input only selects between them.
    logic room_if_draining;
    logic room_if_held;
    logic pick_valid;

    assign draining         = rsp_valid[lane] & rsp_ready[lane];
    assign room_if_held     = ({1'b0, occupancy} + {2'b00, grant_valid_q}) <= 3'd1;
    assign room_if_draining = ({1'b0, occupancy} + {2'b00, grant_valid_q}) <= 3'd2;
    assign has_room         = draining ? room_if_draining : room_if_held;
    assign grant            = (|request_high) ? pick_high : pick_any;
    assign pick_valid       = |request;

    always_ff @(posedge clk) begin
      if (reset) begin
        grant_q       <= '0;
        grant_qq      <= '0;
        select_q      <= '0;
        grant_valid_q <= 1'b0;
        last_grant    <= '0;
      end else begin
        grant_q       <= has_room ? grant : '0;
        grant_qq      <= grant_q;
        select_q      <= {SELECT_COPIES{grant}};
        grant_valid_q <= has_room & pick_valid;
        if (grant_valid_q) begin
          last_grant  <= grant_q;
        end
      end
    end

    for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_pop
      assign head_pop[b][lane] = grant_q[b];
    end

    // -------------------------------------------------------------------------
    // G1: output register and skid entry
    // -------------------------------------------------------------------------
    logic [RSP_BITS-1:0] incoming;
    logic [RSP_BITS-1:0] out_data;
    logic [RSP_BITS-1:0] skid_data;
    logic                out_valid;
    logic                skid_valid;
    logic                out_load;
    logic                skid_load;
    logic                out_from_skid;
    logic                out_clk;
    logic                skid_clk;

    // One-hot AND-OR select of the granted head
    always_comb begin
      incoming = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < RSP_BITS; i++) begin
          incoming[i] = incoming[i] | (head[b][lane][i] & select_q[i / SLICE_BITS][b]);
        end
      end
    end

    assign out_from_skid = skid_valid;
    assign out_load      = grant_valid_q ? (~out_valid | draining | skid_valid) : (draining & skid_valid);
    assign skid_load     = grant_valid_q & out_valid & ~(draining & ~skid_valid);

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid  <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        case ({grant_valid_q, draining})
          2'b00: begin
          end
          2'b01: begin
            out_valid  <= skid_valid;
            skid_valid <= 1'b0;
          end
          2'b10: begin
            out_valid  <= 1'b1;
            skid_valid <= out_valid;
          end
          2'b11: begin
            out_valid  <= 1'b1;
            skid_valid <= skid_valid;
          end
        endcase
      end
    end

    mca_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    mca_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= out_from_skid ? skid_data : incoming;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= incoming;
    end

    assign rsp_valid[lane]                        = out_valid;
    assign rsp_data[lane*RSP_BITS +: RSP_BITS]    = out_data;

    // The skid entry is used only behind a full output register
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(skid_valid && !out_valid)) else $error("gather lane %0d: skid entry without output", lane);
        assert (!(grant_valid_q && skid_valid && !draining)) else $error("gather lane %0d: output queue overflow", lane);
        assert ($onehot0(grant_q) && (!grant_valid_q || (select_q == {SELECT_COPIES{grant_q}})))
          else $error("gather lane %0d: grant copies differ", lane);
      end
    end

    // Occupancy of the output queue
    assign occupancy = {1'b0, out_valid} + {1'b0, skid_valid};

  end

endmodule
