// Receive micro-beamformer tile.
module mbf_tile #(
  parameter int LANES = 32
) (
  // SAMPLES
  input  logic [319:0] smp_data,
  input  logic         smp_valid,
  input  logic         clk_smp,
  input  logic         rst_smp_n,

  // CORE AND BEAMS
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         beam_valid,
  output logic [2:0]   beam_index,
  output logic [1:0]   beam_miss,
  output logic [15:0]  beam_a,
  output logic [15:0]  beam_b,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,           // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int BEAMS = LANES / 4;

  if (LANES < 16 || LANES > 32 || LANES % 4 != 0) begin : g_bad_lanes
    $error("LANES must be a multiple of 4 from 16 to 32");
  end

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  logic smp_rst_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset_pclk_n;

  mbf_reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  mbf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mbf_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  mbf_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_pclk_n)
  );

  // SAMPLE CAPTURE AND TRANSFER
  logic [319:0] capture_data;
  logic         capture_valid;
  logic         capture_toggle;

  mbf_sample_capture u_capture (
    .clk            (clk_smp),
    .rst_n          (smp_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .capture_data   (capture_data),
    .capture_valid  (capture_valid),
    .capture_toggle (capture_toggle)
  );

  logic         period_start;
  logic         period_valid;
  logic         line_start;
  logic [8:0]   sample_index;
  logic [8:0]   line_count;
  logic [319:0] samples;
  logic         aligned;
  logic         phase_slip;

  mbf_sample_transfer u_transfer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .capture_data   (capture_data),
    .capture_valid  (capture_valid),
    .capture_toggle (capture_toggle),
    .period_start   (period_start),
    .period_valid   (period_valid),
    .line_start     (line_start),
    .sample_index   (sample_index),
    .line_count     (line_count),
    .samples        (samples),
    .aligned        (aligned),
    .phase_slip     (phase_slip)
  );

  // APB AND STAGING
  logic                  commit_request;
  logic                  commit_clear;
  logic                  commit_acknowledge;
  logic                  snapshot_request;
  logic                  snapshot_acknowledge;
  logic [7:0][15:0]      snapshot_count;
  logic                  snapshot_phase_error;
  logic                  snapshot_aligned;
  logic [1:0][2:0]       staging_reference;
  logic [31:0]           staging_element_enable;
  logic [15:0]           staging_beam_enable;
  logic [15:0][10:0]     staging_base;
  logic [15:0][11:0]     staging_focus;
  logic [15:0][7:0]      staging_row;
  logic [15:0][7:0]      staging_col;

  mbf_apb_regs #(.LANES(LANES)) u_apb (
    .pclk                   (pclk),
    .rst_n                  (apb_rst_n),
    .scan_en                (scan_en),
    .core_reset_n           (core_reset_pclk_n),
    .psel                   (psel),
    .penable                (penable),
    .pwrite                 (pwrite),
    .paddr                  (paddr),
    .pwdata                 (pwdata),
    .prdata                 (prdata),
    .pready                 (pready),
    .pslverr                (pslverr),
    .commit_request         (commit_request),
    .commit_clear           (commit_clear),
    .commit_acknowledge     (commit_acknowledge),
    .snapshot_request       (snapshot_request),
    .snapshot_acknowledge   (snapshot_acknowledge),
    .snapshot_count         (snapshot_count),
    .snapshot_phase_error   (snapshot_phase_error),
    .snapshot_aligned       (snapshot_aligned),
    .staging_reference      (staging_reference),
    .staging_element_enable (staging_element_enable),
    .staging_beam_enable    (staging_beam_enable),
    .staging_base           (staging_base),
    .staging_focus          (staging_focus),
    .staging_row            (staging_row),
    .staging_col            (staging_col)
  );

  // COMMIT
  logic                  counter_clear;
  logic [1:0][2:0]       pending_reference;
  logic [31:0]           pending_element_enable;
  logic [15:0]           pending_beam_enable;
  logic [15:0][10:0]     pending_base;
  logic [15:0][11:0]     pending_focus;
  logic [15:0][7:0]      pending_row;
  logic [15:0][7:0]      pending_col;

  mbf_commit_core u_commit (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .commit_request         (commit_request),
    .commit_clear           (commit_clear),
    .staging_reference      (staging_reference),
    .staging_element_enable (staging_element_enable),
    .staging_beam_enable    (staging_beam_enable),
    .staging_base           (staging_base),
    .staging_focus          (staging_focus),
    .staging_row            (staging_row),
    .staging_col            (staging_col),
    .commit_acknowledge     (commit_acknowledge),
    .counter_clear          (counter_clear),
    .pending_reference      (pending_reference),
    .pending_element_enable (pending_element_enable),
    .pending_beam_enable    (pending_beam_enable),
    .pending_base           (pending_base),
    .pending_focus          (pending_focus),
    .pending_row            (pending_row),
    .pending_col            (pending_col)
  );

  // SAMPLE MEMORY
  logic [15:0][13:0]     handoff_base_focus;
  logic [15:0][7:0]      handoff_row;
  logic [15:0][7:0]      handoff_col;
  logic [15:0]           handoff_beam_enable;
  logic [15:0][8:0]      handoff_line_count;
  logic [15:0]           handoff_valid;
  logic [15:0]           handoff_parity;
  logic [3:0][59:0]      window_data;
  logic [3:0][8:0]       window_start;
  logic [3:0]            window_enable;
  logic [7:0][5:0][19:0] hold_samples;
  logic [7:0][5:0][1:0]  hold_quarter;
  logic [7:0][5:0][2:0]  hold_beam;
  logic [7:0][5:0][1:0]  hold_column;
  logic [7:0][5:0]       hold_valid;
  logic                  miss_strobe;
  logic [7:0][5:0]       miss_increment;

  mbf_sample_memory #(.LANES(LANES)) u_memory (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .period_start           (period_start),
    .period_valid           (period_valid),
    .line_start             (line_start),
    .sample_index           (sample_index),
    .line_count             (line_count),
    .samples                (samples),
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
    .window_data            (window_data),
    .window_start           (window_start),
    .window_enable          (window_enable),
    .hold_samples           (hold_samples),
    .hold_quarter           (hold_quarter),
    .hold_beam              (hold_beam),
    .hold_column            (hold_column),
    .hold_valid             (hold_valid),
    .miss_strobe            (miss_strobe),
    .miss_increment         (miss_increment)
  );

  // MISS COUNTERS
  mbf_miss_counters u_counters (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .miss_strobe          (miss_strobe),
    .miss_increment       (miss_increment),
    .phase_slip           (phase_slip),
    .aligned              (aligned),
    .counter_clear        (counter_clear),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_count       (snapshot_count),
    .snapshot_phase_error (snapshot_phase_error),
    .snapshot_aligned     (snapshot_aligned)
  );

  // BEAM SCHEDULE
  // Bit d is period_start delayed by d cycles, high in cycle E+1+d. Beam j
  // loads its lane copies from bit 14+j, starts its accumulators at bit 18+j
  // and reaches the output registers from bit 26+j.
  localparam int LAST_TAP = 26 + BEAMS - 1;

  logic [LAST_TAP:1] schedule;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) schedule <= '0;
    else             schedule <= {schedule[LAST_TAP-1:1], period_start};
  end

  // LANES AND ACCUMULATORS
  // Lane pair 2s + l passes each window on from beam j to beam j+1. The chain output of the last
  // beam is left unused.
  // verilator lint_off UNUSEDSIGNAL
  logic [BEAMS-1:0][3:0][59:0] chain_data;
  logic [BEAMS-1:0][3:0][8:0]  chain_start;
  logic [BEAMS-1:0][3:0]       chain_enable;
  // verilator lint_on UNUSEDSIGNAL
  logic [BEAMS-1:0]       beam_period_valid;
  logic [BEAMS-1:0][15:0] sum_a;
  logic [BEAMS-1:0][15:0] sum_b;
  logic [BEAMS-1:0]       miss_a;
  logic [BEAMS-1:0]       miss_b;

  // Every lane and accumulator of a beam carries the same period valid flag,
  // and only the copy of lane 0 in subaperture A is used.
  for (genvar j = 0; j < BEAMS; j++) begin : g_beam
    logic [1:0][15:0] sum;
    logic [1:0]       miss;
    // verilator lint_off UNUSEDSIGNAL
    logic [1:0]       valid;
    // verilator lint_on UNUSEDSIGNAL

    for (genvar s = 0; s < 2; s++) begin : g_subaperture
      localparam int I = 8 * s + j;

      // verilator lint_off UNUSEDSIGNAL
      logic [1:0]       lane_valid;
      // verilator lint_on UNUSEDSIGNAL
      logic [1:0][11:0] term;
      logic [1:0]       term_miss;

      for (genvar l = 0; l < 2; l++) begin : g_lane
        localparam int P = 2 * s + l;

        logic [59:0] lane_window_data;
        logic [8:0]  lane_window_start;
        logic        lane_window_enable;

        if (j == 0) begin : g_stream
          assign lane_window_data   = window_data[P];
          assign lane_window_start  = window_start[P];
          assign lane_window_enable = window_enable[P];
        end else begin : g_chain
          assign lane_window_data   = chain_data[j-1][P];
          assign lane_window_start  = chain_start[j-1][P];
          assign lane_window_enable = chain_enable[j-1][P];
        end

        mbf_lane #(.LANE(l), .BEAM(j)) u_lane (
          .clk                 (clk_core),
          .rst_n               (core_rst_n),
          .scan_en             (scan_en),
          .load                (schedule[14+j]),
          .handoff_base_focus  (handoff_base_focus[I]),
          .handoff_row         (handoff_row[I]),
          .handoff_col         (handoff_col[I]),
          .handoff_beam_enable (handoff_beam_enable[I]),
          .handoff_line_count  (handoff_line_count[I]),
          .handoff_valid       (handoff_valid[I]),
          .handoff_parity      (handoff_parity[I]),
          .window_data         (lane_window_data),
          .window_start        (lane_window_start),
          .window_enable       (lane_window_enable),
          .chain_data          (chain_data[j][P]),
          .chain_start         (chain_start[j][P]),
          .chain_enable        (chain_enable[j][P]),
          .hold_samples        (hold_samples[4*s+2*l +: 2]),
          .hold_quarter        (hold_quarter[4*s+2*l +: 2]),
          .hold_beam           (hold_beam[4*s+2*l +: 2]),
          .hold_column         (hold_column[4*s+2*l +: 2]),
          .hold_valid          (hold_valid[4*s+2*l +: 2]),
          .period_valid        (lane_valid[l]),
          .term                (term[l]),
          .term_miss           (term_miss[l])
        );
      end

      mbf_beam_acc u_acc (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .start        (schedule[18+j]),
        .period_valid (lane_valid[0]),
        .term_0       (term[0]),
        .term_1       (term[1]),
        .miss_0       (term_miss[0]),
        .miss_1       (term_miss[1]),
        .sum          (sum[s]),
        .miss         (miss[s]),
        .valid        (valid[s])
      );
    end

    assign beam_period_valid[j] = valid[0];
    assign sum_a[j]             = sum[0];
    assign sum_b[j]             = sum[1];
    assign miss_a[j]            = miss[0];
    assign miss_b[j]            = miss[1];
  end

  // OUTPUT
  mbf_output_stage #(.BEAMS(BEAMS)) u_output (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .select     (schedule[26 +: BEAMS]),
    .valid      (beam_period_valid),
    .sum_a      (sum_a),
    .sum_b      (sum_b),
    .miss_a     (miss_a),
    .miss_b     (miss_b),
    .beam_valid (beam_valid),
    .beam_index (beam_index),
    .beam_miss  (beam_miss),
    .beam_a     (beam_a),
    .beam_b     (beam_b)
  );

endmodule
