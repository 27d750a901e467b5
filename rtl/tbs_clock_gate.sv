// Latch-based clock gate from the kit, with its scan enable brought out.
module tbs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (.CLK(clk), .GATE(enable), .SCE(scan_enable), .GCLK(gclk));

endmodule
