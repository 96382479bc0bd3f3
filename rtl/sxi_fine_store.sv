// =============================================================================
// sxi_fine_store.sv : fine store, two 256x64 halves at one address
// =============================================================================

module sxi_fine_store
  import sxi_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  ce,
  input  logic                  we,
  input  logic [ROW_ADDR_W-1:0] addr,
  input  logic [ROW_W-1:0]      wdata,
  output logic [ROW_W-1:0]      rdata
);

  // Writes are blocked during scan so that shifting never alters contents
  logic ce_mem;
  logic we_mem;

  assign ce_mem = ce & ~test_mode;
  assign we_mem = we & ~test_mode;

  // Low half, coordinates 0 to 3
  fakeram_256x64 u_low (
    .clk     (clk),
    .ce_in   (ce_mem),
    .we_in   (we_mem),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  // High half, coordinates 4 to 7
  fakeram_256x64 u_high (
    .clk     (clk),
    .ce_in   (ce_mem),
    .we_in   (we_mem),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
