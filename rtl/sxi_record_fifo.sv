// =============================================================================
// sxi_record_fifo.sv : banked record FIFO of one job slot
// =============================================================================

module sxi_record_fifo
  import sxi_pkg::*;
#(
  parameter int WIDTH    = RECORD_W,
  parameter int BANKS    = 8,
  parameter int PORT_LSB = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Write of up to BANKS entries from the write pointer on
  input  logic                     write,
  input  logic [$clog2(BANKS):0]   write_count,
  input  logic [BANKS-1:0]         bank_write,
  input  logic [WIDTH-1:0]         bank_data [BANKS],
  input  logic [WIDTH-1:0]         bypass_data [2],
  output logic [$clog2(BANKS)-1:0] write_bank,

  // Result port of this cycle's write and of the step loaded for the next
  input  logic [1:0]               write_port,
  input  logic [1:0]               load_port,

  // Two entries from the read pointer on
  output logic [1:0]               head_valid,
  output logic [WIDTH-1:0]         head_data [2],
  input  logic [1:0]               pop_count,

  // Result port of the head entry, registered, and its next value
  output logic [1:0]               head_port,
  output logic [1:0]               head_port_next,

  // Status
  output logic                     room,
  output logic                     empty
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int LINES  = RECORD_DEPTH / BANKS;
  localparam int LINE_W = $clog2(LINES);
  localparam int SLOT_W = $clog2(RECORD_DEPTH);
  localparam int PTR_W  = SLOT_W + 1;

  // Room for two steps of the slot, one in the match register and one being
  // aligned, both still to be written when the test acts
  localparam int ROOM_LIMIT = RECORD_DEPTH - 2 * CMP_WIDTH;

  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  write_ptr_next;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  read_ptr_pop [3];
  logic [PTR_W-1:0]  count;
  logic [PTR_W-1:0]  count_pop [3];
  logic              empty_q;
  logic              single_q;
  logic              room_q;
  logic [2:0]        empty_pop;
  logic [2:0]        single_pop;
  logic [2:0]        room_pop;
  logic [1:0]        port_pop [3];
  logic [1:0]        port_q;
  logic [LINE_W-1:0] write_line;
  logic [LINE_W-1:0] bank_write_line [BANKS];
  logic [LINE_W-1:0] bank_read_line [BANKS];
  logic [LINE_W-1:0] bank_read_line_pop [3][BANKS];
  logic [BANKS-1:0]  head_bank [3];
  logic [BANKS-1:0]  head_bank_pop [3][3];
  logic [1:0]        pop_index;
  logic [WIDTH-1:0]  entry [RECORD_DEPTH];
  logic [WIDTH-1:0]  bank_out [BANKS];
  logic [WIDTH-1:0]  stored [2];
  logic [1:0]        stored_port [3];
  logic              new_one;
  logic              new_two;

  assign write_bank = write_ptr[BANK_W-1:0];
  assign write_line = write_ptr[SLOT_W-1:BANK_W];
  assign room       = room_q;
  assign empty      = empty_q;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // A bank below the pointer bank is written in the following line
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_line[b] = write_line + LINE_W'(BANK_W'(b) < write_bank);
    end
  end

  for (genvar e = 0; e < RECORD_DEPTH; e++) begin : g_entry
    localparam int BANK = e % BANKS;
    localparam int LINE = e / BANKS;

    logic             load;
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    assign load = write & bank_write[BANK] & (bank_write_line[BANK] == LINE_W'(LINE));

    sxi_clkgate u_gate (
      .clk_in  (clk),
      .enable  (load | ~rst_n),
      .scan_en (scan_en),
      .clk_out (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= bank_data[BANK];
    end

    assign entry[e] = data;
  end

  // ---------------------------------------------------------------------------
  // Read and bypass
  // ---------------------------------------------------------------------------

  // Head line per bank, then the two head banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_out[b] = entry[{bank_read_line[b], BANK_W'(b)}];
    end
    for (int k = 0; k < 2; k++) begin
      stored[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        stored[k] = stored[k] | (head_bank[k][b] ? bank_out[b] : '0);
      end
    end
    for (int k = 0; k < 3; k++) begin
      stored_port[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        stored_port[k] = stored_port[k] | (head_bank[k][b] ? bank_out[b][PORT_LSB +: 2] : '0);
      end
    end
  end

  // Entries written in this cycle stand in for missing stored ones
  assign new_one = write & (write_count != '0);
  assign new_two = write & (write_count > 1);

  always_comb begin
    head_valid[0] = !empty_q | new_one;
    head_data[0]  = !empty_q ? stored[0] : bypass_data[0];
    if (!empty_q && !single_q) begin
      head_valid[1] = 1'b1;
      head_data[1]  = stored[1];
    end else if (single_q) begin
      head_valid[1] = new_one;
      head_data[1]  = bypass_data[0];
    end else begin
      head_valid[1] = new_two;
      head_data[1]  = bypass_data[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  // The read selects, the count and the status flags are registered in
  // decoded form, because each select drives a full entry width of mux inputs
  // and the flags feed the compactor grant. Their next values are prepared for
  // each pop count, so the late pop only picks one.
  assign write_ptr_next = write ? write_ptr + PTR_W'(write_count) : write_ptr;
  assign pop_index      = pop_count[1] ? 2'd2 : {1'b0, pop_count[0]};

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      read_ptr_pop[p] = read_ptr + PTR_W'(p);
      count_pop[p]    = count + (write ? PTR_W'(write_count) : '0) - PTR_W'(p);
      empty_pop[p]    = count_pop[p] == '0;
      single_pop[p]   = count_pop[p] == PTR_W'(1);
      room_pop[p]     = count_pop[p] <= PTR_W'(ROOM_LIMIT);
      for (int b = 0; b < BANKS; b++) begin
        bank_read_line_pop[p][b] = read_ptr_pop[p][SLOT_W-1:BANK_W]
                                 + LINE_W'(BANK_W'(b) < read_ptr_pop[p][BANK_W-1:0]);
        for (int k = 0; k < 3; k++) begin
          head_bank_pop[p][k][b] = BANK_W'(b) == read_ptr_pop[p][BANK_W-1:0] + BANK_W'(k);
        end
      end
    end
  end

  // Head port after each pop count
  // Entries written in one cycle share their port. A queue left empty takes
  // the port of the step now entering the match register, whose records
  // arrive through the bypass.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (count > PTR_W'(p)) begin
        port_pop[p] = stored_port[p];
      end else if (!empty_pop[p]) begin
        port_pop[p] = write_port;
      end else begin
        port_pop[p] = load_port;
      end
    end
  end

  assign head_port      = port_q;
  assign head_port_next = port_pop[pop_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr      <= '0;
      read_ptr       <= '0;
      count          <= '0;
      bank_read_line <= '{default: '0};
      head_bank[0]   <= BANKS'(1);
      head_bank[1]   <= BANKS'(2);
      head_bank[2]   <= BANKS'(4);
      empty_q        <= 1'b1;
      single_q       <= 1'b0;
      room_q         <= 1'b1;
      port_q         <= '0;
    end else begin
      write_ptr      <= write_ptr_next;
      read_ptr       <= read_ptr_pop[pop_index];
      count          <= count_pop[pop_index];
      bank_read_line <= bank_read_line_pop[pop_index];
      head_bank      <= head_bank_pop[pop_index];
      empty_q        <= empty_pop[pop_index];
      single_q       <= single_pop[pop_index];
      room_q         <= room_pop[pop_index];
      port_q         <= port_pop[pop_index];
    end
  end

endmodule
