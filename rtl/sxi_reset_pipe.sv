// =============================================================================
// sxi_reset_pipe.sv : core reset pin register and spine pipeline
// =============================================================================

module sxi_reset_pipe #(
  parameter int BRANCHES = 1
) (
  input  logic                clk,
  input  logic                rst_n_pin,
  output logic                rst_n_pin_q,
  output logic [BRANCHES-1:0] rst_n_branch,
  output logic                released
);

  logic rst_n_trunk;

  // Pin, trunk at the spine centre, one register per branch
  always_ff @(posedge clk) begin
    rst_n_pin_q  <= rst_n_pin;
    rst_n_trunk  <= rst_n_pin_q;
    rst_n_branch <= {BRANCHES{rst_n_trunk}};
  end

  // The lanes register their reset once more, so the ports open one cycle
  // after the branches release.
  always_ff @(posedge clk) begin
    released <= &rst_n_branch;
  end

endmodule
