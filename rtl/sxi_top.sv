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

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  localparam int BRANCH_WEST   = 0;
  localparam int BRANCH_CENTRE = 1;
  localparam int BRANCH_EAST   = 2;
  localparam int BRANCH_COLUMN = 3;
  localparam int BRANCHES      = BRANCH_COLUMN + COLUMNS;

  logic                core_rst_n_pin_q;
  logic [BRANCHES-1:0] rst_n_branch;
  logic                released;

  sxi_reset_pipe #(
    .BRANCHES (BRANCHES)
  ) u_core_reset (
    .clk          (core_clk),
    .rst_n_pin    (core_rst_n),
    .rst_n_pin_q  (core_rst_n_pin_q),
    .rst_n_branch (rst_n_branch),
    .released     (released)
  );

  // ---------------------------------------------------------------------------
  // Signals between the units
  // ---------------------------------------------------------------------------

  // Fill spine, index c enters column c
  logic [COLUMNS:0]                 fill_valid;
  logic [COLUMNS:0][2:0]            fill_lane;
  logic [COLUMNS:0][1:0]            fill_store;
  logic [COLUMNS:0][ROW_ADDR_W-1:0] fill_row;
  logic [COLUMNS:0][7:0]            fill_keep;
  logic [COLUMNS:0][FILL_W-1:0]     fill_data;

  // Lane writes, per lane and per column
  logic [LANES-1:0]                   wr_valid;
  logic [COLUMNS-1:0][1:0]            wr_store;
  logic [COLUMNS-1:0][ROW_ADDR_W-1:0] wr_row;
  logic [COLUMNS-1:0][7:0]            wr_keep;
  logic [COLUMNS-1:0][FILL_W-1:0]     wr_data;
  logic [LANES-1:0]                   wr_credit;
  logic [LANES-1:0]                   wr_credit_ret;

  // Jobs
  logic [LANES-1:0] job_valid;
  logic [JOB_W-1:0] job_data;
  logic [LANES-1:0] job_credit;
  logic [LANES-1:0] job_credit_ret;

  // Results
  logic [LANES-1:0]               out_valid;
  logic [LANES-1:0]               out_ready;
  logic [LANES-1:0][1:0]          out_port;
  logic [LANES-1:0][BEAT_W-1:0]   out_data;
  logic [LANES-1:0][PORTS-1:0]    out_credit;
  logic [LANES-1:0][PORTS-1:0]    lane_credit;
  logic [COLUMNS-1:0]             link_valid;
  logic [COLUMNS-1:0]             link_south;
  logic [COLUMNS-1:0][1:0]        link_port;
  logic [COLUMNS-1:0][R_LANE-1:0] link_data;

  // Fill ordering
  logic [LANES-1:0] beat_accepted;
  logic [LANES-1:0] beat_done;
  logic [LANES-1:0] beat_sent;

  // Registers, events and status
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] evt_busy;
  logic [3:0]       rows_written;
  logic             beat_malformed;
  logic             packet_open;
  logic             desc_dropped;
  logic             desc_malformed;
  logic             desc_disabled;
  logic             holding;
  logic [2:0]       jobs_done;
  logic [3:0]       records_done;
  logic             access;
  logic             access_write;
  logic [15:0]      access_addr;
  logic [31:0]      access_wdata;
  logic [31:0]      access_rdata;

  // ---------------------------------------------------------------------------
  // West end: fill distributor and dispatcher
  // ---------------------------------------------------------------------------

  sxi_fill_dist u_fill (
    .clk            (core_clk),
    .rst_n          (rst_n_branch[BRANCH_WEST]),
    .port_rst_n     (core_rst_n),
    .open           (released),
    .scan_en        (scan_en),
    .fill_tdata     (fill_tdata),
    .fill_tkeep     (fill_tkeep),
    .fill_tdest     (fill_tdest),
    .fill_tuser     (fill_tuser),
    .fill_tlast     (fill_tlast),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .spine_valid    (fill_valid[0]),
    .spine_lane     (fill_lane[0]),
    .spine_store    (fill_store[0]),
    .spine_row      (fill_row[0]),
    .spine_keep     (fill_keep[0]),
    .spine_data     (fill_data[0]),
    .wr_credit      (wr_credit_ret),
    .beat_accepted  (beat_accepted),
    .beat_done      (beat_done),
    .beat_sent      (beat_sent),
    .rows_written   (rows_written),
    .beat_malformed (beat_malformed),
    .packet_open    (packet_open)
  );

  sxi_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (rst_n_branch[BRANCH_WEST]),
    .port_rst_n     (core_rst_n),
    .open           (released),
    .scan_en        (scan_en),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .lane_enable    (lane_enable),
    .beat_accepted  (beat_accepted),
    .beat_done      (beat_done),
    .beat_sent      (beat_sent),
    .wr_credit      (wr_credit_ret),
    .job_valid      (job_valid),
    .job_data       (job_data),
    .job_credit     (job_credit_ret),
    .desc_dropped   (desc_dropped),
    .desc_malformed (desc_malformed),
    .desc_disabled  (desc_disabled),
    .holding        (holding)
  );

  // ---------------------------------------------------------------------------
  // Column stages, column c holds lanes c (north) and c + 4 (south)
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [1:0]            column_wr_valid;
    logic [1:0]            column_wr_credit_ret;
    logic [1:0]            column_job_credit_ret;
    logic [1:0][PORTS-1:0] column_out_credit;
    logic [1:0]            column_out_ready;

    sxi_top_column #(
      .COLUMN (c)
    ) u_column (
      .clk            (core_clk),
      .rst_n          (rst_n_branch[BRANCH_COLUMN + c]),
      .scan_en        (scan_en),
      .fill_valid_in  (fill_valid[c]),
      .fill_lane_in   (fill_lane[c]),
      .fill_store_in  (fill_store[c]),
      .fill_row_in    (fill_row[c]),
      .fill_keep_in   (fill_keep[c]),
      .fill_data_in   (fill_data[c]),
      .fill_valid_out (fill_valid[c+1]),
      .fill_lane_out  (fill_lane[c+1]),
      .fill_store_out (fill_store[c+1]),
      .fill_row_out   (fill_row[c+1]),
      .fill_keep_out  (fill_keep[c+1]),
      .fill_data_out  (fill_data[c+1]),
      .wr_valid       (column_wr_valid),
      .wr_store       (wr_store[c]),
      .wr_row         (wr_row[c]),
      .wr_keep        (wr_keep[c]),
      .wr_data        (wr_data[c]),
      .wr_credit      ({wr_credit[c+COLUMNS], wr_credit[c]}),
      .wr_credit_ret  (column_wr_credit_ret),
      .job_credit     ({job_credit[c+COLUMNS], job_credit[c]}),
      .job_credit_ret (column_job_credit_ret),
      .out_credit_in  ({lane_credit[c+COLUMNS], lane_credit[c]}),
      .out_credit     (column_out_credit),
      .out_valid      ({out_valid[c+COLUMNS], out_valid[c]}),
      .out_ready      (column_out_ready),
      .out_port       ({out_port[c+COLUMNS], out_port[c]}),
      .out_data       ({out_data[c+COLUMNS], out_data[c]}),
      .link_valid     (link_valid[c]),
      .link_south     (link_south[c]),
      .link_port      (link_port[c]),
      .link_data      (link_data[c])
    );

    assign wr_valid[c]               = column_wr_valid[0];
    assign wr_valid[c+COLUMNS]       = column_wr_valid[1];
    assign wr_credit_ret[c]          = column_wr_credit_ret[0];
    assign wr_credit_ret[c+COLUMNS]  = column_wr_credit_ret[1];
    assign job_credit_ret[c]         = column_job_credit_ret[0];
    assign job_credit_ret[c+COLUMNS] = column_job_credit_ret[1];
    assign out_credit[c]             = column_out_credit[0];
    assign out_credit[c+COLUMNS]     = column_out_credit[1];
    assign out_ready[c]              = column_out_ready[0];
    assign out_ready[c+COLUMNS]      = column_out_ready[1];
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  sxi_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n_branch[BRANCH_COLUMN + 0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .cfg_lane   (3'd0),
    .job_valid  (job_valid[0]),
    .job_data   (job_data),
    .job_credit (job_credit[0]),
    .wr_valid   (wr_valid[0]),
    .wr_store   (wr_store[0]),
    .wr_row     (wr_row[0]),
    .wr_keep    (wr_keep[0]),
    .wr_data    (wr_data[0]),
    .wr_credit  (wr_credit[0]),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .out_port   (out_port[0]),
    .out_data   (out_data[0]),
    .out_credit (out_credit[0]),
    .evt_busy   (evt_busy[0])
  );

  sxi_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n_branch[BRANCH_COLUMN + 1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .cfg_lane   (3'd1),
    .job_valid  (job_valid[1]),
    .job_data   (job_data),
    .job_credit (job_credit[1]),
    .wr_valid   (wr_valid[1]),
    .wr_store   (wr_store[1]),
    .wr_row     (wr_row[1]),
    .wr_keep    (wr_keep[1]),
    .wr_data    (wr_data[1]),
    .wr_credit  (wr_credit[1]),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .out_port   (out_port[1]),
    .out_data   (out_data[1]),
    .out_credit (out_credit[1]),
    .evt_busy   (evt_busy[1])
  );

  sxi_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n_branch[BRANCH_COLUMN + 2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .cfg_lane   (3'd2),
    .job_valid  (job_valid[2]),
    .job_data   (job_data),
    .job_credit (job_credit[2]),
    .wr_valid   (wr_valid[2]),
    .wr_store   (wr_store[2]),
    .wr_row     (wr_row[2]),
    .wr_keep    (wr_keep[2]),
    .wr_data    (wr_data[2]),
    .wr_credit  (wr_credit[2]),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .out_port   (out_port[2]),
    .out_data   (out_data[2]),
    .out_credit (out_credit[2]),
    .evt_busy   (evt_busy[2])
  );

  sxi_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n_branch[BRANCH_COLUMN + 3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .cfg_lane   (3'd3),
    .job_valid  (job_valid[3]),
    .job_data   (job_data),
    .job_credit (job_credit[3]),
    .wr_valid   (wr_valid[3]),
    .wr_store   (wr_store[3]),
    .wr_row     (wr_row[3]),
    .wr_keep    (wr_keep[3]),
    .wr_data    (wr_data[3]),
    .wr_credit  (wr_credit[3]),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .out_port   (out_port[3]),
    .out_data   (out_data[3]),
    .out_credit (out_credit[3]),
    .evt_busy   (evt_busy[3])
  );

  sxi_lane u_lane4 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n_branch[BRANCH_COLUMN + 0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .cfg_lane   (3'd4),
    .job_valid  (job_valid[4]),
    .job_data   (job_data),
    .job_credit (job_credit[4]),
    .wr_valid   (wr_valid[4]),
    .wr_store   (wr_store[0]),
    .wr_row     (wr_row[0]),
    .wr_keep    (wr_keep[0]),
    .wr_data    (wr_data[0]),
    .wr_credit  (wr_credit[4]),
    .out_valid  (out_valid[4]),
    .out_ready  (out_ready[4]),
    .out_port   (out_port[4]),
    .out_data   (out_data[4]),
    .out_credit (out_credit[4]),
    .evt_busy   (evt_busy[4])
  );

  sxi_lane u_lane5 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n_branch[BRANCH_COLUMN + 1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .cfg_lane   (3'd5),
    .job_valid  (job_valid[5]),
    .job_data   (job_data),
    .job_credit (job_credit[5]),
    .wr_valid   (wr_valid[5]),
    .wr_store   (wr_store[1]),
    .wr_row     (wr_row[1]),
    .wr_keep    (wr_keep[1]),
    .wr_data    (wr_data[1]),
    .wr_credit  (wr_credit[5]),
    .out_valid  (out_valid[5]),
    .out_ready  (out_ready[5]),
    .out_port   (out_port[5]),
    .out_data   (out_data[5]),
    .out_credit (out_credit[5]),
    .evt_busy   (evt_busy[5])
  );

  sxi_lane u_lane6 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n_branch[BRANCH_COLUMN + 2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .cfg_lane   (3'd6),
    .job_valid  (job_valid[6]),
    .job_data   (job_data),
    .job_credit (job_credit[6]),
    .wr_valid   (wr_valid[6]),
    .wr_store   (wr_store[2]),
    .wr_row     (wr_row[2]),
    .wr_keep    (wr_keep[2]),
    .wr_data    (wr_data[2]),
    .wr_credit  (wr_credit[6]),
    .out_valid  (out_valid[6]),
    .out_ready  (out_ready[6]),
    .out_port   (out_port[6]),
    .out_data   (out_data[6]),
    .out_credit (out_credit[6]),
    .evt_busy   (evt_busy[6])
  );

  sxi_lane u_lane7 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n_branch[BRANCH_COLUMN + 3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14]),
    .cfg_lane   (3'd7),
    .job_valid  (job_valid[7]),
    .job_data   (job_data),
    .job_credit (job_credit[7]),
    .wr_valid   (wr_valid[7]),
    .wr_store   (wr_store[3]),
    .wr_row     (wr_row[3]),
    .wr_keep    (wr_keep[3]),
    .wr_data    (wr_data[3]),
    .wr_credit  (wr_credit[7]),
    .out_valid  (out_valid[7]),
    .out_ready  (out_ready[7]),
    .out_port   (out_port[7]),
    .out_data   (out_data[7]),
    .out_credit (out_credit[7]),
    .evt_busy   (evt_busy[7])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // East end: result switch and ports
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0][BEAT_W-1:0] res_data;
  logic [PORTS-1:0]             res_valid;
  logic [PORTS-1:0]             res_ready;

  sxi_result_switch u_switch (
    .clk          (core_clk),
    .rst_n        (rst_n_branch[BRANCH_EAST]),
    .port_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .link_valid   (link_valid),
    .link_south   (link_south),
    .link_port    (link_port),
    .link_data    (link_data),
    .lane_credit  (lane_credit),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .jobs_done    (jobs_done),
    .records_done (records_done)
  );

  assign res0_data  = res_data[0];
  assign res1_data  = res_data[1];
  assign res2_data  = res_data[2];
  assign res3_data  = res_data[3];
  assign res0_valid = res_valid[0];
  assign res1_valid = res_valid[1];
  assign res2_valid = res_valid[2];
  assign res3_valid = res_valid[3];
  assign res_ready  = {res3_ready, res2_ready, res1_ready, res0_ready};

  // ---------------------------------------------------------------------------
  // Spine centre: registers and register port
  // ---------------------------------------------------------------------------

  sxi_regs u_regs (
    .clk            (core_clk),
    .rst_n          (rst_n_branch[BRANCH_CENTRE]),
    .scan_en        (scan_en),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .jobs_done      (jobs_done),
    .records_done   (records_done),
    .rows_written   (rows_written),
    .desc_dropped   (desc_dropped),
    .desc_malformed (desc_malformed),
    .desc_disabled  (desc_disabled),
    .beat_malformed (beat_malformed),
    .lane_busy      (evt_busy),
    .holding        (holding),
    .packet_open    (packet_open),
    .lane_enable    (lane_enable)
  );

  sxi_reg_bridge u_bridge (
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_clk         (core_clk),
    .core_rst_n       (rst_n_branch[BRANCH_CENTRE]),
    .core_rst_n_pin_q (core_rst_n_pin_q),
    .access           (access),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata)
  );

endmodule
