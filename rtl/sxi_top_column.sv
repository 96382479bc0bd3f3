// =============================================================================
// sxi_top_column.sv : spine stage of one lane column
// =============================================================================

module sxi_top_column
  import sxi_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Fill spine from the west
  input  logic                        fill_valid_in,
  input  logic [2:0]                  fill_lane_in,
  input  logic [1:0]                  fill_store_in,
  input  logic [ROW_ADDR_W-1:0]       fill_row_in,
  input  logic [7:0]                  fill_keep_in,
  input  logic [FILL_W-1:0]           fill_data_in,

  // Fill spine to the east
  output logic                        fill_valid_out,
  output logic [2:0]                  fill_lane_out,
  output logic [1:0]                  fill_store_out,
  output logic [ROW_ADDR_W-1:0]       fill_row_out,
  output logic [7:0]                  fill_keep_out,
  output logic [FILL_W-1:0]           fill_data_out,

  // Lane writes, index 0 north and 1 south
  output logic [1:0]                  wr_valid,
  output logic [1:0]                  wr_store,
  output logic [ROW_ADDR_W-1:0]       wr_row,
  output logic [7:0]                  wr_keep,
  output logic [FILL_W-1:0]           wr_data,
  input  logic [1:0]                  wr_credit,

  // Credits returned to the west end and to the lanes
  output logic [1:0]                  wr_credit_ret,
  input  logic [1:0]                  job_credit,
  output logic [1:0]                  job_credit_ret,
  input  logic [1:0][PORTS-1:0]       out_credit_in,
  output logic [1:0][PORTS-1:0]       out_credit,

  // Lane results
  input  logic [1:0]                  out_valid,
  output logic [1:0]                  out_ready,
  input  logic [1:0][1:0]             out_port,
  input  logic [1:0][BEAT_W-1:0]      out_data,

  // Link to the merge register in the result switch
  output logic                        link_valid,
  output logic                        link_south,
  output logic [1:0]                  link_port,
  output logic [R_LANE-1:0]           link_data
);

  // ---------------------------------------------------------------------------
  // Fill stage
  // ---------------------------------------------------------------------------

  // Beats reach this stage only for this column or one further east
  logic north_hit;
  logic south_hit;
  logic pass;

  assign north_hit = fill_valid_in & (fill_lane_in == 3'(COLUMN));
  assign south_hit = fill_valid_in & (fill_lane_in == 3'(COLUMN + COLUMNS));
  assign pass      = fill_valid_in & (fill_lane_in[1:0] > 2'(COLUMN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid       <= '0;
      fill_valid_out <= 1'b0;
    end else begin
      wr_valid       <= {south_hit, north_hit};
      fill_valid_out <= pass;
    end
  end

  logic stage_clk;

  sxi_clkgate u_stage_gate (
    .clk_in  (clk),
    .enable  (fill_valid_in | ~rst_n),
    .scan_en (scan_en),
    .clk_out (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    fill_lane_out  <= fill_lane_in;
    fill_store_out <= fill_store_in;
    fill_row_out   <= fill_row_in;
    fill_keep_out  <= fill_keep_in;
    fill_data_out  <= fill_data_in;
  end

  assign wr_store = fill_store_out;
  assign wr_row   = fill_row_out;
  assign wr_keep  = fill_keep_out;
  assign wr_data  = fill_data_out;

  // ---------------------------------------------------------------------------
  // Credit registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credit_ret  <= '0;
      job_credit_ret <= '0;
      out_credit     <= '0;
    end else begin
      wr_credit_ret  <= wr_credit;
      job_credit_ret <= job_credit;
      out_credit     <= out_credit_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Column merge
  // ---------------------------------------------------------------------------

  sxi_column_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .north_valid (out_valid[0]),
    .north_ready (out_ready[0]),
    .north_port  (out_port[0]),
    .north_data  (out_data[0][R_LANE-1:0]),
    .south_valid (out_valid[1]),
    .south_ready (out_ready[1]),
    .south_port  (out_port[1]),
    .south_data  (out_data[1][R_LANE-1:0]),
    .link_valid  (link_valid),
    .link_south  (link_south),
    .link_port   (link_port),
    .link_data   (link_data)
  );

endmodule
