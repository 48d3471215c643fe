// Request pass: steering copy, tap units, spare requests and hand-off of every beam.
module mbf_request_pass #(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  period_start,
  input  logic                  period_valid,
  input  logic                  line_start,
  input  logic [8:0]            sample_index,
  input  logic [8:0]            line_count,

  input  logic [15:0][10:0]     pending_base,
  input  logic [15:0][11:0]     pending_focus,
  input  logic [15:0][7:0]      pending_row,
  input  logic [15:0][7:0]      pending_col,
  input  logic [1:0][2:0]       pending_reference,
  input  logic [31:0]           pending_element_enable,
  input  logic [15:0]           pending_beam_enable,

  output logic [15:0][13:0]     handoff_base_focus,
  output logic [15:0][7:0]      handoff_row,
  output logic [15:0][7:0]      handoff_col,
  output logic [15:0]           handoff_beam_enable,
  output logic [15:0][8:0]      handoff_line_count,
  output logic [15:0]           handoff_valid,
  output logic [15:0]           handoff_parity,

  output logic [31:0][8:0]      shared_start,     // a_L, held from E+3 to E+11
  output logic [31:0][5:0]      shared_window,    // w mod 64
  output logic [31:0]           shared_enable,

  output logic                  compare_first,    // beam 0 in the compare stage
  output logic [2:0]            compare_beam,
  output logic [31:0]           request,
  output logic [31:0]           range_miss,
  output logic [31:0][5:0]      request_window,
  output logic [31:0][2:0]      request_offset,   // 0 to 4
  output logic [31:0][1:0]      request_quarter,
  output logic                  miss_strobe
);

  localparam int NB = LANES / 4;

  // PERIOD SCHEDULE

  logic [7:0] pass_slot;   // bit j high in cycle E+2+j
  logic [7:0] load_slot;   // bit j high in cycle E+1+j
  logic       new_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_slot <= '0;
    else if (period_start)
      pass_slot <= 8'b0000_0001;
    else
      pass_slot <= {pass_slot[6:0], pass_slot[7]};
  end

  assign load_slot = {pass_slot[6:0], period_start};
  assign new_line  = period_start & period_valid & line_start;

  // REQUEST COPY
  // BASE is not copied because it only seeds the accumulators at line start.

  logic              copy_clk;
  logic [11:0]       copy_focus [16];
  logic [7:0]        copy_row [16];
  logic [7:0]        copy_col [16];
  logic              copy_beam_enable [16];
  logic [31:0]       copy_element_enable;
  logic [11:0]       reference_focus [2];
  logic signed [7:0] reference_row [2];
  logic signed [7:0] reference_col [2];
  logic [3:0]        reference_beam [2];

  mbf_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (new_line),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n)
      copy_element_enable <= '0;
    else
      copy_element_enable <= pending_element_enable;
  end

  for (genvar i = 0; i < 16; i++) begin : g_copy
    if (i % 8 < NB) begin : g_used
      always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
          copy_focus[i]       <= '0;
          copy_row[i]         <= '0;
          copy_col[i]         <= '0;
          copy_beam_enable[i] <= 1'b0;
        end else begin
          copy_focus[i]       <= pending_focus[i];
          copy_row[i]         <= pending_row[i];
          copy_col[i]         <= pending_col[i];
          copy_beam_enable[i] <= pending_beam_enable[i];
        end
      end
    end else begin : g_unused
      assign copy_focus[i]       = '0;
      assign copy_row[i]         = '0;
      assign copy_col[i]         = '0;
      assign copy_beam_enable[i] = 1'b0;
    end
  end

  // The reference beam keeps a copy of its own so that no beam multiplexer sits in front of the
  // reference tap units.
  for (genvar s = 0; s < 2; s++) begin : g_reference_copy
    assign reference_beam[s] = 4'(8 * s + int'(pending_reference[s]));

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        reference_focus[s] <= '0;
        reference_row[s]   <= '0;
        reference_col[s]   <= '0;
      end else begin
        reference_focus[s] <= pending_focus[reference_beam[s]];
        reference_row[s]   <= pending_row[reference_beam[s]];
        reference_col[s]   <= pending_col[reference_beam[s]];
      end
    end
  end

  // FOCUSING ACCUMULATORS
  // An accumulator holds 256*BASE + FOCUS*min(k,511), so bits 21:8 are the tap base
  // BASE + floor(F/256) without a further adder. It starts from 256*(BASE+3) at line start and
  // steps by FOCUS at E+2 of every later period until k has reached 511. The extra 3 turns the
  // rounding up of every whole delay into a shift, so every tap downstream carries it.

  logic               acc_clk;
  logic               acc_enable;
  logic               focus_saturated;
  logic signed [21:0] focus_acc [16];
  logic signed [21:0] acc_next [16];
  logic signed [21:0] acc_value [16];    // value after E+2, for beam 0 at that edge
  logic signed [21:0] reference_acc [2];

  assign acc_enable = period_start & period_valid & (line_start | ~focus_saturated);

  mbf_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n)
      focus_saturated <= 1'b0;
    else
      focus_saturated <= line_count == 9'd511;
  end

  for (genvar i = 0; i < 16; i++) begin : g_acc
    if (i % 8 < NB) begin : g_used
      assign acc_next[i]  = line_start ? {2'b00, 12'(pending_base[i]) + 12'd3, 8'h00}
                                       : focus_acc[i] + {{10{copy_focus[i][11]}}, copy_focus[i]};
      assign acc_value[i] = acc_enable ? acc_next[i] : focus_acc[i];

      always_ff @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n)
          focus_acc[i] <= '0;
        else
          focus_acc[i] <= acc_next[i];
      end
    end else begin : g_unused
      assign focus_acc[i] = '0;
      assign acc_next[i]  = '0;
      assign acc_value[i] = '0;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_reference_acc
    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n)
        reference_acc[s] <= '0;
      else if (line_start)
        reference_acc[s] <= {2'b00, 12'(pending_base[reference_beam[s]]) + 12'd3, 8'h00};
      else
        reference_acc[s] <= reference_acc[s] + {{10{reference_focus[s][11]}}, reference_focus[s]};
    end
  end

  // PASS BUS
  // Beam j is placed on the bus in cycle E+1+j. Beam 0 shares its edge with the copy and the
  // accumulators, so in that cycle the bus carries their next values.

  logic signed [13:0] bus_base_focus [2];
  logic signed [7:0]  bus_row [2];
  logic signed [7:0]  bus_col [2];
  logic [1:0]         bus_beam_enable;

  always_comb begin
    bus_base_focus  = '{default: '0};
    bus_row         = '{default: '0};
    bus_col         = '{default: '0};
    bus_beam_enable = '0;
    for (int j = 0; j < NB; j++) begin
      if (load_slot[j]) begin
        for (int s = 0; s < 2; s++) begin
          bus_base_focus[s]  = bus_base_focus[s] | acc_value[8*s+j][21:8];
          bus_row[s]         = bus_row[s] | (new_line ? pending_row[8*s+j] : copy_row[8*s+j]);
          bus_col[s]         = bus_col[s] | (new_line ? pending_col[8*s+j] : copy_col[8*s+j]);
          bus_beam_enable[s] = bus_beam_enable[s]
                             | (new_line ? pending_beam_enable[8*s+j] : copy_beam_enable[8*s+j]);
        end
      end
    end
  end

  // PASS REGISTERS

  logic [13:0] pass_base_focus [16];
  logic [7:0]  pass_row [16];
  logic [7:0]  pass_col [16];
  logic        pass_beam_enable [16];
  logic [8:0]  pass_line_count [8];
  logic        pass_valid [8];
  logic        pass_parity [8];

  for (genvar j = 0; j < 8; j++) begin : g_pass
    if (j < NB) begin : g_used
      logic       pass_clk;
      logic [8:0] line_count_q;
      logic       valid_q;
      logic       parity_q;

      mbf_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (load_slot[j]),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
      );

      always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
          line_count_q <= '0;
          valid_q      <= 1'b0;
          parity_q     <= 1'b0;
        end else begin
          line_count_q <= line_count;
          valid_q      <= period_valid;
          parity_q     <= sample_index[0];
        end
      end

      assign pass_line_count[j] = line_count_q;
      assign pass_valid[j]      = valid_q;
      assign pass_parity[j]     = parity_q;

      for (genvar s = 0; s < 2; s++) begin : g_side
        logic [13:0] base_focus_q;
        logic [7:0]  row_q;
        logic [7:0]  col_q;
        logic        beam_enable_q;

        always_ff @(posedge pass_clk or negedge rst_n) begin
          if (!rst_n) begin
            base_focus_q  <= '0;
            row_q         <= '0;
            col_q         <= '0;
            beam_enable_q <= 1'b0;
          end else begin
            base_focus_q  <= bus_base_focus[s];
            row_q         <= bus_row[s];
            col_q         <= bus_col[s];
            beam_enable_q <= bus_beam_enable[s];
          end
        end

        assign pass_base_focus[8*s+j]  = base_focus_q;
        assign pass_row[8*s+j]         = row_q;
        assign pass_col[8*s+j]         = col_q;
        assign pass_beam_enable[8*s+j] = beam_enable_q;
      end
    end else begin : g_unused
      assign pass_line_count[j] = '0;
      assign pass_valid[j]      = 1'b0;
      assign pass_parity[j]     = 1'b0;
      for (genvar s = 0; s < 2; s++) begin : g_side
        assign pass_base_focus[8*s+j]  = '0;
        assign pass_row[8*s+j]         = '0;
        assign pass_col[8*s+j]         = '0;
        assign pass_beam_enable[8*s+j] = 1'b0;
      end
    end
  end

  // HAND-OFF REGISTERS

  for (genvar j = 0; j < 8; j++) begin : g_handoff
    if (j < NB) begin : g_used
      logic       handoff_clk;
      logic [8:0] line_count_q;
      logic       valid_q;
      logic       parity_q;

      mbf_clock_gate u_handoff_gate (
        .clk         (clk),
        .enable      (pass_slot[(j+6)%8]),
        .test_enable (scan_en),
        .gated_clk   (handoff_clk)
      );

      always_ff @(posedge handoff_clk or negedge rst_n) begin
        if (!rst_n) begin
          line_count_q <= '0;
          valid_q      <= 1'b0;
          parity_q     <= 1'b0;
        end else begin
          line_count_q <= pass_line_count[j];
          valid_q      <= pass_valid[j];
          parity_q     <= pass_parity[j];
        end
      end

      for (genvar s = 0; s < 2; s++) begin : g_side
        localparam int I = 8 * s + j;

        logic [13:0] base_focus_q;
        logic [7:0]  row_q;
        logic [7:0]  col_q;
        logic        beam_enable_q;

        always_ff @(posedge handoff_clk or negedge rst_n) begin
          if (!rst_n) begin
            base_focus_q  <= '0;
            row_q         <= '0;
            col_q         <= '0;
            beam_enable_q <= 1'b0;
          end else begin
            base_focus_q  <= pass_base_focus[I];
            row_q         <= pass_row[I];
            col_q         <= pass_col[I];
            beam_enable_q <= pass_beam_enable[I];
          end
        end

        assign handoff_base_focus[I]  = base_focus_q;
        assign handoff_row[I]         = row_q;
        assign handoff_col[I]         = col_q;
        assign handoff_beam_enable[I] = beam_enable_q;
        assign handoff_line_count[I]  = line_count_q;
        assign handoff_valid[I]       = valid_q;
        assign handoff_parity[I]      = parity_q;
      end
    end else begin : g_unused
      for (genvar s = 0; s < 2; s++) begin : g_side
        assign handoff_base_focus[8*s+j]  = '0;
        assign handoff_row[8*s+j]         = '0;
        assign handoff_col[8*s+j]         = '0;
        assign handoff_beam_enable[8*s+j] = 1'b0;
        assign handoff_line_count[8*s+j]  = '0;
        assign handoff_valid[8*s+j]       = 1'b0;
        assign handoff_parity[8*s+j]      = 1'b0;
      end
    end
  end

  // SHARED WINDOWS
  // The reference tap units run in cycle E+2 and load at E+3. With u = n + 5 - c and the whole
  // delay a_ref = ceil(D_ref / 4), the window start is a_L = a_ref + o and the address is {c, w},
  // where u - a_ref = 4w + o. Clamped taps use a_ref = 5 or 258, whose results depend on u alone.

  logic       shared_clk;
  logic [7:0] column_sum [4];    // u modulo 256
  logic [7:0] compare_sum [4];   // u of the period in the compare stage
  logic [8:0] low_start [4];     // a_ref = 5
  logic [5:0] low_window [4];
  logic [8:0] high_start [4];    // a_ref = 258
  logic [5:0] high_window [4];

  mbf_clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (pass_slot[0]),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_sum   <= '{default: '0};
      shared_enable <= '0;
    end else begin
      compare_sum   <= column_sum;
      shared_enable <= copy_element_enable;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [7:0] low_spread;
    logic [7:0] high_spread;

    assign column_sum[c]  = sample_index[7:0] + 8'(5 - c);
    assign low_spread     = column_sum[c] - 8'd5;
    assign high_spread    = column_sum[c] - 8'd2;     // 258 mod 256
    assign low_start[c]   = 9'd5 + {7'd0, low_spread[1:0]};
    assign low_window[c]  = low_spread[7:2];
    assign high_start[c]  = 9'd258 + {7'd0, high_spread[1:0]};
    assign high_window[c] = high_spread[7:2];
  end

  // row sums and column terms, shared by the elements of a subaperture
  logic               reference_far [2];
  logic signed [12:0] reference_row_tap [2][4];
  logic signed [9:0]  reference_col_term [2][4];

  for (genvar s = 0; s < 2; s++) begin : g_reference_terms
    logic signed [13:0] base;

    assign base             = reference_acc[s][21:8];
    assign reference_far[s] = base[13:11] != 3'b000 && base[13:11] != 3'b111;

    for (genvar k = 0; k < 4; k++) begin : g_term
      localparam logic signed [3:0] K = 4'(k);

      assign reference_row_tap[s][k]  = $signed(base[11:0]) + reference_row[s] * K;
      assign reference_col_term[s][k] = reference_col[s] * K;
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_shared
    localparam int S = e / 16;
    localparam int R = (e / 4) % 4;
    localparam int C = e % 4;

    logic signed [10:0] delay;          // a_ref, from D_ref + 3
    logic               too_short;
    logic               too_long;
    logic [7:0]         spread;         // u - a_ref
    logic [8:0]         start;
    logic [5:0]         window;
    logic [8:0]         start_q;
    logic [5:0]         window_q;

    assign delay     = 11'((reference_row_tap[S][R] + 13'(reference_col_term[S][C])) >>> 2);
    assign too_short = reference_far[S] ? reference_acc[S][21] : delay < 11'sd5;
    assign too_long  = reference_far[S] ? !reference_acc[S][21] : delay > 11'sd258;
    assign spread    = column_sum[C] - delay[7:0];

    always_comb begin
      if (too_short) begin
        start  = low_start[C];
        window = low_window[C];
      end else if (too_long) begin
        start  = high_start[C];
        window = high_window[C];
      end else begin
        start  = delay[8:0] + {7'd0, spread[1:0]};
        window = spread[7:2];
      end
    end

    always_ff @(posedge shared_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_q  <= '0;
        window_q <= '0;
      end else begin
        start_q  <= start;
        window_q <= window;
      end
    end

    assign shared_start[e]  = start_q;
    assign shared_window[e] = window_q;
  end

  // BEAM TAPS
  // The tap source takes the bus at the same edge as the pass register of beam j, so the tap
  // units start from a register and not from the beam multiplexer.

  logic signed [13:0] tap_base_focus [2];
  logic signed [7:0]  tap_row [2];
  logic signed [7:0]  tap_col [2];
  logic [8:0]         tap_line_count;
  logic [1:0]         tap_active;
  logic [2:0]         tap_beam;
  logic [1:0]         compare_active;
  logic               tap_out_of_range [32];
  logic               tap_before_line [32];
  logic [8:0]         tap_delay [32];
  logic [1:0]         tap_quarter [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_base_focus <= '{default: '0};
      tap_row        <= '{default: '0};
      tap_col        <= '{default: '0};
      tap_line_count <= '0;
      tap_active     <= '0;
      tap_beam       <= '0;
      compare_active <= '0;
      compare_beam   <= '0;
    end else begin
      tap_base_focus <= bus_base_focus;
      tap_row        <= bus_row;
      tap_col        <= bus_col;
      tap_line_count <= line_count;
      tap_active     <= bus_beam_enable & {2{period_valid}};
      tap_beam       <= {|load_slot[7:4], |{load_slot[7:6], load_slot[3:2]},
                         |{load_slot[7], load_slot[5], load_slot[3], load_slot[1]}};
      compare_active <= tap_active;
      compare_beam   <= tap_beam;
    end
  end

  // row sums and column terms, shared by the elements of a subaperture
  logic               tap_far [2];
  logic signed [12:0] tap_row_sum [2][4];
  logic signed [9:0]  tap_col_term [2][4];

  for (genvar s = 0; s < 2; s++) begin : g_tap_terms
    assign tap_far[s] = tap_base_focus[s][13:11] != 3'b000 && tap_base_focus[s][13:11] != 3'b111;

    for (genvar k = 0; k < 4; k++) begin : g_term
      localparam logic signed [3:0] K = 4'(k);

      assign tap_row_sum[s][k]  = $signed(tap_base_focus[s][11:0]) + tap_row[s] * K;
      assign tap_col_term[s][k] = tap_col[s] * K;
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_tap
    localparam int S = e / 16;
    localparam int R = (e / 4) % 4;
    localparam int C = e % 4;

    logic       out_of_range;
    logic       before_line;
    logic [8:0] whole_delay;
    logic [1:0] quarter;

    mbf_tap_gen u_tap (
      .row_tap      (tap_row_sum[S][R]),
      .col_term     (tap_col_term[S][C]),
      .base_far     (tap_far[S]),
      .line_count   (tap_line_count),
      .out_of_range (out_of_range),
      .before_line  (before_line),
      .whole_delay  (whole_delay),
      .quarter      (quarter)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_out_of_range[e] <= 1'b0;
        tap_before_line[e]  <= 1'b0;
        tap_delay[e]        <= '0;
        tap_quarter[e]      <= '0;
      end else begin
        tap_out_of_range[e] <= out_of_range;
        tap_before_line[e]  <= before_line;
        tap_delay[e]        <= whole_delay;
        tap_quarter[e]      <= quarter;
      end
    end
  end

  // COMPARE STAGE
  // The lag a_L - a is taken modulo 512. A legal tap is never more than 253 samples older than
  // the window start, so a lag of 0 to 4 modulo 512 means the pair is inside the window.

  assign compare_first = pass_slot[1];

  logic [5:0] previous_window [4];   // window before the one that ends with sample n

  for (genvar c = 0; c < 4; c++) begin : g_previous
    assign previous_window[c] = 6'((compare_sum[c] - 8'd9) >> 2);
  end

  for (genvar e = 0; e < 32; e++) begin : g_compare
    localparam int S = e / 16;
    localparam int C = e % 4;

    logic       active;
    logic [8:0] lag;
    logic       newest;
    logic [7:0] spread;

    assign active = compare_active[S] & shared_enable[e];
    assign lag    = shared_start[e] - tap_delay[e];

    assign range_miss[e] = active & tap_out_of_range[e];
    assign request[e]    = active & ~tap_out_of_range[e] & ~tap_before_line[e] & (lag > 9'd4);

    // A tap of a = 5 at offset 0 names the window that ends with sample n, which this frame
    // writes only after its reads. Such a request reads the previous window at offset 4.
    assign newest = tap_delay[e] == 9'd5 && compare_sum[C][1:0] == 2'd1;
    assign spread = compare_sum[C] - tap_delay[e][7:0];

    assign request_window[e]  = newest ? previous_window[C] : spread[7:2];
    assign request_offset[e]  = {newest, spread[1:0]};
    assign request_quarter[e] = tap_quarter[e];
  end

  // MISS STROBE

  logic compare_running;   // a beam 0 has passed the compare stage since reset

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_running <= 1'b0;
      miss_strobe     <= 1'b0;
    end else begin
      compare_running <= compare_running | compare_first;
      miss_strobe     <= compare_running & compare_first;
    end
  end

endmodule
