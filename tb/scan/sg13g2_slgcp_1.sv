// Zero-delay model of the scan clock gate for the netlist simulations. The
// enable latch is transparent while CLK is low and the output is a plain AND,
// so the gated clock moves in the same time step as its source and the flops
// behind it sample with the rest of their domain.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
