// Sample history of one bank and the window word that its write slot stores.
module mbf_write_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        capture,        // cycle E+8, samples of the period still present
  input  logic        shift,          // cycle before the write slot
  input  logic [7:0]  sample_index,
  input  logic [39:0] samples,

  output logic [7:0]  write_address,
  output logic [59:0] write_data
);

  // INCOMING PERIOD
  // Samples of period n leave the transfer registers at E+9, before the write of period n-1 has
  // used x(n-1), so x(n) waits here until that write.

  logic       capture_clk;
  logic [9:0] incoming [4];
  logic [7:0] incoming_index;

  mbf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming       <= '{default: '0};
      incoming_index <= '0;
    end else begin
      for (int c = 0; c < 4; c++)
        incoming[c] <= samples[10*c +: 10];
      incoming_index <= sample_index;
    end
  end

  // HISTORY
  // Shifted at the write of period n-1. Until the write of period n, newest holds x(n) and
  // history[i] holds x(n-1-i).

  logic       shift_clk;
  logic [9:0] newest [4];
  logic [9:0] history [5][4];
  logic [7:0] write_index;

  mbf_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest      <= '{default: '0};
      history     <= '{default: '{default: '0}};
      write_index <= '0;
    end else begin
      newest      <= incoming;
      history[0]  <= newest;
      for (int i = 1; i < 5; i++)
        history[i] <= history[i-1];
      write_index <= incoming_index;
    end
  end

  // WRITE WORD

  logic [1:0] column;

  assign column        = write_index[1:0];
  assign write_address = {write_index[1:0], write_index[7:2]};
  assign write_data    = {newest[column], history[0][column], history[1][column],
                          history[2][column], history[3][column], history[4][column]};

endmodule
