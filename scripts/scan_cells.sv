// =============================================================================
// scan_cells.sv : scan flop and clock gate models for Verilator
// =============================================================================

// The kit's sequential models are UDP tables, which the Verilator build
// cannot read, so the scan flops and the clock gate are modelled here. The
// combinational cells still come from the kit.

// -----------------------------------------------------------------------------
// Scan flops
// -----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// -----------------------------------------------------------------------------
// Clock gate
// -----------------------------------------------------------------------------

// Latch open while the clock is low, as in the kit's model.
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
