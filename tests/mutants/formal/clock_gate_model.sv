// Proof model of the kit's latch-based clock gate, as in its Verilog model:
// the latch is open while CLK is low and holds GATE or SCE, and GCLK is CLK
// and the latch
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  reg enable_latch;
  always @* if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
