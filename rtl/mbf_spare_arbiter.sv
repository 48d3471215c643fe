// Spare read arbiter of one bank: keeps the first requests of a period and grants its three slots.
module mbf_spare_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            first,            // beam 0 in the compare stage
  input  logic [2:0]      beam,
  input  logic [3:0]      request,          // one per column
  input  logic [3:0]      range_miss,
  input  logic [3:0][5:0] window,
  input  logic [3:0][2:0] offset,           // 0 to 4
  input  logic [3:0][1:0] quarter,
  input  logic            parity,           // n[0] of the period being granted

  output logic [2:0]      grant_valid,      // frame slots 0, 1 and 6
  output logic [2:0][5:0] grant_window,
  output logic [2:0][1:0] grant_column,
  output logic [2:0][2:0] grant_offset,
  output logic [2:0][1:0] grant_quarter,
  output logic [2:0][2:0] grant_beam,
  output logic            grant_parity,
  output logic [5:0]      miss_increment
);

  typedef struct packed {
    logic [2:0] beam;
    logic [1:0] column;
    logic [5:0] window;
    logic [2:0] offset;
    logic [1:0] quarter;
  } candidate_t;

  // CANDIDATE ORDER
  // Requests with beam + column < 4 are early, the others late. Each request is ranked among the
  // early or late requests of its period so far. Beam 0 ranks from zero, so the counters need no
  // clear between periods.

  logic [1:0]      early_count;   // 0 to 2
  logic [1:0]      late_count;    // 0 to 3
  logic [5:0]      term_count;    // range misses and requests of the period
  candidate_t      early_slot [2];
  candidate_t      late_slot [3];
  candidate_t      incoming [4];
  logic [3:0]      early_request;
  logic [3:0]      late_request;
  logic [1:0][3:0] early_take;
  logic [2:0][3:0] late_take;
  logic [2:0]      early_rank;
  logic [2:0]      late_rank;

  for (genvar c = 0; c < 4; c++) begin : g_column
    assign incoming[c]      = '{beam: beam, column: 2'(c), window: window[c],
                                offset: offset[c], quarter: quarter[c]};
    assign early_request[c] = request[c] & (beam < 3'(4 - c));
    assign late_request[c]  = request[c] & ~(beam < 3'(4 - c));
  end

  always_comb begin
    early_rank = first ? 3'd0 : {1'b0, early_count};
    late_rank  = first ? 3'd0 : {1'b0, late_count};
    early_take = '0;
    late_take  = '0;
    for (int c = 0; c < 4; c++) begin
      if (early_request[c]) begin
        if (early_rank < 3'd2)
          early_take[early_rank[0]][c] = 1'b1;
        early_rank = early_rank + 3'd1;
      end
      if (late_request[c]) begin
        if (late_rank < 3'd3)
          late_take[late_rank[1:0]][c] = 1'b1;
        late_rank = late_rank + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_count <= '0;
      late_count  <= '0;
      term_count  <= '0;
    end else begin
      early_count <= (early_rank > 3'd2) ? 2'd2 : early_rank[1:0];
      late_count  <= (late_rank > 3'd3) ? 2'd3 : late_rank[1:0];
      term_count  <= (first ? 6'd0 : term_count)
                   + 6'($countones(request)) + 6'($countones(range_miss));
    end
  end

  // CANDIDATE REGISTERS

  for (genvar k = 0; k < 2; k++) begin : g_early
    logic       slot_clk;
    candidate_t selected;
    candidate_t slot_q;

    always_comb begin
      selected = '0;
      for (int c = 0; c < 4; c++)
        if (early_take[k][c])
          selected = selected | incoming[c];
    end

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (|early_take[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n)
        slot_q <= '0;
      else
        slot_q <= selected;
    end

    assign early_slot[k] = slot_q;
  end

  for (genvar k = 0; k < 3; k++) begin : g_late
    logic       slot_clk;
    candidate_t selected;
    candidate_t slot_q;

    always_comb begin
      selected = '0;
      for (int c = 0; c < 4; c++)
        if (late_take[k][c])
          selected = selected | incoming[c];
    end

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (|late_take[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n)
        slot_q <= '0;
      else
        slot_q <= selected;
    end

    assign late_slot[k] = slot_q;
  end

  // GRANT TABLE
  // Evaluated in the cycle of the next period's beam 0, when the counters still hold the
  // final candidates, and registered at E+12.

  candidate_t granted [3];
  logic [2:0] granted_valid;
  logic [1:0] granted_count;

  always_comb begin
    granted = '{default: '0};
    granted_valid = '0;
    case (early_count)
      2'd0: begin
        granted       = '{late_slot[0], late_slot[1], late_slot[2]};
        granted_valid = {late_count == 2'd3, late_count >= 2'd2, late_count >= 2'd1};
      end
      2'd1: begin
        granted       = '{early_slot[0], late_slot[0], late_slot[1]};
        granted_valid = {late_count >= 2'd2, late_count >= 2'd1, 1'b1};
      end
      default: begin
        granted       = '{early_slot[0], early_slot[1], late_slot[0]};
        granted_valid = {late_count >= 2'd1, 2'b11};
      end
    endcase
  end

  assign granted_count = 2'($countones(granted_valid));

  logic       grant_clk;
  candidate_t grant_slot [3];

  mbf_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (first),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_slot     <= '{default: '0};
      grant_valid    <= '0;
      grant_parity   <= 1'b0;
      miss_increment <= '0;
    end else begin
      grant_slot     <= granted;
      grant_valid    <= granted_valid;
      grant_parity   <= parity;
      miss_increment <= term_count - {4'd0, granted_count};
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_grant
    assign grant_window[k]  = grant_slot[k].window;
    assign grant_column[k]  = grant_slot[k].column;
    assign grant_offset[k]  = grant_slot[k].offset;
    assign grant_quarter[k] = grant_slot[k].quarter;
    assign grant_beam[k]    = grant_slot[k].beam;
  end

endmodule
