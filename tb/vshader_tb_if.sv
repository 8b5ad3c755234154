// Bench signals and common state
`timescale 1ns / 1ps

interface vshader_tb_if;
  import vshader_tb_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real period_ns = 7.5;
  real reg_stretch_ns = 0.0;

  // Block ports
  logic         attr_valid;
  logic         attr_ready;
  logic [127:0] attr_data;
  logic         attr_last;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [127:0] vtx_data;
  logic         vtx_last;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  // Reset models, driven by the checks
  // core_held is high from the edge at which rst_n takes effect up to the edge at which it ends, and
  // core_in_reset covers the cycles in which the core outputs must be low.
  logic core_held;
  logic core_in_reset;
  logic reg_in_reset;
  logic core_started;
  logic reg_started;

  // Edge and event times
  realtime clk_edge = 0;
  realtime reg_clk_edge = 0;
  realtime core_end_time = 0;
  realtime ack_rise_time = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    clk_edge = $realtime;
    cycle++;
  end

  always @(posedge reg_clk) reg_clk_edge = $realtime;
  always @(negedge core_held) core_end_time = $realtime;
  always @(posedge reg_ack) ack_rise_time = $realtime;

  // Attribute source controls
  bit source_active = 0;
  bit source_extra = 0;
  int source_gaps = 0;
  int source_position = 0;
  int source_stop = 0;

  // Vertex sink controls
  bit sink_expecting = 0;
  bit sink_discard = 0;
  int sink_ready = 100;
  int sink_stall = 0;
  int sink_position = 0;
  int sink_mismatches = 0;
  longint beat_cycle [0:MAX_BEATS-1];

  // Test state
  bit hold_watch = 0;
  bit host_busy = 0;
  bit background_run = 0;
  bit background_active = 0;
  real watchdog_us = 1000.0;

  // Check the hold watch
  // While set, the writer must not raise attr_ready, because HOLD is set and no draw is open.
  always @(posedge clk) begin
    if (hold_watch && attr_ready && !core_in_reset) begin
      error("attr_ready high while HOLD is set and no draw is open");
    end
  end

endinterface
