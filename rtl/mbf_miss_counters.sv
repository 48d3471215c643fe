// Per-bank miss counters, phase error flag and their snapshot for APB reads.
module mbf_miss_counters (
  input  logic                clk,                    // clk_core
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                miss_strobe,
  input  logic [7:0][5:0]     miss_increment,
  input  logic                phase_slip,
  input  logic                aligned,
  input  logic                counter_clear,

  input  logic                snapshot_request,       // pclk
  output logic                snapshot_acknowledge,
  output logic [7:0][15:0]    snapshot_count,
  output logic                snapshot_phase_error,
  output logic                snapshot_aligned
);

  // COUNTERS
  logic [7:0][15:0] count;
  logic             count_clk;

  mbf_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (miss_strobe || counter_clear),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Misses that arrive in the clearing cycle are counted after the clear.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        logic [16:0] total;
        total = (counter_clear ? 17'd0 : {1'b0, count[b]})
              + (miss_strobe ? {11'd0, miss_increment[b]} : 17'd0);
        count[b] <= total[16] ? 16'hFFFF : total[15:0];
      end
    end
  end

  // PHASE ERROR
  logic phase_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) phase_error <= 1'b0;
    else        phase_error <= (phase_error && !counter_clear) || phase_slip;
  end

  // SNAPSHOT HANDSHAKE
  // The snapshot loads on the first cycle of the synchronized request and the
  // acknowledge follows a cycle later, so the data is settled before pclk can
  // see the acknowledge.
  logic request_sync;
  logic snapshot_taken;
  logic snapshot_clk;

  mbf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snapshot_request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_taken       <= 1'b0;
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_taken       <= request_sync;
      snapshot_acknowledge <= snapshot_taken && request_sync;
    end
  end

  mbf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (request_sync && !snapshot_taken),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // The snapshot has no reset. pclk may still read it for two edges after the
  // core reset falls, so it must hold the values loaded before the acknowledge.
  always_ff @(posedge snapshot_clk) begin
    snapshot_count       <= count;
    snapshot_phase_error <= phase_error;
    snapshot_aligned     <= aligned;
  end

endmodule
