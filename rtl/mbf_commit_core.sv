// Core side of the steering commit: capture set, four-cycle check and pending set.
module mbf_commit_core (
  input  logic                  clk,                    // clk_core
  input  logic                  rst_n,
  input  logic                  scan_en,

  // pclk side, stable while the request is high
  input  logic                  commit_request,
  input  logic                  commit_clear,
  input  logic [1:0][2:0]       staging_reference,
  input  logic [31:0]           staging_element_enable,
  input  logic [15:0]           staging_beam_enable,
  input  logic [15:0][10:0]     staging_base,
  input  logic [15:0][11:0]     staging_focus,
  input  logic [15:0][7:0]      staging_row,
  input  logic [15:0][7:0]      staging_col,

  output logic                  commit_acknowledge,
  output logic                  counter_clear,          // one-cycle pulse

  output logic [1:0][2:0]       pending_reference,
  output logic [31:0]           pending_element_enable,
  output logic [15:0]           pending_beam_enable,
  output logic [15:0][10:0]     pending_base,
  output logic [15:0][11:0]     pending_focus,
  output logic [15:0][7:0]      pending_row,
  output logic [15:0][7:0]      pending_col
);

  logic request_sync;

  mbf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (commit_request),
    .sync_out (request_sync)
  );

  // CHECK SEQUENCE
  // The copy is kept only if the request is still high four cycles later.
  // A presetn that tore the copy has dropped the request by then, so the
  // pending set is never loaded from a half-reset staging set.
  logic [2:0] check_count;               // nonzero while a copy waits
  logic       copy;
  logic       check;
  logic       keep;

  assign copy  = request_sync && !commit_acknowledge && check_count == 3'd0;
  assign check = check_count == 3'd4;
  assign keep  = check && request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_count        <= '0;
      commit_acknowledge <= 1'b0;
    end else begin
      if (copy)
        check_count <= 3'd1;
      else if (check)
        check_count <= 3'd0;
      else if (check_count != 3'd0)
        check_count <= check_count + 3'd1;

      if (keep)
        commit_acknowledge <= 1'b1;
      else if (!request_sync)
        commit_acknowledge <= 1'b0;
    end
  end

  // CAPTURE SET
  logic                  capture_clk;
  logic                  capture_clear;
  logic [1:0][2:0]       capture_reference;
  logic [31:0]           capture_element_enable;
  logic [15:0]           capture_beam_enable;
  logic [15:0][10:0]     capture_base;
  logic [15:0][11:0]     capture_focus;
  logic [15:0][7:0]      capture_row;
  logic [15:0][7:0]      capture_col;

  mbf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_clear          <= commit_clear;
    capture_reference      <= staging_reference;
    capture_element_enable <= staging_element_enable;
    capture_beam_enable    <= staging_beam_enable;
    capture_base           <= staging_base;
    capture_focus          <= staging_focus;
    capture_row            <= staging_row;
    capture_col            <= staging_col;
  end

  // PENDING SET
  logic pending_clk;

  mbf_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_reference      <= '0;
      pending_element_enable <= '0;
      pending_beam_enable    <= '0;
      pending_base           <= '0;
      pending_focus          <= '0;
      pending_row            <= '0;
      pending_col            <= '0;
    end else begin
      pending_reference      <= capture_reference;
      pending_element_enable <= capture_element_enable;
      pending_beam_enable    <= capture_beam_enable;
      pending_base           <= capture_base;
      pending_focus          <= capture_focus;
      pending_row            <= capture_row;
      pending_col            <= capture_col;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) counter_clear <= 1'b0;
    else        counter_clear <= keep && capture_clear;
  end

endmodule
