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
  output logic [INDEX_BITS-1:0]         taken_index,
  output logic [15:0]                   taken_row,
  output logic [15:0]                   taken_column
);

  localparam int GROUPS      = 16;
  localparam int GROUP_SIZE  = TAGS_PER_BANK / GROUPS;
  localparam int GROUP_BITS  = 4;

  // ---------------------------------------------------------------------------
  // Taken index
  // ---------------------------------------------------------------------------
  // The allocator registers the advertisement before its choice, so a take
  // names the index advertised two cycles before it. The index is also kept
  // decoded as a row and a column of sixteen each for the state update.
  logic [INDEX_BITS-1:0] advertised;
  logic [15:0]           advertised_row;
  logic [15:0]           taken_above;

  assign advertised_row = 16'b1 << advertised[7:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      advertised   <= '0;
      taken_index  <= '0;
      taken_row    <= 16'd1;
      taken_column <= 16'd1;
      taken_above  <= 16'hfffe;
    end else begin
      advertised   <= free_index;
      taken_index  <= advertised;
      taken_row    <= advertised_row;
      taken_column <= 16'b1 << advertised[3:0];
      taken_above  <= above_lowest(advertised_row);
    end
  end

  // Every group is encoded from the live free flags
  logic [GROUPS-1:0]                 group_live_all;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_first_all;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_live_all[g]  = |free_tags[g*GROUP_SIZE +: GROUP_SIZE];
      group_first_all[g] = first_set(free_tags[g*GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  function automatic logic [GROUP_BITS-1:0] first_set(logic [GROUP_SIZE-1:0] tags);
    logic [GROUP_BITS-1:0] first;
    first = '0;
    for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
      if (tags[i]) begin
        first = GROUP_BITS'(i);
      end
    end
    return first;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: round robin over groups holding a free tag
  // ---------------------------------------------------------------------------
  // The group for the next cycle is chosen here, from the live group flags
  // and the round-robin mask as both stand after this cycle's take. Both
  // outcomes of the take are chosen in full, and the take picks one.
  logic [GROUPS-1:0] above_last;
  logic [GROUPS-1:0] pick_kept;
  logic [GROUPS-1:0] pick_after_take;
  logic [GROUPS-1:0] pick;

  assign pick_kept = round_robin(group_live_all, above_last);

  // After a take the search starts above the taken group. The taken group
  // comes last, and whether it still holds a free tag is seen one edge later
  // in the live flags.
  logic [GROUPS-1:0] live_above;
  logic [GROUPS-1:0] live_below;

  assign live_above = group_live_all & taken_above;
  assign live_below = group_live_all & ~taken_above & ~taken_row;

  always_comb begin
    if (|live_above) begin
      pick_after_take = lowest_one(live_above);
    end else if (|live_below) begin
      pick_after_take = lowest_one(live_below);
    end else begin
      pick_after_take = taken_row;
    end
  end

  function automatic logic [GROUPS-1:0] round_robin(logic [GROUPS-1:0] live, logic [GROUPS-1:0] above);
    logic [GROUPS-1:0] live_high;
    live_high = live & above;
    return (|live_high) ? lowest_one(live_high) : lowest_one(live);
  endfunction

  // Reset values match an array of free tags, so the advertisement is steady
  always_ff @(posedge clk) begin
    if (reset) begin
      pick       <= 16'd1;
      above_last <= '0;
    end else begin
      pick       <= take ? pick_after_take : pick_kept;
      if (take) begin
        above_last <= taken_above;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: first free tag of the chosen group
  // ---------------------------------------------------------------------------
  // The group is chosen one cycle ahead but its tags are read live, so a take
  // moves the advertisement one edge after the state array shows the tag
  // allocated. The advertisement made in the cycle after a take may still
  // name the taken tag. The allocator never chooses it, because a bank is
  // skipped for three edges after each reservation, and mca_alloc asserts
  // that rule.
  logic [GROUP_BITS-1:0] pick_group;
  logic [GROUP_BITS-1:0] first_tag;
  logic                  pick_live;

  always_comb begin
    pick_group = '0;
    first_tag  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_group = pick_group | (GROUP_BITS'(g) & {GROUP_BITS{pick[g]}});
      first_tag  = first_tag | (group_first_all[g] & {GROUP_BITS{pick[g]}});
    end
  end

  assign pick_live = |(group_live_all & pick);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b1;
      free_index <= '0;
    end else begin
      free_valid <= pick_live;
      free_index <= {pick_group, first_tag};
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ($onehot0(pick)) else $error("free encoder: group pick not one-hot");
      assert (!take || free_tags[taken_index]) else $error("free encoder: take of a tag in use");
      assert ((taken_row == (16'b1 << taken_index[7:4])) && (taken_column == (16'b1 << taken_index[3:0]))
              && (taken_above == above_lowest(taken_row)))
        else $error("free encoder: decoded taken index differs");
    end
  end

endmodule
