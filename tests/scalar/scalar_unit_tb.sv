// Scalar unit bench

module scalar_unit_tb;

  localparam int Latency = 18;
  localparam int RandomCount = 25000;
  localparam int ProgressEvery = 5000;
  localparam int CycleLimit = 2000000;

  typedef struct {
    bit        rsq;
    bit [31:0] operand;
  } request_t;

  typedef struct {
    int        due;
    bit        rsq;
    bit [31:0] operand;
    bit [31:0] expected;
  } pending_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        op_rsq = 1'b0;
  logic [31:0] operand = 32'd0;
  logic        result_valid;
  logic [31:0] result;

  request_t requests[$];
  pending_t pending[$];
  int       cycle = 0;
  int       passed = 0;
  int       failed = 0;
  int       reference_faults = 0;
  int       seed = 1;
  bit       running = 1'b1;

  scalar_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .op_rsq(op_rsq),
    .operand(operand),
    .result_valid(result_valid),
    .result(result)
  );

  // Run the clock until the last check
  initial begin
    while (running) begin
      #3.75;
      clk = ~clk;
    end
  end

  // Look up the reference, and cross-check an RSQ root by its bounds
  function automatic bit [31:0] reference(bit rsq, bit [31:0] x);
    bit [31:0] expected;
    if (!rsq) begin
      return scalar_reference::rcp(x);
    end
    expected = scalar_reference::rsq(x);
    if (!scalar_reference::is_largest_root(x, expected)) begin
      reference_faults++;
      if (reference_faults <= 20) begin
        $display("reference fault: RSQ of %08h gives %08h", x, expected);
      end
    end
    return expected;
  endfunction

  // Draw an operand from one of three spreads
  function automatic bit [31:0] random_operand();
    bit [31:0] value;
    int        spread;
    int        width;
    spread = $urandom_range(2);
    value = $urandom();
    if (spread == 1) begin
      width = $urandom_range(32, 1);
      value = value >> (32 - width);
      if ($urandom_range(1) == 1) begin
        value = -value;
      end
    end else if (spread == 2) begin
      value = 32'($signed(12'(value)));
    end
    return value;
  endfunction

  // Build the request list
  task automatic add_request(bit rsq, bit [31:0] x);
    request_t request;
    request.rsq = rsq;
    request.operand = x;
    requests.push_back(request);
  endtask

  // Add the edge cases for both operations
  task automatic add_edge_cases();
    bit [31:0] edges[$];
    bit [31:0] power;
    edges = '{32'd0, 32'd1, -32'd1, 32'd2, -32'd2, 32'd3, -32'd3, 32'd4, -32'd4, 32'd5, -32'd5,
              32'h0001_0000, -32'h0001_0000, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001,
              32'h0000_FFFF, -32'h0000_FFFF, 32'h0001_0001, 32'hFFFF_FFFF, 32'h5555_5555,
              32'hAAAA_AAAA, 32'h0000_B505, 32'h0000_B504, 32'h7FFF_FFFE};
    for (int shift = 0; shift < 32; shift++) begin
      power = 32'd1 << shift;
      edges.push_back(power);
      edges.push_back(-power);
      edges.push_back(power + 32'd1);
      edges.push_back(power - 32'd1);
      edges.push_back(-(power + 32'd1));
    end
    foreach (edges[i]) begin
      add_request(1'b0, edges[i]);
      add_request(1'b1, edges[i]);
    end
  endtask

  // Add random cases, the same count for each operation
  task automatic add_random_cases();
    int rcp_left;
    int rsq_left;
    bit rsq;
    rcp_left = RandomCount;
    rsq_left = RandomCount;
    while (rcp_left + rsq_left > 0) begin
      rsq = ($urandom_range(1) == 1);
      if (rsq_left == 0) begin
        rsq = 1'b0;
      end
      if (rcp_left == 0) begin
        rsq = 1'b1;
      end
      add_request(rsq, random_operand());
      if (rsq) begin
        rsq_left--;
      end else begin
        rcp_left--;
      end
    end
  endtask

  // Compare one result
  task automatic check_result();
    pending_t entry;
    if (pending.size() == 0 || pending[0].due != cycle) begin
      failed++;
      $display("FAIL cycle %0d: result_valid with no result due", cycle);
      return;
    end
    entry = pending.pop_front();
    if (result === entry.expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s of %08h gives %08h, expected %08h", cycle,
                 entry.rsq ? "RSQ" : "RCP", entry.operand, result, entry.expected);
      end
    end
    if ((passed + failed) % ProgressEvery == 0) begin
      $display("checked %0d results, %0d failed", passed + failed, failed);
    end
  endtask

  // Flag a result that did not come on time
  task automatic check_missing();
    while (pending.size() != 0 && pending[0].due < cycle) begin
      failed++;
      $display("FAIL cycle %0d: no result for %s of %08h due in cycle %0d", cycle,
               pending[0].rsq ? "RSQ" : "RCP", pending[0].operand, pending[0].due);
      void'(pending.pop_front());
    end
  endtask

  // Drive one cycle, either a start or noise that must be ignored
  task automatic drive(bit issue, request_t request);
    pending_t entry;
    if (issue) begin
      start = 1'b1;
      op_rsq = request.rsq;
      operand = request.operand;
      entry.due = cycle + Latency;
      entry.rsq = request.rsq;
      entry.operand = request.operand;
      entry.expected = reference(request.rsq, request.operand);
      pending.push_back(entry);
    end else begin
      start = 1'b0;
      op_rsq = 1'($urandom_range(1));
      operand = $urandom();
    end
  endtask

  // Cut one operation short with a reset
  task automatic reset_during_operation();
    request_t request;
    request.rsq = 1'b1;
    request.operand = 32'h0001_0000;
    @(negedge clk);
    cycle++;
    drive(1'b1, request);
    repeat (7) begin
      @(negedge clk);
      cycle++;
      drive(1'b0, request);
    end
    rst_n = 1'b0;
    pending.delete();
    repeat (3) begin
      @(negedge clk);
      cycle++;
      drive(1'b0, request);
    end
    rst_n = 1'b1;
    $display("reset during an operation at cycle %0d", cycle);
  endtask

  initial begin
    request_t request;
    int       next_start;
    int       index;

    void'($value$plusargs("seed=%d", seed));
    $display("seed %0d", seed);
    void'($urandom(seed));

    add_edge_cases();
    $display("%0d edge cases of each operation", requests.size() / 2);
    add_random_cases();
    $display("%0d random cases of each operation", RandomCount);

    // Release reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    reset_during_operation();

    // Issue every request at the full rate, with an occasional gap
    next_start = cycle + 1;
    index = 0;
    while (index < requests.size() || pending.size() != 0) begin
      @(negedge clk);
      cycle++;
      if (result_valid === 1'b1) begin
        check_result();
      end else if (result_valid !== 1'b0) begin
        failed++;
        $display("FAIL cycle %0d: result_valid is %b", cycle, result_valid);
      end
      check_missing();
      if (index < requests.size() && cycle >= next_start) begin
        drive(1'b1, requests[index]);
        index++;
        next_start = cycle + Latency;
        if ($urandom_range(9) == 0) begin
          next_start += $urandom_range(5, 1);
        end
      end else begin
        drive(1'b0, request);
      end
      if (cycle > CycleLimit) begin
        failed++;
        $display("FAIL cycle %0d: time-out with %0d requests left", cycle, requests.size() - index);
        break;
      end
    end

    // Watch for a stray result after the last one
    repeat (2 * Latency) begin
      @(negedge clk);
      cycle++;
      if (result_valid !== 1'b0) begin
        failed++;
        $display("FAIL cycle %0d: stray result_valid", cycle);
      end
    end

    // Report
    if (reference_faults != 0) begin
      failed += reference_faults;
      $display("FAIL: %0d reference faults", reference_faults);
    end
    $display("%0d cycles", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
