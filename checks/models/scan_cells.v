// Scan flops and clock gates of the ASAP7 kit for the gate-level simulations

// The kit's own models of these cells need their timing checks to drive the data
// path, so the simulation takes these in their place.

`define SCAN_FLOP_RISE(name) \
  module name (output reg QN, input D, SE, SI, CLK); \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define SCAN_FLOP_FALL(name) \
  module name (output reg QN, input D, SE, SI, CLK); \
    always @(negedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define CLOCK_GATE(name) \
  module name (output GCLK, input ENA, SE, CLK); \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

`SCAN_FLOP_RISE(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP_RISE(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP_RISE(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP_RISE(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP_RISE(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP_RISE(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP_RISE(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP_RISE(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP_RISE(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP_RISE(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP_RISE(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP_RISE(SDFHx4_ASAP7_75t_SL)

`SCAN_FLOP_FALL(SDFLx1_ASAP7_75t_L)
`SCAN_FLOP_FALL(SDFLx2_ASAP7_75t_L)
`SCAN_FLOP_FALL(SDFLx3_ASAP7_75t_L)
`SCAN_FLOP_FALL(SDFLx4_ASAP7_75t_L)
`SCAN_FLOP_FALL(SDFLx1_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx2_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx3_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx4_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx1_ASAP7_75t_SL)
`SCAN_FLOP_FALL(SDFLx2_ASAP7_75t_SL)
`SCAN_FLOP_FALL(SDFLx3_ASAP7_75t_SL)
`SCAN_FLOP_FALL(SDFLx4_ASAP7_75t_SL)

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
