// Scan shift test bench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int LIMIT = 2048;
  localparam int WALK_START = LIMIT;
  localparam int RANDOM_START = 2 * LIMIT;
  localparam int CYCLES = 4 * LIMIT;

  logic             clk = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  logic [15:0]      lfsr [CHAINS];
  int               length [CHAINS];
  int               passed = 0;
  int               failed = 0;
  bit               finished = 1'b0;

  // Shift clock, 25 MHz on both clock pins
  always #20 clk = ~clk;

  vshader dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .attr_valid (1'b0),
    .attr_ready (),
    .attr_data  (128'd0),
    .attr_last  (1'b0),
    .vtx_valid  (),
    .vtx_ready  (1'b0),
    .vtx_data   (),
    .vtx_last   (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Record a check
  task automatic verdict(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("scan: pass: %s", text);
    end else begin
      failed++;
      $display("scan: FAIL: %s", text);
    end
  endtask

  initial begin
    int shortest;
    int longest;
    int measured;

    // Build the patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 4721);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = '0;
      if (cycle == WALK_START) begin
        sent[cycle] = '1;
      end
      if (cycle >= RANDOM_START && cycle < RANDOM_START + LIMIT) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          sent[cycle][chain] = lfsr[chain][0];
          lfsr[chain] = {lfsr[chain][0], lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'h5A00 : 16'h0000);
        end
      end
    end

    // Enter shift mode
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;

    // Shift, one bit a chain each cycle
    $display("scan: test_mode 1, scan_en 1, resets high, clk and reg_clk at 25 MHz");
    $display("scan: flushing %0d chains with zeros for %0d cycles", CHAINS, LIMIT);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      scan_in = sent[cycle];
      if (cycle == WALK_START) begin
        $display("scan: shifting a walking one into every chain");
      end
      if (cycle == RANDOM_START) begin
        $display("scan: shifting %0d pseudo-random bits into every chain", LIMIT);
      end
    end

    // Measure each chain from the walking one
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int cycle = WALK_START; cycle < WALK_START + LIMIT && length[chain] < 0; cycle++) begin
        if (received[cycle][chain]) begin
          length[chain] = cycle - WALK_START;
        end
      end
      if (length[chain] < 0) begin
        verdict(1'b0, $sformatf("chain %0d: walking one did not reach scan_out[%0d] within %0d cycles", chain, chain, LIMIT));
      end else begin
        verdict(1'b1, $sformatf("chain %0d: scan_in[%0d] to scan_out[%0d] is %0d flops", chain, chain, chain, length[chain]));
      end
    end

    // Compare every chain's output with its input, delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      if (length[chain] < 0) begin
        verdict(1'b0, $sformatf("chain %0d: pattern not compared, length unknown", chain));
        continue;
      end
      mismatches = 0;
      first = -1;
      for (int cycle = WALK_START; cycle < CYCLES; cycle++) begin
        if (received[cycle][chain] !== sent[cycle - length[chain]][chain]) begin
          mismatches++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      verdict(mismatches == 0, $sformatf("chain %0d: walking one and pseudo-random pattern unchanged (%0d mismatches%s)",
              chain, mismatches, first < 0 ? "" : $sformatf(", first at cycle %0d", first)));
    end

    // Check the balance
    shortest = LIMIT;
    longest = 0;
    measured = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] >= 0) begin
        measured++;
        shortest = length[chain] < shortest ? length[chain] : shortest;
        longest = length[chain] > longest ? length[chain] : longest;
      end
    end
    verdict(measured == CHAINS && longest - shortest <= 1,
            $sformatf("chain lengths balanced within one flop (%0d to %0d, %0d of %0d chains measured)",
                      shortest, longest, measured, CHAINS));

    finished = 1'b1;
    $finish;
  end

  // Close after the simulator's own $finish note
  final begin
    if (!finished) begin
      verdict(1'b0, "simulation ended before the last check");
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
  end

endmodule
