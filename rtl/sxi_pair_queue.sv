// =============================================================================
// sxi_pair_queue.sv : matched block pair queue of one slot
// =============================================================================

module sxi_pair_queue
  import sxi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // The coarse stage raises load in every cycle in which it may push, early
  // enough for the clock gates. push itself comes late from the compare.
  input  logic                  load,
  input  logic                  push,
  input  pair_t                 push_data,
  output logic [PAIR_DEPTH-1:0] fill,

  output logic                  head_valid,
  output logic                  head_matched,
  output pair_t                 head_data,
  input  logic                  pop
);

  logic [PAIR_DEPTH-1:0] write_select;
  logic [PAIR_DEPTH-1:0] read_select;
  pair_t                 entry [PAIR_DEPTH];
  pair_t                 stored_head;
  logic                  bypass;
  logic                  stored_push;
  logic                  stored_pop;

  // Entries
  // The coarse stage raises load only while the queue has room, so the entry
  // under write_select is free. It is written on every load and counted only
  // when the push is real.
  for (genvar i = 0; i < PAIR_DEPTH; i++) begin : g_entry
    logic  entry_clk;
    pair_t value;

    sxi_clkgate u_gate (
      .clk_in  (clk),
      .enable  ((load & write_select[i]) | ~rst_n),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // Head, bypassed when empty
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < PAIR_DEPTH; i++) begin
      if (read_select[i]) begin
        stored_head = entry[i];
      end
    end
  end

  assign head_valid = fill[0] | push;
  assign head_data  = fill[0] ? stored_head : push_data;

  // A matched pair is always pushed, so load qualifies a bypassed pair here
  // in place of push, which comes late from the job end logic.
  assign head_matched = fill[0] ? stored_head.has_pair : load & push_data.has_pair;

  // Pointers and occupancy
  assign bypass      = pop & ~fill[0];
  assign stored_push = push & ~bypass;
  assign stored_pop  = pop & fill[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill         <= '0;
      write_select <= PAIR_DEPTH'(1);
      read_select  <= PAIR_DEPTH'(1);
    end else begin
      if (stored_push) begin
        write_select <= {write_select[PAIR_DEPTH-2:0], write_select[PAIR_DEPTH-1]};
      end
      if (stored_pop) begin
        read_select <= {read_select[PAIR_DEPTH-2:0], read_select[PAIR_DEPTH-1]};
      end
      if (stored_push & ~stored_pop) begin
        fill <= {fill[PAIR_DEPTH-2:0], 1'b1};
      end else if (stored_pop & ~stored_push) begin
        fill <= {1'b0, fill[PAIR_DEPTH-1:1]};
      end
    end
  end

endmodule
