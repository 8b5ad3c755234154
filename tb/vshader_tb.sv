// Vertex shader testbench
`timescale 1ns / 1ps

module vshader_tb;
  import vshader_tb_pkg::*;
  import vshader_tb_tests_pkg::*;

  vshader_tb_if bus ();

  vshader dut (
    .clk        (bus.clk),
    .rst_n      (bus.rst_n),
    .reg_clk    (bus.reg_clk),
    .reg_rst_n  (bus.reg_rst_n),
    .attr_valid (bus.attr_valid),
    .attr_ready (bus.attr_ready),
    .attr_data  (bus.attr_data),
    .attr_last  (bus.attr_last),
    .vtx_valid  (bus.vtx_valid),
    .vtx_ready  (bus.vtx_ready),
    .vtx_data   (bus.vtx_data),
    .vtx_last   (bus.vtx_last),
    .reg_req    (bus.reg_req),
    .reg_we     (bus.reg_we),
    .reg_addr   (bus.reg_addr),
    .reg_wdata  (bus.reg_wdata),
    .reg_ack    (bus.reg_ack),
    .reg_rdata  (bus.reg_rdata),
    .test_mode  (bus.test_mode),
    .scan_en    (bus.scan_en),
    .scan_in    (bus.scan_in),
    .scan_out   (bus.scan_out)
  );

  vshader_tb_source source (.bus(bus));
  vshader_tb_sink sink (.bus(bus));
  vshader_tb_checks checks (.bus(bus));

  vshader_tb_known known (
    .clk          (bus.clk),
    .reg_clk      (bus.reg_clk),
    .core_started (bus.core_started),
    .reg_started  (bus.reg_started),
    .attr_ready   (bus.attr_ready),
    .vtx_valid    (bus.vtx_valid),
    .vtx_data     (bus.vtx_data),
    .vtx_last     (bus.vtx_last),
    .reg_ack      (bus.reg_ack),
    .reg_rdata    (bus.reg_rdata)
  );

  string test = "";
  int seed = 1;
  real reg_offset_ns = 3.13;
  bit clocks_on = 0;

  // Core clock
  initial begin
    wait (clocks_on);
    forever begin
      #(bus.period_ns / 2.0);
      bus.clk = ~bus.clk;
    end
  end

  // Register clock
  // reg_clk starts at an odd offset to clk. The reset runs choose the offset at random and shift the phase
  // between trials, always in steps that keep the edges of the two clocks apart.
  initial begin
    wait (clocks_on);
    #(reg_offset_ns);
    forever begin
      bus.reg_clk = 1'b1;
      #10.0;
      bus.reg_clk = 1'b0;
      #(10.0 + bus.reg_stretch_ns);
      bus.reg_stretch_ns = 0.0;
    end
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > bus.watchdog_us * 1000.0) begin
        error($sformatf("watchdog: test %s still running after %0.0f us", test, bus.watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Test selection
  initial begin
    bench_tests tests;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "";
    if (!$value$plusargs("period_ns=%f", bus.period_ns)) bus.period_ns = 7.5;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_root=%s", case_root));
    void'($urandom(seed));
    if (test.substr(0, 5) == "reset_") reg_offset_ns = 1.13 + 0.2 * $urandom_range(90);
    clocks_on = 1'b1;
    note($sformatf("test %s, seed %0d, clk period %0.2f ns, reg_clk offset %0.2f ns", test, seed, bus.period_ns,
                   reg_offset_ns));
    tests = new(bus);
    tests.run(test);
    $finish;
  end

endmodule
