`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 8;
  localparam int PERIOD  = 40;
  localparam int PATTERN = 48;
  localparam int MARGIN  = 64;   // extra shifts, so that a chain longer than listed is seen

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_smp  = 1'b0;
  logic         pclk     = 1'b0;
  logic         rst_core_n;
  logic         rst_smp_n;
  logic         presetn;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mbf_tile dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_data   (320'd0),
    .smp_valid  (1'b0),
    .beam_valid (),
    .beam_index (),
    .beam_miss  (),
    .beam_a     (),
    .beam_b     (),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'd0),
    .pwdata     (32'd0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RESULTS
  int   lengths [CHAINS];
  logic observed [CHAINS][$];
  int   longest;
  int   failures;

  // CLOCKS
  // The tester shifts all three clock pins on one edge.
  always #(PERIOD / 2) begin
    clk_core = ~clk_core;
    clk_smp  = ~clk_smp;
    pclk     = ~pclk;
  end

  // PATTERN
  // 0011 eight times, then a single 1 whose place differs between chains, so that two
  // swapped chains of equal length are told apart.
  function automatic logic pattern_bit(int chain, int index);
    if (index < 32) return index % 4 >= 2;
    return index == 34 + chain;
  endfunction

  function automatic bit returned_after(int chain, int shifts);
    for (int index = 0; index < PATTERN; index++) begin
      if (observed[chain][shifts + index] !== pattern_bit(chain, index)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // SHIFT
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN SHIFT FAIL: no +length%0d given", chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    presetn    = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    presetn    = 1'b1;
    repeat (2) @(negedge clk_core);

    // At each falling edge scan_out holds what the last shift left, and scan_in is set for the next.
    for (int shift = 0; shift < longest + PATTERN + MARGIN; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = shift < PATTERN ? pattern_bit(chain, shift) : 1'b0;
      end
      @(negedge clk_core);
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = -1;
      for (int shifts = 1; shifts + PATTERN <= observed[chain].size(); shifts++) begin
        if (returned_after(chain, shifts)) begin
          found = shifts;
          break;
        end
      end
      if (found == lengths[chain]) begin
        $display("chain %0d: pattern returned after %0d shifts", chain, found);
      end else begin
        failures++;
        if (found < 0) begin
          $display("chain %0d: pattern never returned, expected after %0d shifts", chain, lengths[chain]);
        end else begin
          $display("chain %0d: pattern returned after %0d shifts, expected %0d", chain, found, lengths[chain]);
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
