// Sample bank of one row: SRAM frame, shared window output and spare holds.
module mbf_bank #(
  parameter bit LATE_FRAME = 1'b0        // rows 1 and 3, frame starts at E+17 instead of E+13
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 period_start,
  input  logic [7:0]           sample_index,
  input  logic [39:0]          samples,

  input  logic [3:0][8:0]      shared_start,    // held from E+3 to E+11
  input  logic [3:0][5:0]      shared_window,
  input  logic [3:0]           shared_enable,

  input  logic [2:0]           grant_valid,     // held from E+12 to E+20
  input  logic [2:0][5:0]      grant_window,
  input  logic [2:0][1:0]      grant_column,
  input  logic [2:0][2:0]      grant_offset,
  input  logic [2:0][1:0]      grant_quarter,
  input  logic [2:0][2:0]      grant_beam,
  input  logic                 grant_parity,

  output logic                 window_load,     // window of one column leaves this cycle
  output logic [59:0]          window_data,
  output logic [8:0]           window_start,
  output logic                 window_enable,

  output logic [5:0][19:0]     hold_samples,
  output logic [5:0][1:0]      hold_quarter,
  output logic [5:0][2:0]      hold_beam,
  output logic [5:0][1:0]      hold_column,
  output logic [5:0]           hold_valid
);

  typedef struct packed {
    logic       valid;
    logic       parity;
    logic [2:0] beam;
    logic [1:0] column;
    logic [2:0] offset;
    logic [1:0] quarter;
  } spare_tag_t;

  // FRAME SEQUENCER
  // frame_slot[t] is high in the cycle before the SRAM edge F+t of slot t. Cycle E+2 is slot 6
  // of the early frame and slot 2 of the late one.

  localparam logic [7:0] SLOT_AT_START = LATE_FRAME ? 8'b0000_0100 : 8'b0100_0000;
  localparam int         STAGE_SLOT    = LATE_FRAME ? 2 : 6;   // cycle E+10
  localparam int         CAPTURE_SLOT  = LATE_FRAME ? 0 : 4;   // cycle E+8

  logic [7:0] frame_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_slot <= '0;
    else if (period_start)
      frame_slot <= SLOT_AT_START;
    else
      frame_slot <= {frame_slot[6:0], frame_slot[7]};
  end

  // SHARED WINDOW SETUP
  // The request pass reloads its windows at E+11, before this frame has read them, so they are
  // staged at E+11 and copied again at F-1 to last until the window register of column 3.

  logic       stage_clk;
  logic       frame_clk;
  logic [8:0] staged_start [4];
  logic [5:0] staged_window [4];
  logic [3:0] staged_enable;
  logic [8:0] frame_start [4];
  logic [5:0] frame_window [4];
  logic [3:0] frame_enable;

  mbf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (frame_slot[STAGE_SLOT]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  mbf_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_slot[7]),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_start  <= '{default: '0};
      staged_window <= '{default: '0};
      staged_enable <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        staged_start[c]  <= shared_start[c];
        staged_window[c] <= shared_window[c];
      end
      staged_enable <= shared_enable;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start  <= '{default: '0};
      frame_window <= '{default: '0};
      frame_enable <= '0;
    end else begin
      frame_start  <= staged_start;
      frame_window <= staged_window;
      frame_enable <= staged_enable;
    end
  end

  // SPARE GRANTS

  spare_tag_t grant_tag [3];
  logic [7:0] grant_address [3];
  logic       slot6_valid;
  logic [7:0] slot6_address;
  spare_tag_t slot6_tag;

  for (genvar k = 0; k < 3; k++) begin : g_grant
    assign grant_tag[k] = '{valid: grant_valid[k], parity: grant_parity, beam: grant_beam[k],
                            column: grant_column[k], offset: grant_offset[k],
                            quarter: grant_quarter[k]};
    assign grant_address[k] = {grant_column[k], grant_window[k]};
  end

  // The grants are replaced at E+20, before slot 6 of the late frame at E+23, so the late
  // frame keeps its own copy of that slot's grant from F-1.
  if (LATE_FRAME) begin : g_slot6_copy
    spare_tag_t copy_tag;
    logic [7:0] copy_address;

    always_ff @(posedge frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_tag     <= '0;
        copy_address <= '0;
      end else begin
        copy_tag     <= grant_tag[2];
        copy_address <= grant_address[2];
      end
    end

    assign slot6_tag     = copy_tag;
    assign slot6_address = copy_address;
  end else begin : g_direct
    assign slot6_tag     = grant_tag[2];
    assign slot6_address = grant_address[2];
  end

  assign slot6_valid = slot6_tag.valid;

  // SRAM ACCESS
  // Address and enables come from registers through one level of one-hot selection.

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [7:0]  write_address;
  logic [59:0] write_data;
  logic [59:0] ram_data;

  always_comb begin
    ram_enable  = (frame_slot[0] & grant_valid[0]) | (frame_slot[1] & grant_valid[1])
                | (|frame_slot[5:2]) | (frame_slot[6] & slot6_valid) | frame_slot[7];
    ram_write   = frame_slot[7];
    ram_address = ({8{frame_slot[0]}} & grant_address[0])
                | ({8{frame_slot[1]}} & grant_address[1])
                | ({8{frame_slot[6]}} & slot6_address)
                | ({8{frame_slot[7]}} & write_address);
    for (int c = 0; c < 4; c++)
      ram_address = ram_address | ({8{frame_slot[2+c]}} & {2'(c), frame_window[c]});
  end

  mbf_bank_ram u_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (ram_data)
  );

  mbf_write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture       (frame_slot[CAPTURE_SLOT]),
    .shift         (frame_slot[7]),
    .sample_index  (sample_index),
    .samples       (samples),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // READ REGISTER AND SPARE TAGS
  // The macro takes up to 5.46 ns from clock to data at the slow corner, so its output goes
  // straight into the read register. The spare tag of a slot travels beside its read.

  logic [59:0] read_data;
  spare_tag_t  slot_tag;
  spare_tag_t  read_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      slot_tag  <= '0;
      read_tag  <= '0;
    end else begin
      read_data <= ram_data;
      slot_tag  <= ({$bits(spare_tag_t){frame_slot[0]}} & grant_tag[0])
                 | ({$bits(spare_tag_t){frame_slot[1]}} & grant_tag[1])
                 | ({$bits(spare_tag_t){frame_slot[6]}} & slot6_tag);
      read_tag  <= slot_tag;
    end
  end

  // SHARED WINDOW OUTPUT
  // Column c leaves in the cycle before F+4+c, straight from the read register. A shared window
  // that starts at a_L = 5 ends with sample n, which slot 7 of this frame writes only after the
  // shared reads, so that word is taken from the write buffer, which holds it from F-1.

  logic [3:0] window_column;              // one-hot, column leaving this cycle
  logic       forward;

  assign window_column = frame_slot[7:4];
  assign window_load   = |window_column;

  always_comb begin
    forward       = 1'b0;
    window_start  = '0;
    window_enable = 1'b0;
    for (int c = 0; c < 4; c++) begin
      forward       = forward | (window_column[c] & (frame_start[c] == 9'd5));
      window_start  = window_start | ({9{window_column[c]}} & frame_start[c]);
      window_enable = window_enable | (window_column[c] & frame_enable[c]);
    end
  end

  assign window_data = forward ? write_data : read_data;

  // SPARE HOLDS
  // Hold 2*slot + parity loads two cycles after its slot in every period of that parity, with
  // valid low when the slot had no grant.

  localparam int HOLD_SLOT [3] = '{2, 3, 0};   // load cycle of slots 0, 1 and 6

  logic [19:0] read_pair;

  assign read_pair = read_data[10*read_tag.offset +: 20];

  for (genvar h = 0; h < 6; h++) begin : g_hold
    logic        hold_clk;
    logic [19:0] samples_q;
    logic [1:0]  quarter_q;
    logic [2:0]  beam_q;
    logic [1:0]  column_q;
    logic        valid_q;

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (frame_slot[HOLD_SLOT[h/2]] & (read_tag.parity == 1'(h % 2))),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        samples_q <= '0;
        quarter_q <= '0;
        beam_q    <= '0;
        column_q  <= '0;
        valid_q   <= 1'b0;
      end else begin
        samples_q <= read_pair;
        quarter_q <= read_tag.quarter;
        beam_q    <= read_tag.beam;
        column_q  <= read_tag.column;
        valid_q   <= read_tag.valid;
      end
    end

    assign hold_samples[h] = samples_q;
    assign hold_quarter[h] = quarter_q;
    assign hold_beam[h]    = beam_q;
    assign hold_column[h]  = column_q;
    assign hold_valid[h]   = valid_q;
  end

endmodule
