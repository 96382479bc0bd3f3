// =============================================================================
// sxi_write_buffer.sv : fill beat buffer, one store row per cycle
// =============================================================================

module sxi_write_buffer
  import sxi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Beats from the distributor
  input  logic                  beat_valid,
  input  logic [1:0]            beat_store,
  input  logic [ROW_ADDR_W-1:0] beat_row,
  input  logic [7:0]            beat_keep,
  input  logic [FILL_W-1:0]     beat_data,
  output logic                  credit,

  // Reads held by this cycle's write (summary stores, fine stores)
  input  logic                  sum_read_wait,
  input  logic                  fine_read_wait,

  // Row written in this cycle (index 0 is operand A, 1 is B)
  output logic [1:0]            sum_write,
  output logic [1:0]            fine_write,
  output logic [ROW_ADDR_W-1:0] write_row,
  output logic [ENTRY_W-1:0]    sum_data,
  output logic [ROW_W-1:0]      fine_data
);

  localparam int BEAT_ENTRIES = FILL_W / ENTRY_W;

  logic [WR_DEPTH-1:0]   fill;
  logic [WR_DEPTH-1:0]   load_select;
  logic [WR_DEPTH-1:0]   head_select;
  logic [1:0]            store [WR_DEPTH];
  logic [FILL_W-1:0]     data  [WR_DEPTH];
  logic [7:0]            keep  [WR_DEPTH];
  logic [ROW_ADDR_W-1:0] row   [WR_DEPTH];

  logic [1:0]            head_store;
  logic [FILL_W-1:0]     head_data;
  logic [7:0]            head_keep;
  logic [ROW_ADDR_W-1:0] head_row;
  logic [7:0]            row_bit;
  logic                  writing;
  logic                  done;
  logic                  held;
  logic [1:0]            held_count;
  logic                  held_q;
  logic                  yield_q;

  // Beat data and store
  for (genvar i = 0; i < WR_DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [1:0]        beat_store_q;
    logic [FILL_W-1:0] beat_data_q;

    sxi_clkgate u_gate (
      .clk_in  (clk),
      .enable  ((beat_valid & load_select[i]) | ~rst_n),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_store_q <= beat_store;
      beat_data_q  <= beat_data;
    end

    assign store[i] = beat_store_q;
    assign data[i]  = beat_data_q;
  end

  // Head beat
  always_comb begin
    head_store = '0;
    head_data  = '0;
    head_keep  = '0;
    head_row   = '0;
    for (int i = 0; i < WR_DEPTH; i++) begin
      if (head_select[i]) begin
        head_store = store[i];
        head_data  = data[i];
        head_keep  = keep[i];
        head_row   = row[i];
      end
    end
  end

  // Next row of the head beat
  // Every decision here comes from registers, so the busy signals that the
  // read loops see are early in the cycle.
  // Writes go before reads. A held read comes back at its slot's next turn,
  // two cycles later. From the fourth read held since the last free turn,
  // the head beat writes nothing in that turn (yield_q), so a read waits at
  // most four turns behind writes, whatever the pattern of the fill stream.
  // The count is cleared only by a free turn, because a gap in the writes
  // can fall in the other slot's turns every time.
  assign row_bit = head_keep & (~head_keep + 8'd1);
  assign writing = fill[0] & (|head_keep) & ~yield_q;
  assign done    = fill[0] & ~(|(head_keep & ~row_bit)) & ~yield_q;
  assign held    = (|sum_write & sum_read_wait) | (|fine_write & fine_read_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      held_q     <= 1'b0;
      yield_q    <= 1'b0;
    end else begin
      if (yield_q) begin
        held_count <= '0;
      end else if (held && held_count != 2'd3) begin
        held_count <= held_count + 2'd1;
      end
      held_q  <= held & (held_count == 2'd3);
      yield_q <= held_q;
    end
  end

  // Rows left and next address
  // A beat with no row set is freed in its first cycle at the head.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WR_DEPTH; i++) begin
      if (beat_valid & load_select[i]) begin
        keep[i] <= beat_keep;
        row[i]  <= beat_row;
      end else if (writing & head_select[i]) begin
        keep[i] <= keep[i] & ~row_bit;
        row[i]  <= row[i] + 1'b1;
      end
    end
  end

  // Pointers, occupancy and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill        <= '0;
      load_select <= WR_DEPTH'(1);
      head_select <= WR_DEPTH'(1);
      credit      <= 1'b0;
    end else begin
      if (beat_valid) begin
        load_select <= {load_select[WR_DEPTH-2:0], load_select[WR_DEPTH-1]};
      end
      if (done) begin
        head_select <= {head_select[WR_DEPTH-2:0], head_select[WR_DEPTH-1]};
      end
      if (beat_valid & ~done) begin
        fill <= {fill[WR_DEPTH-2:0], 1'b1};
      end else if (done & ~beat_valid) begin
        fill <= {1'b0, fill[WR_DEPTH-1:1]};
      end
      credit <= done;
    end
  end

  // Store selects
  assign sum_write[0]  = writing & (head_store == STORE_SUM_A);
  assign sum_write[1]  = writing & (head_store == STORE_SUM_B);
  assign fine_write[0] = writing & (head_store == STORE_FINE_A);
  assign fine_write[1] = writing & (head_store == STORE_FINE_B);
  assign write_row     = head_row;

  // Row data
  always_comb begin
    sum_data = '0;
    for (int k = 0; k < BEAT_ENTRIES; k++) begin
      if (row_bit[k]) begin
        sum_data = head_data[k*ENTRY_W +: ENTRY_W];
      end
    end
  end

  assign fine_data = row_bit[1] ? head_data[ROW_W +: ROW_W] : head_data[0 +: ROW_W];

endmodule
