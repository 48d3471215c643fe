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

  logic               base_far;
  logic signed [12:0] row_tap;
  logic signed [9:0]  col_term;

  assign base_far = copy_base_focus[13:11] != 3'b000 && copy_base_focus[13:11] != 3'b111;
  assign row_tap  = $signed(copy_base_focus[11:0]) + copy_row * $signed({2'b00, 1'(LANE), element[2]});
  assign col_term = copy_col * $signed({2'b00, element[1:0]});

  mbf_tap_gen u_tap (
    .row_tap      (row_tap),
    .col_term     (col_term),
    .base_far     (base_far),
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

  // A granted request has exactly one hold of its parity, and a hold exists only for a tap that
  // is active, legal and outside its window. The hold match therefore needs nothing from the
  // window chain, which keeps the chain's wire off the hold logic, and the holds and the window
  // pair are merged by OR.
  logic [1:0][5:0] hold_hit;
  logic            any_hold;
  logic            use_term;
  logic            tap_usable;
  logic [19:0]     pair;
  logic [1:0]      pair_quarter;
  logic            miss;

  assign tap_usable = tap_active && !tap_out_of_range && !tap_before_line;
  assign use_term   = tap_usable && window_enable;

  always_comb begin
    for (int b = 0; b < 2; b++)
      for (int h = 0; h < 6; h++)
        hold_hit[b][h] = tap_usable && tap_element[2] == 1'(b) && tap_parity == 1'(h % 2)
                      && hold_valid[b][h] && hold_beam[b][h] == 3'(BEAM)
                      && hold_column[b][h] == tap_element[1:0];
  end

  assign any_hold = |hold_hit;

  always_comb begin
    pair         = {20{use_term && in_window}} & window_pair;
    pair_quarter = {2{use_term && in_window}} & tap_quarter;
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 6; h++) begin
        pair         = pair | ({20{hold_hit[b][h]}} & hold_samples[b][h]);
        pair_quarter = pair_quarter | ({2{hold_hit[b][h]}} & hold_quarter[b][h]);
      end
    end
  end

  assign miss = tap_active && window_enable
             && (tap_out_of_range || (use_term && !in_window && !any_hold));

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
  // 4 x(m) + f (x(m+1) - x(m)) is formed as two halves picked by the bits of f, for example
  // 2 x(m+1) + (x(m) + x(m+1)) for f = 3, which saves the multiplier.
  logic signed [11:0] low;
  logic signed [11:0] high;
  logic signed [11:0] both;
  logic signed [11:0] first_half;
  logic signed [11:0] second_half;

  assign low         = 12'(select_low);
  assign high        = 12'(select_high);
  assign both        = low + high;
  assign first_half  = select_quarter[1] ? high <<< 1 : low <<< 1;
  assign second_half = select_quarter[0] ? both : low <<< 1;

  always_ff @(posedge clk) begin
    term <= first_half + second_half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) term_miss <= 1'b0;
    else        term_miss <= select_miss;
  end

endmodule
