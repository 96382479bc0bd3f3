// =============================================================================
// xcheck_top.sv : top outputs known after a minimum reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_top;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real REG_HALF_NS  = 10.0;
  localparam int  RESET_CYCLES = 3;
  localparam int  CORE_CHECKS  = 200;
  localparam int  REG_CHECKS   = 10;

  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(REG_HALF_NS)  reg_clk  = ~reg_clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Handshake inputs stay idle and every data input stays X, so that an X
  // reaching a control output through data logic shows up as well.
  logic         fill_tready;
  logic         desc_ready;
  logic [3:0]   res_valid;
  logic         reg_ack;

  sxi_top dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (),
    .fill_tdata  ('x),
    .fill_tkeep  ('x),
    .fill_tdest  ('x),
    .fill_tuser  ('x),
    .fill_tlast  (1'bx),
    .fill_tvalid (1'b0),
    .fill_tready (fill_tready),
    .desc_data   ('x),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .res0_data   (),
    .res0_valid  (res_valid[0]),
    .res0_ready  (1'b1),
    .res1_data   (),
    .res1_valid  (res_valid[1]),
    .res1_ready  (1'b1),
    .res2_data   (),
    .res2_valid  (res_valid[2]),
    .res2_ready  (1'b1),
    .res3_data   (),
    .res3_valid  (res_valid[3]),
    .res3_ready  (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'bx),
    .reg_addr    ('x),
    .reg_wdata   ('x),
    .reg_ack     (reg_ack),
    .reg_rdata   ()
  );

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Both resets are asserted from time 0, so every register starts at X, and
  // released after exactly three reg_clk cycles, each at its own clock.
  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  initial begin
    #(RESET_CYCLES * 2 * REG_HALF_NS);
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
    wait (core_rst_n && reg_rst_n);
    fork
      repeat (CORE_CHECKS) begin
        @(posedge core_clk);
        check("fill_tready", fill_tready);
        check("desc_ready", desc_ready);
        for (int port = 0; port < 4; port++) begin
          check($sformatf("res%0d_valid", port), res_valid[port]);
        end
      end
      repeat (REG_CHECKS) begin
        @(posedge reg_clk);
        check("reg_ack", reg_ack);
      end
    join
    $display("xcheck: %0d unknown samples over %0d core_clk and %0d reg_clk cycles after reset",
             unknown, CORE_CHECKS, REG_CHECKS);
    $finish;
  end

endmodule
