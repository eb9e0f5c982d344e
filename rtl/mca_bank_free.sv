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
  // A take names the index advertised in the cycle before it. Until the state
  // array shows that tag allocated, one edge later, it is masked here. The
  // index is also kept decoded as a row and a column of sixteen each.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_index  <= '0;
      taken_row    <= 16'd1;
      taken_column <= 16'd1;
    end else begin
      taken_index  <= free_index;
      taken_row    <= 16'b1 << free_index[7:4];
      taken_column <= 16'b1 << free_index[3:0];
    end
  end

  // Every group is encoded as if nothing were taken, and the taken group once
  // more without the taken tag. The take, which comes late from the
  // allocator, then only chooses between the two results.
  logic [GROUPS-1:0]                 group_live_all;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_first_all;
  logic [GROUP_SIZE-1:0]             row_tags;
  logic [GROUP_SIZE-1:0]             row_left;
  logic                              row_left_live;
  logic [GROUP_BITS-1:0]             row_left_first;
  logic [GROUPS-1:0]                 taken_now;
  logic [GROUPS-1:0]                 group_live;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_first;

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
  assign taken_now      = taken_row & {GROUPS{take}};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_live[g]  = taken_now[g] ? row_left_live : group_live_all[g];
      group_first[g] = taken_now[g] ? row_left_first : group_first_all[g];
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
  // Stage 1: groups holding a free tag
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0] group_any;

  // Reset value matches an array of free tags, so the advertisement is steady
  always_ff @(posedge clk) begin
    if (reset) begin
      group_any <= '1;
    end else begin
      group_any <= group_live;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: round robin over groups, then the first free tag of the group
  // ---------------------------------------------------------------------------
  // The group is chosen from stage 1 but its tags are read live, so a take
  // moves the advertisement at the next edge. A group emptied by that take
  // shows no free tag for one cycle. The first free tag of every group is
  // found in parallel with the group choice.
  logic [GROUPS-1:0]                 above_last;
  logic [GROUPS-1:0]                 any_high;
  logic [GROUPS-1:0]                 pick_high;
  logic [GROUPS-1:0]                 pick_low;
  logic [GROUPS-1:0]                 pick;
  logic [GROUP_BITS-1:0]             pick_group;
  logic [GROUP_BITS-1:0]             first_tag;
  logic [GROUPS-1:0]                 above_taken;

  assign any_high  = group_any & above_last;
  assign pick_high = any_high & ~(any_high - 1'b1);
  assign pick_low  = group_any & ~(group_any - 1'b1);
  assign pick      = (|any_high) ? pick_high : pick_low;

  always_comb begin
    pick_group = '0;
    first_tag  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_group = pick_group | (GROUP_BITS'(g) & {GROUP_BITS{pick[g]}});
      first_tag  = first_tag | (group_first[g] & {GROUP_BITS{pick[g]}});
    end
  end

  // Groups after the one of the last take, kept as a mask
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      above_taken[g] = (GROUP_BITS'(g) > taken_index[INDEX_BITS-1 -: GROUP_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
      free_valid <= 1'b1;
      free_index <= '0;
    end else begin
      free_valid <= |(group_live & pick);
      free_index <= {pick_group, first_tag};
      if (take) begin
        above_last <= above_taken;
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
      assert ((taken_row == (16'b1 << taken_index[7:4])) && (taken_column == (16'b1 << taken_index[3:0])))
        else $error("free encoder: decoded taken index differs");
    end
  end

endmodule
