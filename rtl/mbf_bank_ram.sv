// Single-port 256x64 sample bank, one word per six-sample window.
module mbf_bank_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,       // access this cycle
  input  logic        write,        // write when set, else read
  input  logic [7:0]  address,
  input  logic [59:0] write_data,
  output logic [59:0] read_data
);

  logic [63:0] dout;

  // Scan capture must not disturb the array, so test mode keeps the macro idle.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~test_mode),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       ({4'b0000, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  assign read_data = dout[59:0];

endmodule
