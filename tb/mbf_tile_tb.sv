`timescale 1ns/1ps

module mbf_tile_tb;

  // PORTS
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_smp;
  logic         rst_smp_n;
  logic [319:0] smp_data;
  logic         smp_valid;
  logic         beam_valid;
  logic [2:0]   beam_index;
  logic [1:0]   beam_miss;
  logic [15:0]  beam_a;
  logic [15:0]  beam_b;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mbf_tile dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .beam_valid (beam_valid),
    .beam_index (beam_index),
    .beam_miss  (beam_miss),
    .beam_a     (beam_a),
    .beam_b     (beam_b),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] COMMIT         = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] REFERENCE      = 12'h008;
  localparam logic [11:0] ELEMENT_ENABLE = 12'h00C;
  localparam logic [11:0] BEAM_ENABLE    = 12'h010;
  localparam logic [11:0] BASE           = 12'h100;
  localparam logic [11:0] MISS_COUNT     = 12'h200;
  localparam logic [11:0] CORE_STATUS    = 12'h220;

  // Control word of a period, written by model/gen_cases.py
  localparam int ACTION_CORE_ASSERT  = 1;
  localparam int ACTION_CORE_RELEASE = 2;
  localparam int ACTION_SMP_ASSERT   = 3;
  localparam int ACTION_SMP_RELEASE  = 4;
  localparam int ACTION_SMP_LENGTH   = 5;

  localparam int EVENT_STAGE    = 1;
  localparam int EVENT_GO       = 2;
  localparam int EVENT_GO_CLEAR = 3;
  localparam int EVENT_WAIT     = 4;
  localparam int EVENT_CHECK    = 5;
  localparam int EVENT_MARK     = 6;
  localparam int EVENT_GO_STAGE = 7;

  localparam int MAX_PERIODS = 4096;
  localparam int MAX_SETS    = 32;
  localparam int MAX_CHECKS  = 64;
  localparam int RING        = 64;
  localparam int APB_TIMEOUT = 400;       // pclk cycles
  localparam int MAX_REPORTS = 30;

  // Resets that the bench pulls itself
  localparam int CORE_RESET_HOLD = 40;    // clk_core cycles
  localparam int COMMIT_LEADS    = 8;
  localparam int CUT_DELAYS      = 41;

  // TEST DATA
  logic [351:0] stimulus [MAX_PERIODS];
  logic [271:0] expected [MAX_PERIODS];
  logic [31:0]  steering [MAX_SETS * 64];
  logic [143:0] checks   [MAX_CHECKS];
  logic [31:0]  info     [4];
  string        test;
  real          period_ns;
  int           periods;
  logic         loaded;

  initial begin
    loaded = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    foreach (stimulus[p]) stimulus[p] = '0;
    foreach (expected[p]) expected[p] = '0;
    foreach (steering[i]) steering[i] = '0;
    foreach (checks[i]) checks[i] = '0;
    foreach (info[i]) info[i] = '0;
    $readmemh({"tests/cases/", test, "_info.hex"}, info);
    $readmemh({"tests/cases/", test, "_stim.hex"}, stimulus);
    $readmemh({"tests/cases/", test, "_expect.hex"}, expected);
    $readmemh({"tests/cases/", test, "_steer.hex"}, steering);
    $readmemh({"tests/cases/", test, "_check.hex"}, checks);
    periods = int'(info[0]);
    if (periods == 0 || periods > MAX_PERIODS || int'(info[1]) > MAX_SETS || int'(info[2]) > MAX_CHECKS) begin
      $display("BENCH FAIL no usable test data for +test=%s", test);
      $finish;
    end
    $display("test %s: %0d periods, clk_core %.3f ns", test, periods, period_ns);
    loaded = 1'b1;
  end

  // ERRORS
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("BENCH FAIL at %.1f ns: %s", $realtime, message);
  endfunction

  // WATCHDOG
  initial begin
    real limit;
    wait (loaded);
    limit = (periods + 400) * 8.0 * period_ns * 1.5 + 20000.0;
    #(limit);
    $display("BENCH FAIL watchdog after %.0f ns, period %0d of %0d", limit, period, periods);
    $finish;
  end

  // EXPECTED OUTPUT SCHEDULE
  logic [37:0] ring_beam [RING];          // {valid, index, miss, b, a}
  int          ring_period [RING];
  int          core_edge;                 // rising edges of clk_core so far
  int          period;                    // last period captured
  int          smp_count;
  int          smp_length;
  logic        checking;
  logic        previous_valid;
  logic        commit_open;               // GO written, COMMIT_BUSY not yet seen low
  int          commit_events;             // commit steps posted and not yet done
  int          action;
  int          action_phase;
  int          capture_edges[$];
  int          latency_worst;
  longint      line_cycles;
  longint      line_beams;

  function automatic void clear_schedule();
    foreach (ring_beam[i]) ring_beam[i] = '0;
    capture_edges.delete();
  endfunction

  function automatic void assert_core_reset();
    rst_core_n = 1'b0;
    clear_schedule();
  endfunction

  // APB EVENT QUEUE
  int events_posted;
  int events_taken;
  int event_code   [$];
  int event_arg    [$];
  int event_period [$];

  // A period is captured on this clk_smp edge
  function automatic void capture();
    logic [31:0]  control;
    logic [271:0] beams;
    int           code;

    period++;
    control = (period < periods) ? stimulus[period][351:320] : 32'h0;
    beams = (period < periods) ? expected[period] : '0;

    if (control[1]) begin
      if (!previous_valid && (commit_open || commit_events != 0))
        fail($sformatf("commit still open at the line start of period %0d", period));
      for (int j = 0; j < 8; j++) begin
        ring_beam[(core_edge + 28 + j) % RING] = {1'b1, 3'(j), beams[34 * j + 32 +: 2], beams[34 * j +: 32]};
        ring_period[(core_edge + 28 + j) % RING] = period;
      end
      capture_edges.push_back(core_edge);
      line_cycles += 8;
    end
    previous_valid = control[1];

    smp_length = (int'(control[7:4]) == ACTION_SMP_LENGTH) ? int'(control[31:24]) : 8;
    action = int'(control[7:4]);
    action_phase = int'(control[10:8]);

    code = int'(control[15:12]);
    if (code != 0) begin
      event_code.push_back(code);
      event_arg.push_back(int'(control[23:16]));
      event_period.push_back(period);
      events_posted++;
      if (code != EVENT_CHECK && code != EVENT_MARK) commit_events++;
    end
  endfunction

  // A random start can leave an internal reset net low, and then it never falls. So every
  // reset is released and asserted once more before the stimulus releases it for good.
  function automatic void power_up_pulses();
    case (core_edge)
      2:  begin rst_core_n = 1'b1; rst_smp_n = 1'b1; end
      6:  assert_core_reset();
      27: rst_smp_n = 1'b0;
      default: ;
    endcase
  endfunction

  // Resets that the stimulus asks for, a quarter cycle after a core edge
  function automatic void act();
    if (smp_count != action_phase) return;
    case (action)
      ACTION_CORE_ASSERT:  assert_core_reset();
      ACTION_CORE_RELEASE: rst_core_n = 1'b1;
      ACTION_SMP_ASSERT:   rst_smp_n = 1'b0;
      ACTION_SMP_RELEASE:  rst_smp_n = 1'b1;
      default: ;
    endcase
    action = 0;
  endfunction

  function automatic void check_outputs();
    logic [37:0] want;
    logic [37:0] seen;
    int          slot;

    slot = core_edge % RING;
    want = ring_beam[slot];
    ring_beam[slot] = '0;
    if (!checking) return;
    if (!rst_core_n) want = '0;
    seen = {beam_valid, beam_index, beam_miss, beam_b, beam_a};
    if (seen !== want) begin
      if (want[37])
        fail($sformatf("core edge %0d, period %0d beam %0d: valid %b miss %b a %0d b %0d, expected valid 1 miss %b a %0d b %0d",
                       core_edge, ring_period[slot], want[36:34], beam_valid, beam_miss, $signed(beam_a),
                       $signed(beam_b), want[33:32], $signed(want[15:0]), $signed(want[31:16])));
      else
        fail($sformatf("core edge %0d: outputs valid %b index %0d miss %b a %0d b %0d, expected all zero",
                       core_edge, beam_valid, beam_index, beam_miss, $signed(beam_a), $signed(beam_b)));
    end

    // Figures measured at the ports
    if (want[37] && seen == want) line_beams++;
    if (beam_valid && beam_index == 3'd7 && capture_edges.size() > 0) begin
      int latency;
      latency = core_edge - (capture_edges.pop_front() + 13);
      if (latency > latency_worst) latency_worst = latency;
    end
  endfunction

  // CLOCKS
  // clk_smp is made in the same process as clk_core, so both rise in one time step.
  initial begin
    real quarter;
    clk_core = 1'b0;
    clk_smp = 1'b0;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    smp_data = '0;
    smp_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_edge = 0;
    period = -1;
    smp_count = 7;
    smp_length = 8;
    checking = 1'b0;
    previous_valid = 1'b0;
    commit_open = 1'b0;
    commit_events = 0;
    action = 0;
    action_phase = 0;
    latency_worst = 0;
    line_cycles = 0;
    line_beams = 0;
    errors = 0;
    events_posted = 0;
    clear_schedule();
    wait (loaded);
    quarter = period_ns / 4.0;
    smp_data = stimulus[0][319:0];
    smp_valid = stimulus[0][320];
    #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    #(2.0 * quarter - 1.0);

    forever begin
      core_edge++;
      smp_count++;
      if (smp_count == smp_length) begin
        smp_count = 0;
        clk_smp = 1'b1;
      end else if (smp_count == 4) begin
        clk_smp = 1'b0;
      end
      clk_core = 1'b1;
      if (smp_count == 0) capture();
      if (core_edge == 8) checking = 1'b1;

      #(quarter);
      power_up_pulses();
      act();

      #(quarter);
      clk_core = 1'b0;
      check_outputs();
      if (smp_count == 2) begin
        if (period + 1 < periods) begin
          smp_data = stimulus[period + 1][319:0];
          smp_valid = stimulus[period + 1][320];
        end else begin
          smp_data = '0;
          smp_valid = 1'b0;
        end
      end
      #(2.0 * quarter);
    end
  end

  initial begin
    pclk = 1'b0;
    #13.7;
    forever #20 pclk = ~pclk;
  end

  // APB
  logic [31:0] shadow [64];               // staging registers as the bench wrote them
  logic [31:0] last_counts [8];
  int          total_misses;
  logic        apb_busy;
  logic        apb_checking;

  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // Starts in the cycle after a pclk edge and returns one step after the completing edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h never completes", write ? "write" : "read", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    if (error && read_data != 0) fail($sformatf("read data 0x%08h with PSLVERR at 0x%03h", read_data, address));
    @(posedge pclk);
    #1;
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic want_error,
                           output int waits);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error, waits);
    if (error !== want_error)
      fail($sformatf("write 0x%08h to 0x%03h: PSLVERR %b, expected %b", data, address, error, want_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic want_error,
                          output int waits);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error, waits);
    if (error !== want_error)
      fail($sformatf("read of 0x%03h: PSLVERR %b, expected %b", address, error, want_error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    int          waits;
    apb_read(address, data, 1'b0, waits);
    if (data !== want) fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, address, want));
    if (waits != 0) fail($sformatf("%s: read of 0x%03h took %0d wait states", what, address, waits));
  endtask

  function automatic logic [11:0] slot_address(int slot);
    case (slot)
      0: return REFERENCE;
      1: return ELEMENT_ENABLE;
      2: return BEAM_ENABLE;
      default: return BASE + 12'(16 * (slot % 16) + 4 * (slot / 16 - 1));
    endcase
  endfunction

  function automatic logic [31:0] slot_mask(int slot);
    case (slot / 16)
      0: return (slot == 0) ? 32'h77 : (slot == 1) ? 32'hFFFF_FFFF : 32'hFFFF;
      1: return 32'h7FF;
      2: return 32'hFFF;
      default: return 32'hFFFF;
    endcase
  endfunction

  function automatic logic slot_used(int slot);
    return slot < 3 || slot >= 16;
  endfunction

  task automatic wait_core_ready();
    logic [31:0] data;
    int          waits;
    for (int poll = 0; poll < 50; poll++) begin
      apb_read(STATUS, data, 1'b0, waits);
      if (!data[1]) return;
    end
    fail("STATUS.CORE_RESET stays high");
  endtask

  task automatic wait_commit();
    logic [31:0] data;
    int          waits;
    for (int poll = 0; poll < 50; poll++) begin
      apb_read(STATUS, data, 1'b0, waits);
      if (!data[0]) begin
        commit_open = 1'b0;
        return;
      end
    end
    fail("STATUS.COMMIT_BUSY stays high");
  endtask

  // Writes the registers of a set that differ from the staging registers
  task automatic stage(int number, logic after_go);
    logic first;
    int   waits;
    first = 1'b1;
    for (int slot = 0; slot < 64; slot++) begin
      logic [31:0] value;
      if (!slot_used(slot)) continue;
      value = steering[64 * number + slot];
      if (value === shadow[slot]) continue;
      apb_write(slot_address(slot), value, 1'b0, waits);
      if (first && after_go && waits == 0) fail("staging write right after GO took no wait state");
      if (!(first && after_go) && waits != 0)
        fail($sformatf("staging write to 0x%03h took %0d wait states", slot_address(slot), waits));
      shadow[slot] = value;
      first = 1'b0;
    end
  endtask

  task automatic go(logic clear);
    int waits;
    wait_core_ready();
    apb_write(COMMIT, clear ? 32'h3 : 32'h1, 1'b0, waits);
    commit_open = 1'b1;
  endtask

  task automatic check_counters(int number, int since);
    logic [31:0] data;
    int          waits;
    int          window;
    total_misses = 0;
    for (int b = 0; b < 8; b++) begin
      apb_read(MISS_COUNT + 12'(4 * b), data, 1'b0, waits);
      if (data !== {16'h0, checks[number][16 + 16 * b +: 16]})
        fail($sformatf("check %0d: MISS_COUNT[%0d] is %0d, expected %0d", number, b, data,
                       checks[number][16 + 16 * b +: 16]));
      if (waits == 0) fail("MISS_COUNT read without wait states");
      last_counts[b] = data;
      total_misses += int'(data);
    end
    apb_read(CORE_STATUS, data, 1'b0, waits);
    if (data !== {30'h0, checks[number][1:0]})
      fail($sformatf("check %0d: CORE_STATUS is 0x%0h, expected 0x%0h", number, data, checks[number][1:0]));
    window = int'(checks[number][15:8]);
    if (period > since + window)
      fail($sformatf("check %0d finished in period %0d, after its window of %0d periods", number, period, window));
  endtask

  // SPECIAL SEQUENCES
  // Register map, reserved bits, unmapped addresses and wait states
  task automatic register_map();
    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h0FC, 12'h10C, 12'h11C, 12'h1FC,
                                   12'h224, 12'h228, 12'h300, 12'h800, 12'hFFC, 12'h102};
    logic [31:0] data;
    int          waits;

    for (int slot = 0; slot < 64; slot++)
      if (slot_used(slot)) expect_read(slot_address(slot), shadow[slot], "staging value");
    expect_read(COMMIT, 32'h0, "COMMIT");
    expect_read(STATUS, 32'h0, "STATUS at rest");

    // Every field, then reserved bits
    for (int slot = 0; slot < 64; slot++) begin
      if (!slot_used(slot)) continue;
      apb_write(slot_address(slot), 32'hFFFF_FFFF, 1'b0, waits);
      if (waits != 0) fail("staging write with wait states");
      expect_read(slot_address(slot), slot_mask(slot), "all ones");
      apb_write(slot_address(slot), 32'h5A3C_96E1 ^ (32'h0101_0101 * slot), 1'b0, waits);
      expect_read(slot_address(slot), (32'h5A3C_96E1 ^ (32'h0101_0101 * slot)) & slot_mask(slot), "pattern");
    end

    // Unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1, waits);
      if (data !== 0) fail($sformatf("unmapped read of 0x%03h returns 0x%08h", unmapped[i], data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, waits);
    end
    expect_read(BASE + 12'h008, (32'h5A3C_96E1 ^ (32'h0101_0101 * 48)) & 32'hFFFF, "STEER[0] after unmapped writes");
    expect_read(BASE + 12'h0F0, (32'h5A3C_96E1 ^ (32'h0101_0101 * 31)) & 32'h7FF, "BASE[15] after unmapped writes");
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b1, waits);
    apb_write(CORE_STATUS, 32'hFFFF_FFFF, 1'b1, waits);
    for (int b = 0; b < 8; b++) apb_write(MISS_COUNT + 12'(4 * b), 32'h0, 1'b1, waits);
    apb_write(COMMIT, 32'h2, 1'b0, waits);
    expect_read(STATUS, 32'h0, "STATUS after COMMIT without GO");
    for (int b = 0; b < 8; b++) begin
      apb_read(MISS_COUNT + 12'(4 * b), data, 1'b0, waits);
      if (data !== last_counts[b]) fail($sformatf("MISS_COUNT[%0d] changed to %0d by a refused write", b, data));
    end
    apb_read(CORE_STATUS, data, 1'b0, waits);
    if (data !== 32'h2) fail($sformatf("CORE_STATUS is 0x%0h", data));

    // Staging values back, then a commit with a write and a read behind it
    for (int slot = 0; slot < 64; slot++)
      if (slot_used(slot)) apb_write(slot_address(slot), shadow[slot], 1'b0, waits);
    apb_write(COMMIT, 32'h1, 1'b0, waits);
    apb_read(STATUS, data, 1'b0, waits);
    if (data !== 32'h1) fail($sformatf("STATUS is 0x%0h right after GO, expected COMMIT_BUSY", data));
    wait_commit();
    apb_write(COMMIT, 32'h1, 1'b0, waits);
    apb_write(BASE + 12'h050, 32'h123, 1'b0, waits);
    if (waits == 0) fail("write during COMMIT_BUSY took no wait state");
    expect_read(STATUS, 32'h0, "STATUS after a write that waited for the commit");
    expect_read(BASE + 12'h050, 32'h123, "write that waited for the commit");
    shadow[16 + 5] = 32'h123;
  endtask

  // pclk edges, to time STATUS.CORE_RESET
  int pclk_edges;
  always @(posedge pclk) pclk_edges++;

  task automatic core_reset_seen_low(input int release_edge);
    logic [31:0] data;
    int          waits;
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(STATUS, data, 1'b0, waits);
      if (!data[1]) return;
      if (pclk_edges - release_edge - 1 >= 5)
        fail($sformatf("STATUS.CORE_RESET still high %0d pclk edges after release", pclk_edges - release_edge - 1));
    end
  endtask

  // rst_core_n in the access phase of a MISS_COUNT read
  task automatic reset_during_read();
    int waits;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = MISS_COUNT + 12'h8;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    assert_core_reset();
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready) break;
      if (++waits > APB_TIMEOUT) break;
    end
    if (!pready || !pslverr || prdata !== 0)
      fail($sformatf("MISS_COUNT read cut by rst_core_n: pready %b pslverr %b prdata 0x%08h", pready, pslverr, prdata));
    @(posedge pclk);
    #1;
    apb_idle();
    wait (rst_core_n);
    wait_after_release();
  endtask

  // rst_core_n in the setup phase of a COMMIT write with GO
  task automatic reset_during_commit();
    logic [31:0] data;
    logic        error;
    int          waits;

    fork
      begin
        #4;
        assert_core_reset();
      end
      apb_access(1'b1, COMMIT, 32'h1, data, error, waits);
    join
    if (error !== 1'b1)
      fail($sformatf("COMMIT write cut by rst_core_n: PSLVERR %b after %0d wait states, expected 1", error, waits));
    wait (rst_core_n);
    wait_after_release();

    for (int slot = 0; slot < 64; slot++)
      if (slot_used(slot)) expect_read(slot_address(slot), shadow[slot], "staging value after rst_core_n");
    wait_commit();
  endtask

  // Core state refused while the core is in reset
  task automatic refused_in_reset();
    logic [31:0] data;
    int          waits;
    wait (!rst_core_n);
    repeat (4) @(posedge pclk);
    #1;
    expect_read(STATUS, 32'h2, "STATUS in core reset");
    apb_read(MISS_COUNT, data, 1'b1, waits);
    apb_read(CORE_STATUS, data, 1'b1, waits);
    apb_write(COMMIT, 32'h1, 1'b1, waits);
    expect_read(BASE + 12'h030, shadow[16 + 3], "staging value in core reset");
    wait (rst_core_n);
    wait_after_release();
  endtask

  task automatic access_after_core_reset();
    wait (!rst_core_n);
    wait (rst_core_n);
    wait_after_release();
  endtask

  // An access in the first pclk cycle after release
  task automatic wait_after_release();
    int release_edge;
    release_edge = pclk_edges;
    @(posedge pclk);
    #1;
    expect_read(REFERENCE, shadow[0], "first access after rst_core_n");
    core_reset_seen_low(release_edge);
  endtask

  task automatic access_after_smp_reset();
    logic [31:0] data;
    int          waits;
    wait (!rst_smp_n);
    wait (rst_smp_n);
    @(posedge pclk);
    #1;
    apb_read(CORE_STATUS, data, 1'b0, waits);
    if (data !== 32'h2) fail($sformatf("CORE_STATUS is 0x%0h after rst_smp_n, expected 0x2", data));
  endtask

  // presetn while a COMMIT write with GO waits, then a write in the first pclk cycle
  task automatic commit_cut_by_presetn(input logic [31:0] command, input real delay);
    int waits;

    // The commit request rises at the edge that samples the setup phase, so the delay counts from it.
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = COMMIT;
    pwdata = command;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    #(delay - 1.0);
    if (pready !== 1'b0) fail($sformatf("COMMIT write 0x%0h ready without a wait state", command));

    // presetn ends the transfer
    presetn = 1'b0;
    apb_idle();
    foreach (shadow[i]) shadow[i] = '0;
    @(posedge pclk);
    #1;
    if (prdata !== 0) fail($sformatf("prdata 0x%08h with presetn low", prdata));
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;

    apb_write(BASE + 12'h050, 32'h2A5, 1'b0, waits);
    shadow[16 + 5] = 32'h2A5;
    for (int slot = 0; slot < 64; slot++)
      if (slot_used(slot)) expect_read(slot_address(slot), shadow[slot], "staging value after presetn");
    wait_commit();
  endtask

  // rst_core_n low after a delay, released a quarter cycle after a clk_core edge
  task automatic pulse_core_reset(input real delay);
    #(delay);
    assert_core_reset();
    repeat (CORE_RESET_HOLD) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
  endtask

  // COMMIT written just after rst_core_n falls
  int commit_leads;

  task automatic commit_in_core_reset();
    logic [31:0] data;
    logic        error;
    int          waits;
    real         lead;                    // ns from rst_core_n falling to the edge that starts the write

    lead = 1.0 + 38.0 * (commit_leads % COMMIT_LEADS) / (COMMIT_LEADS - 1);
    commit_leads++;
    @(posedge pclk);
    fork
      pulse_core_reset(40.0 - lead);
      begin
        @(posedge pclk);
        #1;
        apb_access(1'b1, COMMIT, 32'h1, data, error, waits);
      end
    join
    if (error !== 1'b1)
      fail($sformatf("COMMIT write started %.1f ns after rst_core_n fell: PSLVERR %b after %0d wait states, expected 1",
                     lead, error, waits));
    wait_after_release();
    expect_read(STATUS, 32'h0, "STATUS after a COMMIT write in core reset");
  endtask

  // Counter reads cut by rst_core_n after the pclk edge that starts them
  int cut_reads;
  int cut_refused;
  int cut_snapshot;
  int cut_late;                           // reset after the read completed

  task automatic counter_read_cut();
    logic [11:0] address;
    logic [31:0] earlier;
    logic [31:0] data;
    logic        error;
    logic        kept;
    logic        in_reset;
    string       timing;
    int          bank;
    int          waits;
    real         delay;

    // The delays stay 2 ns off the pclk edges, so that no reset races the edge that loads prdata.
    bank = (cut_reads / 2) % 8;
    address = (cut_reads % 2 == 0) ? MISS_COUNT + 12'(4 * bank) : CORE_STATUS;
    delay = 42.0 + 4.0 * (cut_reads % CUT_DELAYS);
    cut_reads++;

    apb_read(MISS_COUNT + 12'(4 * bank), earlier, 1'b0, waits);
    if (earlier == 0) fail($sformatf("MISS_COUNT[%0d] has not grown before a cut read", bank));

    // The snapshot handshake is idle again by the last of these edges.
    repeat (4) @(posedge pclk);
    fork
      pulse_core_reset(delay);
      begin
        #1;
        apb_access(1'b0, address, 32'h0, data, error, waits);
        in_reset = !rst_core_n;
      end
    join

    if (address == CORE_STATUS) kept = data === 32'h2;
    else kept = data[31:16] === 16'h0 && data >= earlier;
    if (in_reset) timing = "during";
    else timing = "after";
    $display("cut read of 0x%03h, rst_core_n %.0f ns into the read and %s it: PSLVERR %b, 0x%08h after %0d wait states",
             address, delay, timing, error, data, waits);
    if (error) cut_refused++;
    else if (kept && !in_reset) cut_late++;
    else if (kept) cut_snapshot++;
    else if (address == CORE_STATUS)
      fail($sformatf("CORE_STATUS read cut by rst_core_n %.0f ns into the read: 0x%08h, expected PSLVERR or ALIGNED",
                     delay, data));
    else
      fail($sformatf("MISS_COUNT[%0d] read cut by rst_core_n %.0f ns into the read: %0d, expected PSLVERR or at least %0d",
                     bank, delay, data, earlier));

    wait_after_release();
  endtask

  task automatic special(int mark);
    case ({test, "/", $sformatf("%0d", mark)})
      "apb_map/1":         register_map();
      "core_reset_read/1": reset_during_read();
      "core_reset/2":      refused_in_reset();
      "core_reset/3":      access_after_core_reset();
      "core_reset_read/4": reset_during_commit();
      "core_reset_read/5": commit_in_core_reset();
      "core_reset_read/6": counter_read_cut();
      "smp_reset/1":       access_after_smp_reset();
      "apb_reset/1":       commit_cut_by_presetn(32'h3, 10.0);
      "apb_reset/2":       commit_cut_by_presetn(32'h1, 20.0);
      default: fail($sformatf("no sequence for mark %0d of test %s", mark, test));
    endcase
  endtask

  // APB thread
  initial begin
    int code;
    int argument;
    int since;

    apb_idle();
    presetn = 1'b1;
    apb_busy = 1'b0;
    apb_checking = 1'b0;
    events_taken = 0;
    total_misses = 0;
    pclk_edges = 0;
    commit_leads = 0;
    cut_reads = 0;
    cut_refused = 0;
    cut_snapshot = 0;
    cut_late = 0;
    foreach (shadow[i]) shadow[i] = '0;
    foreach (last_counts[i]) last_counts[i] = '0;
    #1;
    presetn = 1'b0;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b0;
    apb_checking = 1'b1;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;

    forever begin
      wait (events_posted > events_taken);
      @(posedge pclk);
      #1;
      apb_busy = 1'b1;
      while (events_posted > events_taken) begin
        code = event_code.pop_front();
        argument = event_arg.pop_front();
        since = event_period.pop_front();
        events_taken++;
        case (code)
          EVENT_STAGE:    stage(argument, 1'b0);
          EVENT_GO:       go(1'b0);
          EVENT_GO_CLEAR: go(1'b1);
          EVENT_GO_STAGE: begin
            go(1'b0);
            stage(argument, 1'b1);
          end
          EVENT_WAIT:     wait_commit();
          EVENT_CHECK:    check_counters(argument, since);
          EVENT_MARK:     special(argument);
          default:        fail($sformatf("unknown event %0d in period %0d", code, since));
        endcase
        if (code != EVENT_CHECK && code != EVENT_MARK) commit_events--;
      end
      apb_busy = 1'b0;
    end
  end

  // prdata stays zero outside the access phase of a completed read
  always @(negedge pclk) begin
    if (apb_checking && !(psel && penable && !pwrite && pready) && prdata !== 0)
      fail($sformatf("prdata 0x%08h outside a completed read", prdata));
  end

  // END OF RUN
  initial begin
    wait (loaded);
    wait (period >= periods + 5);
    wait (events_posted == events_taken && !apb_busy);
    repeat (48) @(posedge clk_core);
    if (capture_edges.size() != 0) fail($sformatf("%0d periods gave no beam 7", capture_edges.size()));
    if (test == "workload") begin
      $display("FIGURE beams_per_cycle %.3f", (line_cycles == 0) ? 0.0 : 2.0 * line_beams / line_cycles);
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("FIGURE misses %0d", total_misses);
    end
    if (cut_reads != 0)
      $display("cut reads: %0d with PSLVERR, %0d with the snapshot, %0d complete before the reset, %0d wrong",
               cut_refused, cut_snapshot, cut_late, cut_reads - cut_refused - cut_snapshot - cut_late);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
