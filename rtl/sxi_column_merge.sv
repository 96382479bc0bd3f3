// =============================================================================
// sxi_column_merge.sv : north and south lane outputs onto one link
// =============================================================================

module sxi_column_merge
  import sxi_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // North lane (column index) and south lane (column index + 4)
  input  logic              north_valid,
  output logic              north_ready,
  input  logic [1:0]        north_port,
  input  logic [R_LANE-1:0] north_data,
  input  logic              south_valid,
  output logic              south_ready,
  input  logic [1:0]        south_port,
  input  logic [R_LANE-1:0] south_data,

  // Link to the merge register in the result switch
  output logic              link_valid,
  output logic              link_south,
  output logic [1:0]        link_port,
  output logic [R_LANE-1:0] link_data
);

  // The switch holds room for every beat a lane has a credit for, so the
  // merge register never stalls and ready needs no downstream state. The
  // grant is made here, next to the lanes, and the merge register sits at
  // the east end. The long link wire then follows the lane output registers
  // directly.
  logic prefer_south;
  logic grant_north;
  logic grant_south;

  assign grant_south = south_valid & (~north_valid | prefer_south);
  assign grant_north = north_valid & ~grant_south;

  assign north_ready = grant_north;
  assign south_ready = grant_south;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_south <= 1'b0;
    end else if (north_valid | south_valid) begin
      prefer_south <= grant_north;
    end
  end

  // Selected beat
  assign link_valid = grant_north | grant_south;
  assign link_south = grant_south;
  assign link_port  = grant_south ? south_port : north_port;
  assign link_data  = grant_south ? south_data : north_data;

endmodule
