// Accumulator of one partial beam over the terms of its two lanes.
module mbf_beam_acc (
  input  logic               clk,       // clk_core
  input  logic               rst_n,
  input  logic               start,     // terms of element 0 present
  input  logic               period_valid,
  input  logic signed [11:0] term_0,
  input  logic signed [11:0] term_1,
  input  logic               miss_0,
  input  logic               miss_1,
  output logic signed [15:0] sum,
  output logic               miss,
  output logic               valid
);

  logic signed [15:0] previous;

  assign previous = start ? 16'sd0 : sum;

  always_ff @(posedge clk) begin
    sum <= previous + 16'(term_0) + 16'(term_1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss  <= 1'b0;
      valid <= 1'b0;
    end else begin
      miss <= (miss && !start) || miss_0 || miss_1;
      if (start) valid <= period_valid;
    end
  end

endmodule
