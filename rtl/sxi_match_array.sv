// =============================================================================
// sxi_match_array.sv : window compare array and retire boundaries
// =============================================================================

module sxi_match_array
  import sxi_pkg::*;
(
  input  logic [COORD_W-1:0]           window_a [CMP_WIDTH],
  input  logic [CMP_WIDTH-1:0]         valid_a,
  input  logic [COORD_W-1:0]           last_a,
  input  logic [COORD_W-1:0]           window_b [CMP_WIDTH],
  input  logic [CMP_WIDTH-1:0]         valid_b,
  input  logic [COORD_W-1:0]           last_b,
  input  logic [COORD_W-1:0]           cross_coord_a,
  input  logic                         cross_valid_a,
  input  logic [COORD_W-1:0]           cross_coord_b,
  input  logic                         cross_valid_b,

  output logic [CMP_WIDTH:0]           retire_onehot_a,
  output logic [CMP_WIDTH:0]           retire_onehot_b,
  output logic                         all_a,
  output logic                         all_b,
  output logic                         cross_a,
  output logic                         cross_b,
  output logic [CMP_WIDTH-1:0]         match,
  output logic [$clog2(CMP_WIDTH)-1:0] match_column [CMP_WIDTH],
  output logic [$clog2(CMP_WIDTH):0]   match_rank [CMP_WIDTH],
  output logic [$clog2(CMP_WIDTH):0]   match_count
);

  localparam int W        = CMP_WIDTH;
  localparam int COLUMN_W = $clog2(CMP_WIDTH);
  localparam int RANK_W   = COLUMN_W + 1;

  logic [W-1:0] retire_a;
  logic [W-1:0] retire_b;
  logic [W-1:0] reach_a;
  logic [W-1:0] reach_b;
  logic [W-1:0] equal [W];

  // Whole-window retirement
  // The last-against-last result also forces the retire vector, so that a
  // window of unsorted coordinates still retires one side and the pair ends.
  assign all_a = last_a <= last_b;
  assign all_b = last_b <= last_a;

  // Next read row moves on
  assign cross_a = cross_valid_a & (all_a | (cross_coord_a <= last_b));
  assign cross_b = cross_valid_b & (all_b | (cross_coord_b <= last_a));

  // Retire boundaries
  always_comb begin
    for (int i = 0; i < W; i++) begin
      retire_a[i] = valid_a[i] & (all_a | (window_a[i] <= last_b));
      retire_b[i] = valid_b[i] & (all_b | (window_b[i] <= last_a));
    end
  end

  // Retire counts as one-hot vectors
  // A count is the position of the last retiring coordinate, not a sum. Both
  // agree on sorted windows, and the vector stays one-hot on unsorted ones.
  always_comb begin
    for (int i = 0; i < W; i++) begin
      reach_a[i] = 1'b0;
      reach_b[i] = 1'b0;
      for (int j = i; j < W; j++) begin
        reach_a[i] = reach_a[i] | retire_a[j];
        reach_b[i] = reach_b[i] | retire_b[j];
      end
    end
    retire_onehot_a[0] = ~reach_a[0];
    retire_onehot_b[0] = ~reach_b[0];
    for (int r = 1; r < W; r++) begin
      retire_onehot_a[r] = reach_a[r-1] & ~reach_a[r];
      retire_onehot_b[r] = reach_b[r-1] & ~reach_b[r];
    end
    retire_onehot_a[W] = reach_a[W-1];
    retire_onehot_b[W] = reach_b[W-1];
  end

  // Equality array
  always_comb begin
    for (int i = 0; i < W; i++) begin
      for (int j = 0; j < W; j++) begin
        equal[i][j] = valid_a[i] & valid_b[j] & (window_a[i] == window_b[j]);
      end
    end
  end

  // Match vector and column of each match
  always_comb begin
    for (int i = 0; i < W; i++) begin
      match[i]        = |equal[i];
      match_column[i] = '0;
      for (int j = 0; j < W; j++) begin
        match_column[i] = match_column[i] | (equal[i][j] ? COLUMN_W'(j) : '0);
      end
    end
  end

  // Rank of each match
  // Each rank is its own small count rather than a running sum, to avoid a
  // ripple of adders across the window.
  always_comb begin
    for (int i = 0; i < W; i++) begin
      match_rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        match_rank[i] = match_rank[i] + RANK_W'(match[j]);
      end
    end
  end

  always_comb begin
    match_count = '0;
    for (int i = 0; i < W; i++) begin
      match_count = match_count + RANK_W'(match[i]);
    end
  end

endmodule
