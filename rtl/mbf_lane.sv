// One lane: the eight terms of one beam over two element rows of a subaperture.
module mbf_lane #(
  parameter int LANE = 0,                 // 0 takes rows 0 and 1, 1 takes rows 2 and 3
  parameter int BEAM = 0
) (
  input  logic                    clk,    // clk_core
  input  logic                    rst_n,
  input  logic                    scan_en,

  // HAND-OFF
  input  logic                    load,   // lane copy loads at the end of this cycle
  input  logic signed [13:0]      handoff_base_focus,
  input  logic signed [7:0]       handoff_row,
  input  logic signed [7:0]       handoff_col,
  input  logic                    handoff_beam_enable,
  input  logic [8:0]              handoff_line_count,
  input  logic                    handoff_valid,
  input  logic                    handoff_parity,

  // WINDOW CHAIN
  input  logic [59:0]             window_data,    // element i at E+17+BEAM+i
  input  logic [8:0]              window_start,
  input  logic                    window_enable,
  output logic [59:0]             chain_data,     // same window, one cycle later
  output logic [8:0]              chain_start,
  output logic                    chain_enable,

  // SPARE HOLDS OF THE TWO BANKS
  input  logic [1:0][5:0][19:0]   hold_samples,
  input  logic [1:0][5:0][1:0]    hold_quarter,
  input  logic [1:0][5:0][2:0]    hold_beam,
  input  logic [1:0][5:0][1:0]    hold_column,
  input  logic [1:0][5:0]         hold_valid,

  output logic                    period_valid,
  output logic signed [11:0]      term,
  output logic                    term_miss
);

  // LANE COPY
  logic               copy_clk;
  logic signed [13:0] copy_base_focus;
  logic signed [7:0]  copy_row;
  logic signed [7:0]  copy_col;
  logic               copy_beam_enable;
  logic [8:0]         copy_line_count;
  logic               copy_valid;
  logic               copy_parity;

  mbf_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_base_focus  <= '0;
      copy_row         <= '0;
      copy_col         <= '0;
      copy_beam_enable <= 1'b0;
      copy_line_count  <= '0;
      copy_valid       <= 1'b0;
      copy_parity      <= 1'b0;
    end else begin
      copy_base_focus  <= handoff_base_focus;
      copy_row         <= handoff_row;
      copy_col         <= handoff_col;
      copy_beam_enable <= handoff_beam_enable;
      copy_line_count  <= handoff_line_count;
      copy_valid       <= handoff_valid;
      copy_parity      <= handoff_parity;
    end
  end

  assign period_valid = copy_valid;

  // ELEMENT SEQUENCE
  logic [2:0] element;                    // i, row 2*LANE + i/4, column i mod 4

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)    element <= '0;
    else if (load) element <= '0;
    else           element <= element + 3'd1;
  end

  // TAP STAGE
  logic       out_of_range;
  logic       before_line;
  logic [8:0] whole_delay;
  logic [1:0] quarter;

  mbf_tap_gen u_tap (
    .base_focus   (copy_base_focus),
    .row_steer    (copy_row),
    .col_steer    (copy_col),
    .row          ({1'(LANE), element[2]}),
    .column       (element[1:0]),
    .line_count   (copy_line_count),
    .out_of_range (out_of_range),
    .before_line  (before_line),
    .whole_delay  (whole_delay),
    .quarter      (quarter)
  );

  logic [2:0] tap_element;
  logic       tap_active;                 // valid period and beam enabled
  logic       tap_parity;
  logic       tap_out_of_range;
  logic       tap_before_line;
  logic [8:0] tap_delay;
  logic [1:0] tap_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_element <= '0;
      tap_active  <= 1'b0;
      tap_parity  <= 1'b0;
    end else begin
      tap_element <= element;
      tap_active  <= copy_valid && copy_beam_enable;
      tap_parity  <= copy_parity;
    end
  end

  always_ff @(posedge clk) begin
    tap_out_of_range <= out_of_range;
    tap_before_line  <= before_line;
    tap_delay        <= whole_delay;
    tap_quarter      <= quarter;
  end

  // SELECT STAGE
  // The window of element i arrives in this cycle, from the stream for beam 0 and from the lane
  // of beam j-1 otherwise. The lag a_L - a is taken modulo 512, which is exact for a legal tap.
  logic [8:0]  lag;
  logic        in_window;
  logic [19:0] window_pair;

  assign lag       = window_start - tap_delay;
  assign in_window = lag < 9'd5;

  always_comb begin
    window_pair = '0;
    for (int o = 0; o < 5; o++)
      if (lag[2:0] == 3'(o))
        window_pair = window_data[10*o +: 20];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_data   <= '0;
      chain_start  <= '0;
      chain_enable <= 1'b0;
    end else begin
      chain_data   <= window_data;
      chain_start  <= window_start;
      chain_enable <= window_enable;
    end
  end

  // holds of the element's bank, then 2*slot + parity in slot order
  logic [5:0][19:0] bank_samples;
  logic [5:0][1:0]  bank_quarter;
  logic [5:0][2:0]  bank_beam;
  logic [5:0][1:0]  bank_column;
  logic [5:0]       bank_valid;

  assign bank_samples = tap_element[2] ? hold_samples[1] : hold_samples[0];
  assign bank_quarter = tap_element[2] ? hold_quarter[1] : hold_quarter[0];
  assign bank_beam    = tap_element[2] ? hold_beam[1]    : hold_beam[0];
  assign bank_column  = tap_element[2] ? hold_column[1]  : hold_column[0];
  assign bank_valid   = tap_element[2] ? hold_valid[1]   : hold_valid[0];

  logic [2:0]       hold_hit;
  logic [2:0][19:0] hold_pair;
  logic [2:0][1:0]  hold_fraction;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      hold_hit[slot]      = bank_valid[2*slot + int'(tap_parity)]
                         && bank_beam[2*slot + int'(tap_parity)] == 3'(BEAM)
                         && bank_column[2*slot + int'(tap_parity)] == tap_element[1:0];
      hold_pair[slot]     = bank_samples[2*slot + int'(tap_parity)];
      hold_fraction[slot] = bank_quarter[2*slot + int'(tap_parity)];
    end
  end

  logic [19:0] pair;
  logic [1:0]  pair_quarter;
  logic        miss;

  always_comb begin
    pair         = '0;
    pair_quarter = '0;
    miss         = 1'b0;
    if (!tap_active || !window_enable) begin
      miss = 1'b0;
    end else if (tap_out_of_range) begin
      miss = 1'b1;
    end else if (tap_before_line) begin
      miss = 1'b0;
    end else if (in_window) begin
      pair         = window_pair;
      pair_quarter = tap_quarter;
    end else if (hold_hit[0]) begin
      pair         = hold_pair[0];
      pair_quarter = hold_fraction[0];
    end else if (hold_hit[1]) begin
      pair         = hold_pair[1];
      pair_quarter = hold_fraction[1];
    end else if (hold_hit[2]) begin
      pair         = hold_pair[2];
      pair_quarter = hold_fraction[2];
    end else begin
      miss = 1'b1;
    end
  end

  logic signed [9:0] select_low;          // x(m)
  logic signed [9:0] select_high;         // x(m+1)
  logic [1:0]        select_quarter;
  logic              select_miss;

  always_ff @(posedge clk) begin
    select_low     <= pair[9:0];
    select_high    <= pair[19:10];
    select_quarter <= pair_quarter;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) select_miss <= 1'b0;
    else        select_miss <= miss;
  end

  // INTERPOLATE STAGE
  // The term always lies between 4 x(m) and 4 x(m+1), so 12-bit arithmetic
  // that wraps in between still gives the exact result.
  logic signed [11:0] low;
  logic signed [11:0] high;
  logic signed [11:0] step;

  assign low  = 12'(select_low);
  assign high = 12'(select_high);
  assign step = (high - low) * $signed({10'd0, select_quarter});

  always_ff @(posedge clk) begin
    term <= (low <<< 2) + step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) term_miss <= 1'b0;
    else        term_miss <= select_miss;
  end

endmodule
