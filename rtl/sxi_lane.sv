// =============================================================================
// sxi_lane.sv : lane partition, two-level intersection
// =============================================================================

module sxi_lane
  import sxi_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  // Configuration
  input  logic [2:0]             cfg_lane,

  // Jobs from the dispatcher
  input  logic                   job_valid,
  input  logic [JOB_W-1:0]       job_data,
  output logic                   job_credit,

  // Fill writes from the distributor
  input  logic                   wr_valid,
  input  logic [1:0]             wr_store,
  input  logic [ROW_ADDR_W-1:0]  wr_row,
  input  logic [7:0]             wr_keep,
  input  logic [FILL_W-1:0]      wr_data,
  output logic                   wr_credit,

  // Result beats to the column merge
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [1:0]             out_port,
  output logic [BEAT_W-1:0]      out_data,
  input  logic [PORTS-1:0]       out_credit,

  // Events
  output logic                   evt_busy
);

endmodule
