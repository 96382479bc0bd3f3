// =============================================================================
// sxi_top_beat_buffer.sv : result beat FIFO of the switch
// =============================================================================

module sxi_top_beat_buffer #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Occupancy is a thermometer and the pointers are one-hot, so the head and
  // its valid bit come from flops through one AND-OR level.
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] entry [DEPTH];

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill         <= '0;
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push & ~pop) begin
        fill <= {fill[DEPTH-2:0], 1'b1};
      end else if (pop & ~push) begin
        fill <= {1'b0, fill[DEPTH-1:1]};
      end
    end
  end

  // Entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    sxi_clkgate u_gate (
      .clk_in  (clk),
      .enable  ((push & write_select[i]) | ~rst_n),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // Head
  assign head_valid = fill[0];

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

endmodule
