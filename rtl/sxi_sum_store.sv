// =============================================================================
// sxi_sum_store.sv : coarse summary store, one 256x32 macro
// =============================================================================

module sxi_sum_store
  import sxi_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  ce,
  input  logic                  we,
  input  logic [ROW_ADDR_W-1:0] addr,
  input  logic [ENTRY_W-1:0]    wdata,
  output logic [ENTRY_W-1:0]    rdata
);

  // Writes are blocked during scan so that shifting never alters contents
  logic ce_mem;
  logic we_mem;

  assign ce_mem = ce & ~test_mode;
  assign we_mem = we & ~test_mode;

  fakeram7_256x32 u_mem (
    .clk     (clk),
    .ce_in   (ce_mem),
    .we_in   (we_mem),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
