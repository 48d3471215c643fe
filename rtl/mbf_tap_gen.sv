// Whole delay, quarter and legality of one tap, from its row sum and column term.
module mbf_tap_gen (
  input  logic signed [12:0] row_tap,      // BASE + F + 3 + ROW * r
  input  logic signed [9:0]  col_term,     // COL * c
  input  logic               base_far,     // BASE + F + 3 outside 12 bits
  input  logic        [8:0]  line_count,   // periods since line start, saturated
  output logic               out_of_range,
  output logic               before_line,
  output logic        [8:0]  whole_delay,  // ceil(tap / 4), valid when legal
  output logic        [1:0]  quarter
);

  // The tap arrives with 3 added, so its whole delay is a plain shift. A legal tap of 17 to 1032
  // has a whole delay of 5 to 258, and it reaches before the line start when that delay exceeds k.
  logic signed [12:0] tap;
  logic signed [10:0] delay;

  assign tap   = row_tap + 13'(col_term);
  assign delay = tap[12:2];

  assign out_of_range = base_far || delay < 11'sd5 || delay > 11'sd258;
  assign before_line  = delay[8:0] > line_count;
  assign whole_delay  = delay[8:0];
  assign quarter      = ~tap[1:0];

endmodule
