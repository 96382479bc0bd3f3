// =============================================================================
// sxi_skid.sv : two-entry full-throughput skid buffer
// =============================================================================

module sxi_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;

  logic             in_fire;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;

  // Handshake
  assign in_fire   = in_valid & in_ready;
  assign main_free = ~main_valid | out_ready;
  assign main_load = main_free & (skid_valid | in_fire);
  assign skid_load = in_fire & ~main_free;

  assign main_valid_next = main_free ? (skid_valid | in_fire) : 1'b1;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | in_fire);

  // Control, ready registered at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= open & ~skid_valid_next;
    end
  end

  // Data banks
  // The gates are forced on by a registered copy of the reset (plan 3.1).
  // At the ports rst_n is the pin itself, which arrives late in the cycle,
  // while a gate is clocked ahead of the registers it drives.
  logic main_clk;
  logic skid_clk;
  logic gate_rst_n;

  always_ff @(posedge clk) begin
    gate_rst_n <= rst_n;
  end

  sxi_clkgate u_main_gate (
    .clk_in  (clk),
    .enable  (main_load | ~gate_rst_n),
    .scan_en (scan_en),
    .clk_out (main_clk)
  );

  sxi_clkgate u_skid_gate (
    .clk_in  (clk),
    .enable  (skid_load | ~gate_rst_n),
    .scan_en (scan_en),
    .clk_out (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
