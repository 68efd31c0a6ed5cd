module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  // ENABLE LATCH
  // Open while CLK is low, as in the statetable of the Liberty view, which read_liberty does not turn into a model.
  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
