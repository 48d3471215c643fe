// Transfer of each sample period from the capture registers into the core.
module mbf_sample_transfer (
  input  logic         clk,             // clk_core
  input  logic         rst_n,
  input  logic         scan_en,

  // capture registers, timed as a related-clock path
  input  logic [319:0] capture_data,
  input  logic         capture_valid,
  input  logic         capture_toggle,

  output logic         period_start,    // high in cycle E+1
  output logic         period_valid,
  output logic         line_start,
  output logic [8:0]   sample_index,
  output logic [8:0]   line_count,
  output logic [319:0] samples,
  output logic         aligned,
  output logic         phase_slip       // toggle change at a nonzero phase
);

  // PHASE DETECTION
  logic       toggle_previous;
  logic       toggle_primed;             // toggle_previous holds a real sample
  logic [2:0] phase;                     // phase of the coming edge
  logic       toggle_changed;
  logic       running;
  logic       transfer;
  logic       valid_now;

  assign toggle_changed = toggle_primed && (capture_toggle != toggle_previous);
  assign running        = aligned || toggle_changed;
  assign transfer       = running && phase == 3'd0;
  assign valid_now      = toggle_changed && capture_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous <= 1'b0;
      toggle_primed   <= 1'b0;
      aligned         <= 1'b0;
      phase           <= 3'd0;
      phase_slip      <= 1'b0;
    end else begin
      toggle_previous <= capture_toggle;
      toggle_primed   <= 1'b1;
      if (toggle_changed) aligned <= 1'b1;
      if (running) phase <= phase + 3'd1;
      phase_slip      <= aligned && phase != 3'd0 && toggle_changed;
    end
  end

  // PERIOD REGISTERS
  logic period_clk;
  logic in_line;

  mbf_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) period_start <= 1'b0;
    else        period_start <= transfer;
  end

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_valid <= 1'b0;
      line_start   <= 1'b0;
      in_line      <= 1'b0;
      sample_index <= '0;
      line_count   <= '0;
    end else begin
      period_valid <= valid_now;
      line_start   <= valid_now && !in_line;
      in_line      <= valid_now;
      sample_index <= aligned ? sample_index + 9'd1 : 9'd0;
      if (!valid_now || !in_line)
        line_count <= '0;
      else if (line_count != 9'd511)
        line_count <= line_count + 9'd1;
    end
  end

  // SAMPLES
  // Only valid periods load the sample register, and the zeroing of invalid
  // periods sits behind it. The capture path from clk_smp then carries no
  // 320-way fanout of the toggle comparison.
  logic         sample_clk;
  logic [319:0] sample_data;

  mbf_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (transfer && valid_now),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) sample_data <= '0;
    else        sample_data <= capture_data;
  end

  assign samples = period_valid ? sample_data : '0;

endmodule
