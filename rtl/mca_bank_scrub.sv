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
  // Visit register
  // ---------------------------------------------------------------------------
  // The context SRAM's read data is registered before the age compare, with
  // the tick count of the visit. Only a tag in use needs its stamp, index and
  // txn_id kept.
  logic                  in_use;
  logic [7:0]            now_q;
  logic                  visit_q;
  logic                  in_use_q;
  logic                  visit_clk;
  logic [7:0]            stamp_q;
  logic [INDEX_BITS-1:0] index_q;
  logic [TXN_BITS-1:0]   txn_q;

  assign in_use = (visit_state == TAG_ALLOC) | (visit_state == TAG_ALLOC_ERR);

  always_ff @(posedge clk) begin
    if (reset) begin
      visit_q  <= 1'b0;
      in_use_q <= 1'b0;
      now_q    <= '0;
    end else begin
      visit_q  <= visit;
      in_use_q <= visit & in_use;
      now_q    <= now;
    end
  end

  mca_clock_gate u_visit_gate (
    .clk       (clk),
    .enable    (visit & in_use),
    .scan_en   (scan_en),
    .gated_clk (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    stamp_q <= visit_stamp;
    index_q <= visit_index;
    txn_q   <= visit_txn;
  end

  // ---------------------------------------------------------------------------
  // Expiry test
  // ---------------------------------------------------------------------------
  logic [7:0] age;
  logic       expired_now;

  assign age         = now_q - stamp_q;
  assign expired_now = in_use_q & timeout_enable & (age > {1'b0, timeout_limit});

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
      if (visit_q) begin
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
    expired.index  <= index_q;
    expired.txn_id <= txn_q;
  end

endmodule
