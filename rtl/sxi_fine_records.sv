// =============================================================================
// sxi_fine_records.sv : match vector to banked record FIFO entries
// =============================================================================

module sxi_fine_records
  import sxi_pkg::*;
#(
  parameter int BANKS = 8
) (
  // Registered compare result of one step
  input  logic [CMP_WIDTH-1:0]         match,
  input  logic [$clog2(CMP_WIDTH)-1:0] match_column [CMP_WIDTH],
  input  logic [$clog2(CMP_WIDTH):0]   match_rank [CMP_WIDTH],
  input  logic [$clog2(CMP_WIDTH):0]   match_count,
  input  logic [COORD_W-1:0]           match_coord [CMP_WIDTH],
  input  logic [INDEX_W-1:0]           base_a,
  input  logic [INDEX_W-1:0]           base_b,
  input  logic                         last,

  // Bank of the target FIFO write pointer
  input  logic [$clog2(BANKS)-1:0]     write_bank,

  // Entries in bank order
  output logic [$clog2(BANKS):0]       entry_count,
  output logic [BANKS-1:0]             bank_write,
  output record_t                      bank_record [BANKS],
  output logic [BANKS-1:0]             bank_record_valid,
  output logic [BANKS-1:0]             bank_last,

  // First two entries in stream order, for the FIFO bypass
  output record_t                      head_record [2],
  output logic [1:0]                   head_record_valid,
  output logic [1:0]                   head_last
);

  localparam int W      = CMP_WIDTH;
  localparam int BANK_W = $clog2(BANKS);
  localparam int RANK_W = BANK_W + 1;
  localparam int HIGH_W = INDEX_W - 3;

  logic [RANK_W-1:0]  rank [W];
  logic [RANK_W-1:0]  record_count;
  logic               last_only;
  logic [3:0]         low_a [W];
  logic [3:0]         low_b [W];
  logic [HIGH_W-1:0]  high_a;
  logic [HIGH_W-1:0]  high_a_next;
  logic [HIGH_W-1:0]  high_b;
  logic [HIGH_W-1:0]  high_b_next;
  logic [BANK_W-1:0]  offset [BANKS];
  logic [W-1:0]       bank_select [BANKS];
  logic [W-1:0]       head_select [2];
  logic [W-1:0]       entry_select [BANKS + 2];
  logic [COORD_W-1:0] select_coord [BANKS + 2];
  logic [3:0]         select_low_a [BANKS + 2];
  logic [3:0]         select_low_b [BANKS + 2];
  record_t            entry_record [BANKS + 2];

  // Ranks widened to bank offsets
  always_comb begin
    for (int i = 0; i < W; i++) begin
      rank[i] = RANK_W'(match_rank[i]);
    end
  end

  assign record_count = RANK_W'(match_count);

  // A last step without a record still writes one entry for the last beat
  assign last_only   = last & (record_count == '0);
  assign entry_count = last_only ? RANK_W'(1) : record_count;

  // Value indices in two parts
  // Only the low three bits are added per coordinate, and the carry picks
  // the high part or its increment after the bank select.
  assign high_a      = base_a[INDEX_W-1:3];
  assign high_b      = base_b[INDEX_W-1:3];
  assign high_a_next = high_a + 1'b1;
  assign high_b_next = high_b + 1'b1;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      low_a[i] = {1'b0, base_a[2:0]} + 4'(i);
      low_b[i] = {1'b0, base_b[2:0]} + 4'(match_column[i]);
    end
  end

  // Bank entries
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      offset[b]            = BANK_W'(b) - write_bank;
      bank_write[b]        = RANK_W'(offset[b]) < entry_count;
      bank_record_valid[b] = RANK_W'(offset[b]) < record_count;
      bank_last[b]         = last & (RANK_W'(offset[b]) == entry_count - 1'b1);
      for (int i = 0; i < W; i++) begin
        bank_select[b][i] = match[i] & (rank[i] == RANK_W'(offset[b]));
      end
    end
  end

  // Head entries
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head_record_valid[k] = RANK_W'(k) < record_count;
      head_last[k]         = last & (RANK_W'(k) == entry_count - 1'b1);
      for (int i = 0; i < W; i++) begin
        head_select[k][i] = match[i] & (rank[i] == RANK_W'(k));
      end
    end
  end

  // Record select
  always_comb begin
    for (int b = 0; b < BANKS + 2; b++) begin
      select_coord[b] = '0;
      select_low_a[b] = '0;
      select_low_b[b] = '0;
      for (int i = 0; i < W; i++) begin
        select_coord[b] = select_coord[b] | (entry_select[b][i] ? match_coord[i] : '0);
        select_low_a[b] = select_low_a[b] | (entry_select[b][i] ? low_a[i] : '0);
        select_low_b[b] = select_low_b[b] | (entry_select[b][i] ? low_b[i] : '0);
      end
      entry_record[b].coord   = select_coord[b];
      entry_record[b].a_index = {select_low_a[b][3] ? high_a_next : high_a, select_low_a[b][2:0]};
      entry_record[b].b_index = {select_low_b[b][3] ? high_b_next : high_b, select_low_b[b][2:0]};
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_select[b]  = bank_select[b];
      bank_record[b] = entry_record[b];
    end
    for (int k = 0; k < 2; k++) begin
      entry_select[BANKS + k] = head_select[k];
      head_record[k]        = entry_record[BANKS + k];
    end
  end

endmodule
