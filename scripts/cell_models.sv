// =============================================================================
// cell_models.sv : sequential cell models for Verilator
// =============================================================================

// The kit's sequential models are UDP tables, which the Verilator build
// cannot read, so the flops and the clock gates are modelled here. The
// combinational cells still come from the kit.

// -----------------------------------------------------------------------------
// Scan flops
// -----------------------------------------------------------------------------

`define SXI_SCAN_FLOP(name)                                              \
module name (output logic QN, input logic D, SE, SI, CLK);               \
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);                         \
endmodule

`SXI_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SXI_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SXI_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SXI_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`undef SXI_SCAN_FLOP

// -----------------------------------------------------------------------------
// Plain flops
// -----------------------------------------------------------------------------

`define SXI_FLOP(name)                                                   \
module name (output logic QN, input logic D, CLK);                       \
  always_ff @(posedge CLK) QN <= ~D;                                     \
endmodule

`SXI_FLOP(DFFHQNx1_ASAP7_75t_R)
`SXI_FLOP(DFFHQNx2_ASAP7_75t_R)
`SXI_FLOP(DFFHQNx3_ASAP7_75t_R)

`undef SXI_FLOP

module DFFHQx4_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_ff @(posedge CLK) Q <= D;
endmodule

// -----------------------------------------------------------------------------
// Clock gates
// -----------------------------------------------------------------------------

// Latch open while the clock is low, as in the kit's model. Clock tree
// synthesis may resize the gate, so every drive strength is given.
`define SXI_CLOCK_GATE(name)                                             \
module name (output logic GCLK, input logic ENA, SE, CLK);               \
  logic enable;                                                          \
  always_latch begin                                                     \
    if (!CLK) begin                                                      \
      enable = ENA | SE;                                                 \
    end                                                                  \
  end                                                                    \
  assign GCLK = CLK & enable;                                            \
endmodule

`SXI_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`SXI_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`SXI_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`SXI_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`SXI_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`SXI_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`SXI_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`SXI_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`SXI_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`SXI_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`undef SXI_CLOCK_GATE
