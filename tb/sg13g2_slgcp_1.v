// Behavioural clock gate for local bench builds, a stand-in for the kit cell model.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  // Transparent while CLK is low. A flop on CLK that drives GATE changes at
  // the rising edge, when the latch is already closed, so GCLK uses the
  // enable captured before the edge.
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
