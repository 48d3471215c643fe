// Output registers of the partial beam pair.
module mbf_output_stage #(
  parameter int BEAMS = 8
) (
  input  logic                   clk,            // clk_core
  input  logic                   rst_n,
  input  logic [BEAMS-1:0]       select,         // beam j, in cycle E+27+j
  input  logic [BEAMS-1:0]       valid,
  input  logic [BEAMS-1:0][15:0] sum_a,
  input  logic [BEAMS-1:0][15:0] sum_b,
  input  logic [BEAMS-1:0]       miss_a,
  input  logic [BEAMS-1:0]       miss_b,
  output logic                   beam_valid,
  output logic [2:0]             beam_index,
  output logic [1:0]             beam_miss,
  output logic [15:0]            beam_a,
  output logic [15:0]            beam_b
);

  logic        next_valid;
  logic [2:0]  next_index;
  logic [1:0]  next_miss;
  logic [15:0] next_a;
  logic [15:0] next_b;

  // At most one select is high in a cycle, so the beams are merged by OR.
  always_comb begin
    next_valid = 1'b0;
    next_index = '0;
    next_miss  = '0;
    next_a     = '0;
    next_b     = '0;
    for (int j = 0; j < BEAMS; j++) begin
      if (select[j] && valid[j]) begin
        next_valid = 1'b1;
        next_index = next_index | 3'(j);
        next_miss  = next_miss | {miss_b[j], miss_a[j]};
        next_a     = next_a | sum_a[j];
        next_b     = next_b | sum_b[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_index <= '0;
      beam_miss  <= '0;
      beam_a     <= '0;
      beam_b     <= '0;
    end else begin
      beam_valid <= next_valid;
      beam_index <= next_index;
      beam_miss  <= next_miss;
      beam_a     <= next_a;
      beam_b     <= next_b;
    end
  end

endmodule
