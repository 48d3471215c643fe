// Model of the kit's clock gate, which a model read from Liberty leaves out.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
