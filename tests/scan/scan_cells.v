// Scan flops and clock gate of the ASAP7 LVT library, with a clock-to-output delay so that zero-delay clock buffers cannot race the shift.
`define FSE_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) \
    QN <= #1 ~(SE ? SI : D); \
endmodule

`FSE_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`FSE_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`FSE_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`FSE_SCAN_FLOP(SDFHx4_ASAP7_75t_L)

// The latch is open while the clock is low.
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
