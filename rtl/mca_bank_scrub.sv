// ============================================================================
// mca_bank_scrub.sv : timeout scrubber of one bank
// ============================================================================
module mca_bank_scrub
  import mca_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Idle slot and its read one cycle later
  input  logic                   slot_idle,
  output logic [INDEX_BITS-1:0]  scrub_index,
  output logic                   force_idle,
  input  logic                   visit,
  input  logic [INDEX_BITS-1:0]  visit_index,
  input  logic [1:0]             visit_state,
  input  logic [7:0]             visit_stamp,
  input  logic [TXN_BITS-1:0]    visit_txn,

  // Configuration and tick count
  input  logic [7:0]             now,
  input  logic                   timeout_enable,
  input  logic [6:0]             timeout_limit,

  // Offer to the timeout log
  output logic                   expired_valid,
  output expired_t               expired,
  input  logic                   expired_taken
);

  localparam int STARVE_BITS = 6;

  // ---------------------------------------------------------------------------
  // Sweep and forced idle slot
  // ---------------------------------------------------------------------------
  // After 63 busy slots in a row the bank withholds one ack grant. If the
  // allocator fills that slot, the count wraps and tries again 64 slots later.
  logic [STARVE_BITS-1:0] starve;

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_index <= '0;
      starve      <= '0;
    end else begin
      if (slot_idle) begin
        scrub_index <= scrub_index + 1'b1;
        starve      <= '0;
      end else begin
        starve      <= starve + 1'b1;
      end
    end
  end

  assign force_idle = &starve;

  // ---------------------------------------------------------------------------
  // Expiry test
  // ---------------------------------------------------------------------------
  logic [7:0] age;
  logic       in_use;
  logic       expired_now;

  assign age         = now - visit_stamp;
  assign in_use      = (visit_state == TAG_ALLOC) | (visit_state == TAG_ALLOC_ERR);
  assign expired_now = visit & timeout_enable & in_use & (age > {1'b0, timeout_limit});

  // ---------------------------------------------------------------------------
  // Offer
  // ---------------------------------------------------------------------------
  // Each visit replaces the offer, so a tag that loses to another bank is
  // offered again at its next visit.
  logic offer_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      expired_valid <= 1'b0;
    end else begin
      if (visit) begin
        expired_valid <= expired_now;
      end else if (expired_taken) begin
        expired_valid <= 1'b0;
      end
    end
  end

  mca_clock_gate u_offer_gate (
    .clk       (clk),
    .enable    (expired_now),
    .scan_en   (scan_en),
    .gated_clk (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    expired.index  <= visit_index;
    expired.txn_id <= visit_txn;
  end

endmodule
