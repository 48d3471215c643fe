// APB3 register slave with the staging registers and the pclk side of both handshakes.
module mbf_apb_regs #(
  parameter int LANES = 32
) (
  input  logic                  pclk,
  input  logic                  rst_n,                  // synchronized presetn
  input  logic                  scan_en,
  input  logic                  core_reset_n,           // rst_core_n through a pclk reset synchronizer

  // APB
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [11:0]           paddr,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // COMMIT HANDSHAKE
  output logic                  commit_request,
  output logic                  commit_clear,
  input  logic                  commit_acknowledge,     // clk_core

  // SNAPSHOT HANDSHAKE
  output logic                  snapshot_request,
  input  logic                  snapshot_acknowledge,   // clk_core
  input  logic [7:0][15:0]      snapshot_count,
  input  logic                  snapshot_phase_error,
  input  logic                  snapshot_aligned,

  // STAGING REGISTERS
  output logic [1:0][2:0]       staging_reference,
  output logic [31:0]           staging_element_enable,
  output logic [15:0]           staging_beam_enable,
  output logic [15:0][10:0]     staging_base,
  output logic [15:0][11:0]     staging_focus,
  output logic [15:0][7:0]      staging_row,
  output logic [15:0][7:0]      staging_col
);

  localparam int BEAMS = LANES / 4;

  localparam logic [11:0] ADDR_COMMIT         = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_REFERENCE      = 12'h008;
  localparam logic [11:0] ADDR_ELEMENT_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_BEAM_ENABLE    = 12'h010;
  localparam logic [11:0] ADDR_CORE_STATUS    = 12'h220;

  // existing beams of both subapertures, bit 8s + j
  localparam logic [15:0] BEAM_MASK = {2{8'((1 << BEAMS) - 1)}};

  // CORE RESET SEEN ON PCLK
  // The synchronizer output is used as data here, so two plain flops retime
  // its asynchronous assertion.
  logic core_reset_stage;
  logic core_reset;

  always_ff @(posedge pclk) begin
    core_reset_stage <= ~core_reset_n;
    core_reset       <= core_reset_stage;
  end

  // ACKNOWLEDGE SYNCHRONIZERS
  logic commit_acknowledge_sync;
  logic snapshot_acknowledge_sync;

  mbf_sync #(.WIDTH(2)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in ({snapshot_acknowledge, commit_acknowledge}),
    .sync_out ({snapshot_acknowledge_sync, commit_acknowledge_sync})
  );

  logic commit_busy;
  logic snapshot_ready;
  logic snapshot_idle;

  logic commit_wait;                 // a COMMIT write with GO waits for its acknowledge
  logic commit_kept;

  assign commit_busy    = commit_request || commit_acknowledge_sync;
  assign commit_kept    = commit_wait && commit_acknowledge_sync;
  assign snapshot_ready = snapshot_request && snapshot_acknowledge_sync;
  assign snapshot_idle  = !snapshot_request && !snapshot_acknowledge_sync;

  // ADDRESS DECODE
  logic       hit_commit;
  logic       commit_go;
  logic       hit_status;
  logic       hit_reference;
  logic       hit_element_enable;
  logic       hit_beam_enable;
  logic       hit_beam;
  logic       hit_miss_count;
  logic       hit_core_status;
  logic [3:0] beam;                  // i = 8s + j
  logic [1:0] beam_field;            // 0 BASE, 1 FOCUS, 2 STEER
  logic [2:0] bank;

  assign beam       = paddr[7:4];
  assign beam_field = paddr[3:2];
  assign bank       = paddr[4:2];

  assign hit_commit         = paddr == ADDR_COMMIT;
  assign commit_go          = hit_commit && pwdata[0];
  assign hit_status         = paddr == ADDR_STATUS;
  assign hit_reference      = paddr == ADDR_REFERENCE;
  assign hit_element_enable = paddr == ADDR_ELEMENT_ENABLE;
  assign hit_beam_enable    = paddr == ADDR_BEAM_ENABLE;
  assign hit_core_status    = paddr == ADDR_CORE_STATUS;
  assign hit_beam           = paddr[11:8] == 4'h1 && paddr[1:0] == 2'b00 && beam_field != 2'd3
                              && 32'(beam[2:0]) < BEAMS;
  assign hit_miss_count     = paddr[11:5] == 7'b0010000 && paddr[1:0] == 2'b00;

  logic staging_hit;
  logic snapshot_hit;
  logic mapped;

  assign staging_hit  = hit_reference || hit_element_enable || hit_beam_enable || hit_beam;
  assign snapshot_hit = hit_miss_count || hit_core_status;
  assign mapped       = hit_commit || hit_status || staging_hit || snapshot_hit;

  // ACCESS DECISION
  // An access is decided in its setup phase, or in its access phase while
  // pready is low. The second case covers waits and an access whose setup
  // phase passed while the internal reset was still active.
  logic access_done;
  logic must_wait;
  logic waited;                      // this access has waited on the core
  logic error;

  assign access_done = psel && penable && pready;

  // A COMMIT write with GO completes only once the core has kept the commit,
  // because the core reset may already act before pclk sees it.
  always_comb begin
    if (pwrite && commit_go)
      must_wait = !commit_kept;
    else if (pwrite)
      must_wait = (hit_commit || staging_hit) && commit_busy;
    else
      must_wait = snapshot_hit && !snapshot_ready;

    error = !mapped
         || (pwrite && (hit_status || snapshot_hit))
         || (core_reset && (pwrite ? hit_commit : snapshot_hit))
         || (core_reset && (must_wait || waited));
  end

  // A core reset can end a wait by dropping the acknowledge in the same edge
  // that pclk sees the reset, so an access that waited checks the reset again.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n)
      waited <= 1'b0;
    else if (access_done)
      waited <= 1'b0;
    else if (psel && must_wait)
      waited <= 1'b1;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_status)         read_value[1:0]  = {core_reset, commit_busy};
    if (hit_reference)      read_value[6:0]  = {staging_reference[1], 1'b0, staging_reference[0]};
    if (hit_element_enable) read_value       = staging_element_enable;
    if (hit_beam_enable)    read_value[15:0] = staging_beam_enable;
    if (hit_beam) begin
      case (beam_field)
        2'd0:    read_value[10:0] = staging_base[beam];
        2'd1:    read_value[11:0] = staging_focus[beam];
        default: read_value[15:0] = {staging_col[beam], staging_row[beam]};
      endcase
    end
    if (hit_miss_count)     read_value[15:0] = snapshot_count[bank];
    if (hit_core_status)    read_value[1:0]  = {snapshot_aligned, snapshot_phase_error};
  end

  // RESPONSE
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (psel && !access_done && (error || !must_wait)) begin
      pready  <= 1'b1;
      pslverr <= error;
      prdata  <= (error || pwrite) ? '0 : read_value;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end
  end

  logic write_done;

  assign write_done = access_done && pwrite && !pslverr;

  // COMMIT REQUEST
  // The request rises while the COMMIT write waits. A core reset drops it, so
  // the commit is lost, the write ends with pslverr and COMMIT_BUSY falls once
  // the acknowledge is low.
  logic commit_start;

  assign commit_start = psel && !access_done && pwrite && commit_go && !commit_busy && !commit_wait
                        && !error;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      commit_clear   <= 1'b0;
    end else if (core_reset) begin
      commit_request <= 1'b0;
    end else if (commit_start) begin
      commit_request <= 1'b1;
      commit_clear   <= pwdata[1];
    end else if (commit_acknowledge_sync) begin
      commit_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n)
      commit_wait <= 1'b0;
    else if (access_done)
      commit_wait <= 1'b0;
    else if (commit_start)
      commit_wait <= 1'b1;
  end

  // SNAPSHOT REQUEST
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n)
      snapshot_request <= 1'b0;
    else if (core_reset || snapshot_ready)
      snapshot_request <= 1'b0;
    else if (psel && !access_done && !pwrite && snapshot_hit && snapshot_idle)
      snapshot_request <= 1'b1;
  end

  // STAGING REGISTERS
  logic reference_clk;
  logic element_enable_clk;
  logic beam_enable_clk;

  mbf_clock_gate u_reference_gate (
    .clk         (pclk),
    .enable      (write_done && hit_reference),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  mbf_clock_gate u_element_enable_gate (
    .clk         (pclk),
    .enable      (write_done && hit_element_enable),
    .test_enable (scan_en),
    .gated_clk   (element_enable_clk)
  );

  mbf_clock_gate u_beam_enable_gate (
    .clk         (pclk),
    .enable      (write_done && hit_beam_enable),
    .test_enable (scan_en),
    .gated_clk   (beam_enable_clk)
  );

  // A reference naming a beam that does not exist is stored as beam 0.
  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_reference <= '0;
    end else begin
      staging_reference[0] <= 32'(pwdata[2:0]) < BEAMS ? pwdata[2:0] : 3'd0;
      staging_reference[1] <= 32'(pwdata[6:4]) < BEAMS ? pwdata[6:4] : 3'd0;
    end
  end

  always_ff @(posedge element_enable_clk or negedge rst_n) begin
    if (!rst_n) staging_element_enable <= '0;
    else        staging_element_enable <= pwdata;
  end

  always_ff @(posedge beam_enable_clk or negedge rst_n) begin
    if (!rst_n) staging_beam_enable <= '0;
    else        staging_beam_enable <= pwdata[15:0] & BEAM_MASK;
  end

  for (genvar i = 0; i < 16; i++) begin : g_beam
    if (i % 8 < BEAMS) begin : g_present
      logic        base_clk;
      logic        focus_clk;
      logic        steer_clk;
      logic        selected;
      logic [10:0] base;
      logic [11:0] focus;
      logic [7:0]  row;
      logic [7:0]  col;

      assign selected = write_done && hit_beam && beam == 4'(i);

      mbf_clock_gate u_base_gate (
        .clk         (pclk),
        .enable      (selected && beam_field == 2'd0),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
      );

      mbf_clock_gate u_focus_gate (
        .clk         (pclk),
        .enable      (selected && beam_field == 2'd1),
        .test_enable (scan_en),
        .gated_clk   (focus_clk)
      );

      mbf_clock_gate u_steer_gate (
        .clk         (pclk),
        .enable      (selected && beam_field == 2'd2),
        .test_enable (scan_en),
        .gated_clk   (steer_clk)
      );

      always_ff @(posedge base_clk or negedge rst_n) begin
        if (!rst_n) base <= '0;
        else        base <= pwdata[10:0];
      end

      always_ff @(posedge focus_clk or negedge rst_n) begin
        if (!rst_n) focus <= '0;
        else        focus <= pwdata[11:0];
      end

      always_ff @(posedge steer_clk or negedge rst_n) begin
        if (!rst_n) begin
          row <= '0;
          col <= '0;
        end else begin
          row <= pwdata[7:0];
          col <= pwdata[15:8];
        end
      end

      assign staging_base[i]  = base;
      assign staging_focus[i] = focus;
      assign staging_row[i]   = row;
      assign staging_col[i]   = col;
    end else begin : g_absent
      assign staging_base[i]  = '0;
      assign staging_focus[i] = '0;
      assign staging_row[i]   = '0;
      assign staging_col[i]   = '0;
    end
  end

endmodule
