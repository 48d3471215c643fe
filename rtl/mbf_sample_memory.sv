// Sample memory: request pass, spare arbiters and the eight SRAM banks.
module mbf_sample_memory #(
  parameter int LANES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   period_start,
  input  logic                   period_valid,
  input  logic                   line_start,
  input  logic [8:0]             sample_index,
  input  logic [8:0]             line_count,
  input  logic [319:0]           samples,

  input  logic [15:0][10:0]      pending_base,
  input  logic [15:0][11:0]      pending_focus,
  input  logic [15:0][7:0]       pending_row,
  input  logic [15:0][7:0]       pending_col,
  input  logic [1:0][2:0]        pending_reference,
  input  logic [31:0]            pending_element_enable,
  input  logic [15:0]            pending_beam_enable,

  output logic [15:0][13:0]      handoff_base_focus,
  output logic [15:0][7:0]       handoff_row,
  output logic [15:0][7:0]       handoff_col,
  output logic [15:0]            handoff_beam_enable,
  output logic [15:0][8:0]       handoff_line_count,
  output logic [15:0]            handoff_valid,
  output logic [15:0]            handoff_parity,

  output logic [3:0][59:0]       window_data,      // lane pair 2s + l, element i at E+17+i
  output logic [3:0][8:0]        window_start,
  output logic [3:0]             window_enable,

  output logic [7:0][5:0][19:0]  hold_samples,
  output logic [7:0][5:0][1:0]   hold_quarter,
  output logic [7:0][5:0][2:0]   hold_beam,
  output logic [7:0][5:0][1:0]   hold_column,
  output logic [7:0][5:0]        hold_valid,

  output logic                   miss_strobe,
  output logic [7:0][5:0]        miss_increment
);

  // REQUEST PASS

  logic [31:0][8:0] shared_start;
  logic [31:0][5:0] shared_window;
  logic [31:0]      shared_enable;
  logic             compare_first;
  logic [2:0]       compare_beam;
  logic [31:0]      request;
  logic [31:0]      range_miss;
  logic [31:0][5:0] request_window;
  logic [31:0][2:0] request_offset;
  logic [31:0][1:0] request_quarter;

  mbf_request_pass #(
    .LANES (LANES)
  ) u_request_pass (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .period_start           (period_start),
    .period_valid           (period_valid),
    .line_start             (line_start),
    .sample_index           (sample_index),
    .line_count             (line_count),
    .pending_base           (pending_base),
    .pending_focus          (pending_focus),
    .pending_row            (pending_row),
    .pending_col            (pending_col),
    .pending_reference      (pending_reference),
    .pending_element_enable (pending_element_enable),
    .pending_beam_enable    (pending_beam_enable),
    .handoff_base_focus     (handoff_base_focus),
    .handoff_row            (handoff_row),
    .handoff_col            (handoff_col),
    .handoff_beam_enable    (handoff_beam_enable),
    .handoff_line_count     (handoff_line_count),
    .handoff_valid          (handoff_valid),
    .handoff_parity         (handoff_parity),
    .shared_start           (shared_start),
    .shared_window          (shared_window),
    .shared_enable          (shared_enable),
    .compare_first          (compare_first),
    .compare_beam           (compare_beam),
    .request                (request),
    .range_miss             (range_miss),
    .request_window         (request_window),
    .request_offset         (request_offset),
    .request_quarter        (request_quarter),
    .miss_strobe            (miss_strobe)
  );

  // BANKS
  // Bank b = 4s + r holds elements 4b to 4b+3. Rows 1 and 3 run the late frame.

  logic [7:0]       bank_window_load;
  logic [7:0][59:0] bank_window_data;
  logic [7:0][8:0]  bank_window_start;
  logic [7:0]       bank_window_enable;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0]      grant_valid;
    logic [2:0][5:0] grant_window;
    logic [2:0][1:0] grant_column;
    logic [2:0][2:0] grant_offset;
    logic [2:0][1:0] grant_quarter;
    logic [2:0][2:0] grant_beam;
    logic            grant_parity;

    // hand-off 0 holds the period's parity from E+9 to E+17
    mbf_spare_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .first          (compare_first),
      .beam           (compare_beam),
      .request        (request[4*b +: 4]),
      .range_miss     (range_miss[4*b +: 4]),
      .window         (request_window[4*b +: 4]),
      .offset         (request_offset[4*b +: 4]),
      .quarter        (request_quarter[4*b +: 4]),
      .parity         (handoff_parity[0]),
      .grant_valid    (grant_valid),
      .grant_window   (grant_window),
      .grant_column   (grant_column),
      .grant_offset   (grant_offset),
      .grant_quarter  (grant_quarter),
      .grant_beam     (grant_beam),
      .grant_parity   (grant_parity),
      .miss_increment (miss_increment[b])
    );

    mbf_bank #(
      .LATE_FRAME (b % 2 == 1)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .period_start  (period_start),
      .sample_index  (sample_index[7:0]),
      .samples       (samples[40*b +: 40]),
      .shared_start  (shared_start[4*b +: 4]),
      .shared_window (shared_window[4*b +: 4]),
      .shared_enable (shared_enable[4*b +: 4]),
      .grant_valid   (grant_valid),
      .grant_window  (grant_window),
      .grant_column  (grant_column),
      .grant_offset  (grant_offset),
      .grant_quarter (grant_quarter),
      .grant_beam    (grant_beam),
      .grant_parity  (grant_parity),
      .window_load   (bank_window_load[b]),
      .window_data   (bank_window_data[b]),
      .window_start  (bank_window_start[b]),
      .window_enable (bank_window_enable[b]),
      .hold_samples  (hold_samples[b]),
      .hold_quarter  (hold_quarter[b]),
      .hold_beam     (hold_beam[b]),
      .hold_column   (hold_column[b]),
      .hold_valid    (hold_valid[b])
    );
  end

  // WINDOW STREAMS
  // Lane l of subaperture s meets rows 2l and 2l+1 in turn. The early row delivers columns 0 to 3
  // at E+17 to E+20 and the late row at E+21 to E+24, so each stream register loads every cycle.

  for (genvar p = 0; p < 4; p++) begin : g_stream
    localparam int EARLY = 2 * p;
    localparam int LATE  = 2 * p + 1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_data[p]   <= '0;
        window_start[p]  <= '0;
        window_enable[p] <= 1'b0;
      end else if (bank_window_load[EARLY]) begin
        window_data[p]   <= bank_window_data[EARLY];
        window_start[p]  <= bank_window_start[EARLY];
        window_enable[p] <= bank_window_enable[EARLY];
      end else begin
        window_data[p]   <= bank_window_data[LATE];
        window_start[p]  <= bank_window_start[LATE];
        window_enable[p] <= bank_window_enable[LATE];
      end
    end
  end

endmodule
