// ----------------------------------------------------------------------------
// asap7_seq_models.v
// Scan flop and clock gate models for Verilator
// ----------------------------------------------------------------------------

// The kit's sequential models are built on UDP tables, which Verilator does
// not read. These give the same function for the cells that the netlist holds
// after the scan swap. QN is inverted from the captured bit, as in the kit.

`define SCAN_FLOP(NAME, EDGE)                          \
  module NAME (QN, D, SE, SI, CLK);                    \
    output reg QN;                                     \
    input      D, SE, SI, CLK;                         \
    always @(EDGE CLK) QN <= SE ? ~SI : ~D;            \
  endmodule

`define CLOCK_GATE(NAME)                               \
  module NAME (GCLK, ENA, SE, CLK);                    \
    output GCLK;                                       \
    input  ENA, SE, CLK;                               \
    reg    enable;                                     \
    always @(CLK or ENA or SE)                         \
      if (!CLK)                                        \
        enable = ENA | SE;                             \
    assign GCLK = CLK & enable;                        \
  endmodule

// ---------------------------------------------------------------- scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// ---------------------------------------------------------------- clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`undef SCAN_FLOP
`undef CLOCK_GATE
