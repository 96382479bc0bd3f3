// =============================================================================
// xcheck_lane.sv : lane outputs known after a minimum reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_lane;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real RESET_NS     = 60.0;
  localparam int  CORE_CHECKS  = 200;

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Handshake inputs stay idle and every data input stays X, so that an X
  // reaching a control output through data logic shows up as well.
  logic job_credit;
  logic wr_credit;
  logic out_valid;
  logic evt_busy;

  sxi_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('x),
    .scan_out   (),
    .cfg_lane   (3'd0),
    .job_valid  (1'b0),
    .job_data   ('x),
    .job_credit (job_credit),
    .wr_valid   (1'b0),
    .wr_store   ('x),
    .wr_row     ('x),
    .wr_keep    ('x),
    .wr_data    ('x),
    .wr_credit  (wr_credit),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_port   (),
    .out_data   (),
    .out_credit ('0),
    .evt_busy   (evt_busy)
  );

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // The minimum pulse is three reg_clk cycles (60 ns), released at core_clk.
  initial begin
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int unknown = 0;

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("xcheck: %s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown++;
    end
  endtask

  initial begin
    wait (core_rst_n);
    repeat (CORE_CHECKS) begin
      @(posedge core_clk);
      check("job_credit", job_credit);
      check("wr_credit", wr_credit);
      check("out_valid", out_valid);
      check("evt_busy", evt_busy);
    end
    $display("xcheck: %0d unknown samples over %0d core_clk cycles after reset",
             unknown, CORE_CHECKS);
    $finish;
  end

endmodule
