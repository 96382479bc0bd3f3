// =============================================================================
// sxi_job_queue.sv : lane job queue with credit return
// =============================================================================

module sxi_job_queue
  import sxi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [JOB_W-1:0] push_data,

  output logic             head_valid,
  output logic [JOB_W-1:0] head_data,
  input  logic             pop,

  output logic             credit
);

  // Occupancy is a thermometer (bit i set when more than i entries are held)
  // and the pointers are one-hot, so no depth logarithm is needed.
  logic [JOB_DEPTH-1:0] fill;
  logic [JOB_DEPTH-1:0] write_select;
  logic [JOB_DEPTH-1:0] read_select;
  logic [JOB_W-1:0]     entry [JOB_DEPTH];

  // Entries
  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [JOB_W-1:0] value;

    sxi_clkgate u_gate (
      .clk_in  (clk),
      .enable  ((push & write_select[i]) | ~rst_n),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill         <= '0;
      write_select <= JOB_DEPTH'(1);
      read_select  <= JOB_DEPTH'(1);
    end else begin
      if (push) begin
        write_select <= {write_select[JOB_DEPTH-2:0], write_select[JOB_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[JOB_DEPTH-2:0], read_select[JOB_DEPTH-1]};
      end
      if (push & ~pop) begin
        fill <= {fill[JOB_DEPTH-2:0], 1'b1};
      end else if (pop & ~push) begin
        fill <= {1'b0, fill[JOB_DEPTH-1:1]};
      end
    end
  end

  // Head
  assign head_valid = fill[0];

  always_comb begin
    head_data = '0;
    for (int i = 0; i < JOB_DEPTH; i++) begin
      if (read_select[i]) begin
        head_data = entry[i];
      end
    end
  end

  // Credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
