// ============================================================================
// mca_bank_free.sv : pipelined next-free tag encoder of one bank
// ============================================================================
module mca_bank_free
  import mca_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic [TAGS_PER_BANK-1:0]      free_tags,
  input  logic                          take,

  output logic                          free_valid,
  output logic [INDEX_BITS-1:0]         free_index,
  output logic [INDEX_BITS-1:0]         taken_index
);

  localparam int GROUPS      = 16;
  localparam int GROUP_SIZE  = TAGS_PER_BANK / GROUPS;
  localparam int GROUP_BITS  = 4;

  // ---------------------------------------------------------------------------
  // Taken index
  // ---------------------------------------------------------------------------
  // A take names the index advertised in the cycle before it. Until the state
  // array shows that tag allocated, one edge later, it is masked here.
  logic [TAGS_PER_BANK-1:0] taken_select;
  logic [TAGS_PER_BANK-1:0] available;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_index <= '0;
    end else begin
      taken_index <= free_index;
    end
  end

  always_comb begin
    taken_select = '0;
    taken_select[taken_index] = take;
  end

  assign available = free_tags & ~taken_select;

  // ---------------------------------------------------------------------------
  // Stage 1: groups holding a free tag
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0] group_any;

  // Reset value matches an array of free tags, so the advertisement is steady
  always_ff @(posedge clk) begin
    if (reset) begin
      group_any <= '1;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |available[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: round robin over groups, then the first free tag of the group
  // ---------------------------------------------------------------------------
  // The group is chosen from stage 1 but its tags are read live, so a take
  // moves the advertisement at the next edge. A group emptied by that take
  // shows no free tag for one cycle.
  logic [GROUP_BITS-1:0] last_group;
  logic [GROUPS-1:0]     above_last;
  logic [GROUPS-1:0]     any_high;
  logic [GROUPS-1:0]     pick_high;
  logic [GROUPS-1:0]     pick_low;
  logic [GROUPS-1:0]     pick;
  logic [GROUP_BITS-1:0] pick_group;
  logic [GROUP_SIZE-1:0] group_tags;
  logic [GROUP_BITS-1:0] first_tag;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      above_last[g] = (GROUP_BITS'(g) > last_group);
    end
  end

  assign any_high  = group_any & above_last;
  assign pick_high = any_high & ~(any_high - 1'b1);
  assign pick_low  = group_any & ~(group_any - 1'b1);
  assign pick      = (|any_high) ? pick_high : pick_low;

  always_comb begin
    pick_group = '0;
    group_tags = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_group = pick_group | (GROUP_BITS'(g) & {GROUP_BITS{pick[g]}});
      group_tags = group_tags | (available[g*GROUP_SIZE +: GROUP_SIZE] & {GROUP_SIZE{pick[g]}});
    end
  end

  always_comb begin
    first_tag = '0;
    for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
      if (group_tags[i]) begin
        first_tag = GROUP_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_group <= GROUP_BITS'(GROUPS - 1);
      free_valid <= 1'b1;
      free_index <= '0;
    end else begin
      free_valid <= |group_tags;
      free_index <= {pick_group, first_tag};
      if (take) begin
        last_group <= taken_index[INDEX_BITS-1 -: GROUP_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ($onehot0(pick)) else $error("free encoder: group pick not one-hot");
      assert (!take || free_tags[taken_index]) else $error("free encoder: take of a tag in use");
    end
  end

endmodule
