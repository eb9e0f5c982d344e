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
  // names the index advertised two cycles before it. Until the state array
  // shows that tag allocated, one edge later, it is masked here. The index
  // is also kept decoded as a row and a column of sixteen each.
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

  // Every group is encoded as if nothing were taken, and the taken group once
  // more without the taken tag. The take, which comes late from the
  // allocator, then only chooses between finished results.
  logic [GROUPS-1:0]                 group_live_all;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_first_all;
  logic [GROUP_SIZE-1:0]             row_tags;
  logic [GROUP_SIZE-1:0]             row_left;
  logic                              row_left_live;
  logic [GROUP_BITS-1:0]             row_left_first;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_live_all[g]  = |free_tags[g*GROUP_SIZE +: GROUP_SIZE];
      group_first_all[g] = first_set(free_tags[g*GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  always_comb begin
    row_tags = '0;
    for (int g = 0; g < GROUPS; g++) begin
      row_tags = row_tags | (free_tags[g*GROUP_SIZE +: GROUP_SIZE] & {GROUP_SIZE{taken_row[g]}});
    end
  end

  assign row_left       = row_tags & ~taken_column;
  assign row_left_live  = |row_left;
  assign row_left_first = first_set(row_left);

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

  // After a take the search starts above the taken group, so the taken
  // group's own remaining tags, known late, matter only when no other group
  // holds a free tag: they come last in the select.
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
      pick_after_take = taken_row & {GROUPS{row_left_live}};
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
  // moves the advertisement at the next edge. A group emptied by that take
  // shows no free tag for one cycle.
  logic [GROUP_BITS-1:0] pick_group;
  logic [GROUP_BITS-1:0] first_tag;
  logic                  pick_live;
  logic                  pick_taken;
  logic                  take_hit;

  always_comb begin
    pick_group = '0;
    first_tag  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_group = pick_group | (GROUP_BITS'(g) & {GROUP_BITS{pick[g]}});
      first_tag  = first_tag | (group_first_all[g] & {GROUP_BITS{pick[g]}});
    end
  end

  // The take changes the result only when the chosen group is the taken one
  assign pick_live  = |(group_live_all & pick);
  assign pick_taken = |(taken_row & pick);
  assign take_hit   = take & pick_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b1;
      free_index <= '0;
    end else begin
      free_valid <= take_hit ? row_left_live : pick_live;
      free_index <= {pick_group, take_hit ? row_left_first : first_tag};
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
