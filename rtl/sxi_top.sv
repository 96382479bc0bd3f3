// =============================================================================
// sxi_top.sv : sparse-index intersector top level
// =============================================================================

module sxi_top
  import sxi_pkg::*;
(
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   reg_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_rst_n,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Fill, AXI4-Stream
  input  logic [FILL_W-1:0]      fill_tdata,
  input  logic [FILL_W/8-1:0]    fill_tkeep,
  input  logic [4:0]             fill_tdest,
  input  logic [7:0]             fill_tuser,
  input  logic                   fill_tlast,
  input  logic                   fill_tvalid,
  output logic                   fill_tready,

  // Job descriptors
  input  logic [DESC_W-1:0]      desc_data,
  input  logic                   desc_valid,
  output logic                   desc_ready,

  // Results
  output logic [BEAT_W-1:0]      res0_data,
  output logic                   res0_valid,
  input  logic                   res0_ready,
  output logic [BEAT_W-1:0]      res1_data,
  output logic                   res1_valid,
  input  logic                   res1_ready,
  output logic [BEAT_W-1:0]      res2_data,
  output logic                   res2_valid,
  input  logic                   res2_ready,
  output logic [BEAT_W-1:0]      res3_data,
  output logic                   res3_valid,
  input  logic                   res3_ready,

  // Register port, reg_clk
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata
);

endmodule
