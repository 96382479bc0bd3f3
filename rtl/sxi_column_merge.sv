// =============================================================================
// sxi_column_merge.sv : north and south lane outputs onto one link
// =============================================================================

module sxi_column_merge
  import sxi_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // North lane (column index) and south lane (column index + 4)
  input  logic              north_valid,
  output logic              north_ready,
  input  logic [1:0]        north_port,
  input  logic [R_LANE-1:0] north_data,
  input  logic              south_valid,
  output logic              south_ready,
  input  logic [1:0]        south_port,
  input  logic [R_LANE-1:0] south_data,

  // Link to the result switch
  output logic              link_valid,
  output logic              link_south,
  output logic [1:0]        link_port,
  output logic [R_LANE-1:0] link_data
);

  // The switch holds room for every beat a lane has a credit for, so the
  // merge register never stalls and ready needs no downstream state.
  logic prefer_south;
  logic grant_north;
  logic grant_south;
  logic grant;

  assign grant_south = south_valid & (~north_valid | prefer_south);
  assign grant_north = north_valid & ~grant_south;
  assign grant       = grant_north | grant_south;

  assign north_ready = grant_north;
  assign south_ready = grant_south;

  // Merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_south <= 1'b0;
      link_valid   <= 1'b0;
      link_south   <= 1'b0;
      link_port    <= '0;
    end else begin
      link_valid <= grant;
      if (grant) begin
        prefer_south <= grant_north;
        link_south   <= grant_south;
        link_port    <= grant_south ? south_port : north_port;
      end
    end
  end

  logic link_clk;

  sxi_clkgate u_link_gate (
    .clk_in  (clk),
    .enable  (grant | ~rst_n),
    .scan_en (scan_en),
    .clk_out (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= grant_south ? south_data : north_data;
  end

endmodule
