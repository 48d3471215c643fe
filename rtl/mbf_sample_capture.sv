// Sample input registers and capture toggle on clk_smp.
module mbf_sample_capture (
  input  logic         clk,            // clk_smp
  input  logic         rst_n,          // synchronized clk_smp reset
  input  logic [319:0] smp_data,
  input  logic         smp_valid,
  output logic [319:0] capture_data,
  output logic         capture_valid,
  output logic         capture_toggle
);

  logic clear_stage;
  logic clear;

  // SYNCHRONOUS CLEAR
  // The synchronizer output asserts asynchronously, so it is retimed by two
  // plain flops before it may act as a clear. Capture then changes only at
  // clk_smp edges, which the core relies on.
  always_ff @(posedge clk) begin
    clear_stage <= ~rst_n;
    clear       <= clear_stage;
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (clear) begin
      capture_data   <= '0;
      capture_valid  <= 1'b0;
      capture_toggle <= 1'b0;
    end else begin
      capture_data   <= smp_data;
      capture_valid  <= smp_valid;
      capture_toggle <= ~capture_toggle;
    end
  end

endmodule
