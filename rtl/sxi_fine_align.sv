// =============================================================================
// sxi_fine_align.sv : window aligner for one operand
// =============================================================================

module sxi_fine_align
  import sxi_pkg::*;
(
  // Held rows of the slot by row parity, and the row read for this step
  input  logic [ROW_W-1:0]      held_row [2],
  input  logic [ROW_W-1:0]      read_data,
  input  logic [1:0]            read_half,

  // Block, pointer and coordinates left in the block
  input  logic [ROW_ADDR_W-1:0] first_row,
  input  logic [POP_W-1:0]      pointer,
  input  logic [POP_W-1:0]      remaining,

  // Window
  output logic [COORD_W-1:0]    window [CMP_WIDTH],
  output logic [CMP_WIDTH-1:0]  window_valid,
  output logic [COORD_W-1:0]    window_last,
  output logic                  block_tail,

  // Next read row, before and after a row crossing
  output logic [COORD_W-1:0]    cross_coord,
  output logic                  cross_valid,
  output logic [ROW_ADDR_W-1:0] next_row [2],
  output logic                  next_parity
);

  localparam int W = CMP_WIDTH;

  logic [COORD_W-1:0] ring [2 * ROW_COORDS];
  logic [POP_W-1:0]   window_end;
  logic [W-1:0]       last_select;
  logic [2:0]         cross_index;
  logic [3:0]         cross_slot;

  // Coordinate ring, position modulo 16
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int c = 0; c < ROW_COORDS; c++) begin
        if (read_half[half]) begin
          ring[half * ROW_COORDS + c] = read_data[c * COORD_W +: COORD_W];
        end else begin
          ring[half * ROW_COORDS + c] = held_row[half][c * COORD_W +: COORD_W];
        end
      end
    end
  end

  // Window from the pointer
  always_comb begin
    for (int k = 0; k < W; k++) begin
      window[k] = ring[pointer[3:0] + 4'(k)];
    end
  end

  // Valid coordinates and the last one
  // The last coordinate is picked from the aligned window by a select decoded
  // from registered state, which keeps any adder off the row data path.
  assign block_tail = remaining <= POP_W'(W);
  assign window_end = pointer + POP_W'(W - 1);

  always_comb begin
    for (int k = 0; k < W; k++) begin
      window_valid[k] = remaining > POP_W'(k);
      if (k == W - 1) begin
        last_select[k] = remaining >= POP_W'(W);
      end else begin
        last_select[k] = remaining == POP_W'(k + 1);
      end
    end
  end

  always_comb begin
    window_last = '0;
    for (int k = 0; k < W; k++) begin
      window_last = window_last | (last_select[k] ? window[k] : '0);
    end
  end

  // Candidate read rows for the next step
  assign next_row[0] = first_row + ROW_ADDR_W'(window_end[POP_W-1:3]);
  assign next_row[1] = next_row[0] + 1'b1;
  assign next_parity = window_end[3];

  // Row crossing
  // The read moves one row on once the coordinate W places before the next
  // row boundary is retired. That coordinate sits at one of two ring
  // positions, so the compare needs a single extra comparator.
  assign cross_index = ~window_end[2:0];
  assign cross_slot  = {~window_end[3], 3'b000} - 4'(W);
  assign cross_coord = ring[cross_slot];
  assign cross_valid = ({1'b0, cross_index} < 4'(W)) & (remaining > POP_W'(cross_index));

endmodule
