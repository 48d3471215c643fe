// Tap of one beam for one element, in quarter samples, with its legality checks.
module mbf_tap_gen (
  input  logic signed [13:0] base_focus,   // BASE plus focusing term
  input  logic signed [7:0]  row_steer,
  input  logic signed [7:0]  col_steer,
  input  logic        [1:0]  row,
  input  logic        [1:0]  column,
  input  logic        [8:0]  line_count,   // periods since line start, saturated
  output logic               out_of_range,
  output logic               before_line,
  output logic        [8:0]  whole_delay,  // ceil(tap / 4), valid when legal
  output logic        [1:0]  quarter
);

  localparam int MIN_TAP = 17;
  localparam int MAX_TAP = 1032;

  logic signed [14:0] row_term;
  logic signed [14:0] col_term;
  logic signed [14:0] tap;
  logic        [10:0] legal_tap;
  logic        [10:0] rounded;

  assign row_term = row_steer * $signed({1'b0, row});
  assign col_term = col_steer * $signed({1'b0, column});
  assign tap = base_focus + row_term + col_term;

  assign out_of_range = (tap < MIN_TAP) || (tap > MAX_TAP);
  assign legal_tap = tap[10:0];
  assign before_line = legal_tap > {line_count, 2'b00};

  assign rounded = legal_tap + 11'd3;
  assign whole_delay = rounded[10:2];
  assign quarter = 2'd0 - legal_tap[1:0];

endmodule
