// Four-state reset test bench

`timescale 1ns / 1ps

module xprop_tb;

  localparam string CASE_DIR = "tests/cases/addend";
  localparam int RESET_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 400;
  localparam logic [11:0] CONST_BASE = 12'h200;
  localparam logic [11:0] CTRL = 12'h400;
  localparam logic [11:0] STATUS = 12'h401;
  localparam logic [11:0] IN_COUNT = 12'h403;
  localparam logic [11:0] OUT_COUNT = 12'h404;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         attr_valid = 1'b0;
  logic         attr_ready;
  logic [127:0] attr_data = '0;
  logic         attr_last = 1'b0;
  logic         vtx_valid;
  logic         vtx_ready = 1'b0;
  logic [127:0] vtx_data;
  logic         vtx_last;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  logic [63:0]  code [256];
  logic [63:0]  constants [256];
  logic [31:0]  meta [5];
  logic [128:0] beats_in [24];
  logic [128:0] beats_out [60];

  bit checking = 1'b0;
  int clk_cycles = 0;
  int reg_cycles = 0;
  int checked_clk = 0;
  int checked_reg = 0;
  int unknown_count [5];
  string output_names [5] = '{"attr_ready", "vtx_valid", "vtx_last", "reg_ack", "scan_out"};
  int received = 0;
  int last_beats = 0;
  int data_mismatches = 0;
  int passed = 0;
  int failed = 0;

  // Clocks, 133.3 MHz and 50 MHz
  always #3.75 clk = ~clk;
  always #10 reg_clk = ~reg_clk;

  vshader dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .attr_valid (attr_valid),
    .attr_ready (attr_ready),
    .attr_data  (attr_data),
    .attr_last  (attr_last),
    .vtx_valid  (vtx_valid),
    .vtx_ready  (vtx_ready),
    .vtx_data   (vtx_data),
    .vtx_last   (vtx_last),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Record a check
  task automatic verdict(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("xprop: pass: %s", text);
    end else begin
      failed++;
      $display("xprop: FAIL: %s", text);
    end
  endtask

  // Note an unknown control output
  task automatic sample(input int index, input bit unknown);
    if (checking && unknown) begin
      if (unknown_count[index] == 0) begin
        $display("xprop: %s is unknown at %0t, clk cycle %0d", output_names[index], $time, clk_cycles);
      end
      unknown_count[index]++;
    end
  endtask

  // Check the core outputs every clk cycle
  always @(negedge clk) begin
    clk_cycles++;
    checked_clk += checking;
    sample(0, $isunknown(attr_ready));
    sample(1, $isunknown(vtx_valid));
    sample(2, $isunknown(vtx_last));
    sample(4, $isunknown(scan_out));
  end

  // Check the register port output every reg_clk cycle
  always @(negedge reg_clk) begin
    reg_cycles++;
    checked_reg += checking;
    sample(3, $isunknown(reg_ack));
  end

  // Take vertex beats
  always @(posedge clk) begin
    if (vtx_valid === 1'b1 && vtx_ready === 1'b1) begin
      if ({vtx_last, vtx_data} !== beats_out[received]) begin
        data_mismatches++;
      end
      last_beats += vtx_last === 1'b1;
      received++;
    end
  end

  // Run one four-phase register access
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;

    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) begin
      verdict(1'b0, $sformatf("register access of 0x%03h ended within %0d reg_clk cycles", address, TIMEOUT_CYCLES));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;

    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;

    access(1'b0, address, 32'h0, data);
    verdict(data === expected, $sformatf("read %s gave 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  // Stop a run whose handshake never ends
  initial begin
    #200us;
    $display("xprop: FAIL: time-out at %0t", $time);
    $display("xprop: %0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

  initial begin
    int sent;
    bit drained;
    logic [31:0] status;

    // Load the case
    $readmemh({CASE_DIR, "/code.hex"}, code);
    $readmemh({CASE_DIR, "/const.hex"}, constants);
    $readmemh({CASE_DIR, "/meta.hex"}, meta);
    $readmemh({CASE_DIR, "/in.hex"}, beats_in);
    $readmemh({CASE_DIR, "/out.hex"}, beats_out);
    for (int index = 0; index < 5; index++) begin
      unknown_count[index] = 0;
    end

    // Apply both resets for their minimum length, with the clocks running
    $display("xprop: rst_n and reg_rst_n low, clk at 133.3 MHz, reg_clk at 50 MHz");
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (RESET_CYCLES) @(posedge reg_clk);
    checking = 1'b1;
    $display("xprop: minimum reset lengths reached at %0t, checking %0d control outputs from here on", $time, 5);
    repeat (2) @(posedge reg_clk);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("xprop: resets released at %0t", $time);
    repeat (4) @(posedge reg_clk);

    // Read the reset values and load the program
    $display("xprop: register reads and writes");
    read_register(CTRL, 32'h1, "CTRL");
    read_register(STATUS, 32'h1, "STATUS");
    write_register(IN_COUNT, meta[0]);
    write_register(OUT_COUNT, meta[1]);
    read_register(IN_COUNT, meta[0], "IN_COUNT");
    for (int row = 0; row < 256 && code[row] != 64'h0; row++) begin
      write_register(12'(2 * row), code[row][31:0]);
      write_register(12'(2 * row + 1), code[row][63:32]);
    end
    read_register(12'h001, code[0][63:32], "code word 1");
    for (int row = 0; row < 16; row++) begin
      write_register(CONST_BASE + 12'(2 * row), constants[row][31:0]);
      write_register(CONST_BASE + 12'(2 * row + 1), constants[row][63:32]);
    end
    read_register(CONST_BASE + 12'h002, constants[1][31:0], "constant word 2");
    write_register(CTRL, 32'h0);

    // Stream the case through the block
    $display("xprop: streaming %0d attribute beats in %0d draws", meta[2], meta[4]);
    vtx_ready = 1'b1;
    sent = 0;
    attr_valid = 1'b1;
    attr_data = beats_in[0][127:0];
    attr_last = beats_in[0][128];
    while (sent < meta[2]) begin
      @(posedge clk);
      if (attr_ready === 1'b1) begin
        sent++;
      end
      #1;
      attr_valid = sent < meta[2];
      attr_data = beats_in[sent][127:0];
      attr_last = beats_in[sent][128];
    end
    attr_last = 1'b0;
    for (int waited = 0; waited < 20 * TIMEOUT_CYCLES && received < meta[3]; waited++) begin
      @(negedge clk);
    end

    // Drain and stop
    write_register(CTRL, 32'h1);
    for (int poll = 0; poll < 8 && !drained; poll++) begin
      access(1'b0, STATUS, 32'h0, status);
      drained = status === 32'h1;
    end
    verdict(drained, $sformatf("STATUS reads 0x%08h after the stream, DRAINED set", status));
    checking = 1'b0;

    // Report
    verdict(received == meta[3] && last_beats == meta[4],
            $sformatf("received %0d vertex beats with %0d vtx_last, expected %0d and %0d", received, last_beats,
                      meta[3], meta[4]));
    verdict(data_mismatches == 0, $sformatf("%0d vertex beats differ from the case's expected output", data_mismatches));
    for (int index = 0; index < 5; index++) begin
      verdict(unknown_count[index] == 0,
              $sformatf("%s known in every cycle after reset (%0d unknown samples)", output_names[index], unknown_count[index]));
    end
    $display("xprop: checked %0d clk and %0d reg_clk cycles", checked_clk, checked_reg);
    $display("xprop: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
