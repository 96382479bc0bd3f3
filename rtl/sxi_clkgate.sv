// =============================================================================
// sxi_clkgate.sv : integrated clock gate wrapper
// =============================================================================

module sxi_clkgate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (clk_out)
  );

endmodule
