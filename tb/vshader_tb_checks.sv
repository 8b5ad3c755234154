// Port protocol checks
`timescale 1ns / 1ps

module vshader_tb_checks
  import vshader_tb_pkg::*;
(
  vshader_tb_if bus
);

  // Checked signals
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         attr_ready;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [127:0] vtx_data;
  logic         vtx_last;
  logic         reg_req;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         core_in_reset;
  logic         reg_in_reset;
  logic         core_started;
  logic         reg_started;

  assign clk = bus.clk;
  assign rst_n = bus.rst_n;
  assign reg_clk = bus.reg_clk;
  assign reg_rst_n = bus.reg_rst_n;
  assign attr_ready = bus.attr_ready;
  assign vtx_valid = bus.vtx_valid;
  assign vtx_ready = bus.vtx_ready;
  assign vtx_data = bus.vtx_data;
  assign vtx_last = bus.vtx_last;
  assign reg_req = bus.reg_req;
  assign reg_ack = bus.reg_ack;
  assign reg_rdata = bus.reg_rdata;
  assign bus.core_in_reset = core_in_reset;
  assign bus.core_held = !core_delay[1];
  assign bus.reg_in_reset = reg_in_reset;
  assign bus.core_started = core_started;
  assign bus.reg_started = reg_started;

  // Reset models
  // Each reset takes effect at the second rising edge of its clock after it falls and ends at the second
  // rising edge after it rises. The domain is cleared in the cycle after the reset takes effect, so its
  // outputs must be low from the third edge after the fall up to the first edge after the end. The bench
  // never moves a reset on a clock edge, so these counts are exact.
  logic [2:0] core_delay = 3'b111;
  logic [2:0] reg_delay = 3'b111;

  initial begin
    core_in_reset = 1'b0;
    reg_in_reset = 1'b0;
    core_started = 1'b0;
    reg_started = 1'b0;
  end

  always @(posedge clk) begin
    core_delay <= {core_delay[1:0], rst_n};
    if (!core_delay[1]) begin
      core_in_reset <= 1'b1;
    end else if (core_in_reset) begin
      core_in_reset <= 1'b0;
      core_started <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    reg_delay <= {reg_delay[1:0], reg_rst_n};
    if (!reg_delay[1]) begin
      reg_in_reset <= 1'b1;
    end else if (reg_in_reset) begin
      reg_in_reset <= 1'b0;
      reg_started <= 1'b1;
    end
  end

  // Reset windows with their edges
  // A reset that is on its way in or out excuses an early change of an output.
  logic core_resetting;
  logic reg_resetting;

  assign core_resetting = !rst_n || !core_delay[0] || !core_delay[1] || !core_delay[2];
  assign reg_resetting = !reg_rst_n || !reg_delay[0] || !reg_delay[1] || !reg_delay[2];

  // Deliberate faults
  // A +fault=NAME plusarg that no run uses corrupts the copy of a port that the checks see, so that each
  // check can be shown to fire.
  string fault = "";
  logic flip_vtx = 1'b0;
  logic flip_rdata = 1'b0;
  logic late_ready = 1'b0;
  logic late_ack = 1'b0;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (fault != "") note($sformatf("deliberate fault %s on the checked port copies", fault));
  end

  always @(posedge clk) begin
    flip_vtx <= fault == "vtx_hold" && vtx_valid && !vtx_ready && !flip_vtx;
  end

  always @(posedge reg_clk) begin
    flip_rdata <= fault == "rdata_hold" && reg_ack && !flip_rdata;
  end

  always @(attr_ready) begin
    late_ready <= #1 attr_ready;
  end

  always @(reg_ack) begin
    late_ack <= #1 reg_ack;
  end

  logic         checked_attr_ready;
  logic         checked_vtx_valid;
  logic [127:0] checked_vtx_data;
  logic         checked_reg_req;
  logic         checked_reg_ack;
  logic [31:0]  checked_reg_rdata;

  assign checked_attr_ready = fault == "ready_in_reset" ? attr_ready || core_in_reset
                            : fault == "ready_off_edge" ? late_ready
                            : attr_ready;
  assign checked_vtx_valid = fault == "valid_in_reset" ? vtx_valid || core_in_reset : vtx_valid;
  assign checked_vtx_data = vtx_data ^ 128'(flip_vtx);
  assign checked_reg_req = fault == "ack_without_req" ? reg_req && !reg_ack
                         : fault == "ack_falls_early" ? reg_req || reg_ack
                         : reg_req;
  assign checked_reg_ack = fault == "ack_in_reg_reset" ? reg_ack || (reg_in_reset && reg_started)
                         : fault == "ack_off_edge" ? late_ack
                         : reg_ack;
  assign checked_reg_rdata = reg_rdata ^ 32'(flip_rdata);

  // Vertex stream holds its beat until taken
  vtx_hold: assert property (@(posedge clk)
      checked_vtx_valid && !vtx_ready && !core_resetting
      |=> core_resetting || (checked_vtx_valid && $stable(checked_vtx_data) && $stable(vtx_last)))
    else error("vtx_hold: vtx_valid fell or vtx_data or vtx_last changed before the beat was taken");

  // Both streams stop while the core is in reset
  ready_in_reset: assert property (@(posedge clk) core_in_reset |-> !checked_attr_ready)
    else error("ready_in_reset: attr_ready high while the core is in reset");

  valid_in_reset: assert property (@(posedge clk) core_in_reset |-> !checked_vtx_valid)
    else error("valid_in_reset: vtx_valid high while the core is in reset");

  // Register acknowledge follows the request
  ack_without_req: assert property (@(posedge reg_clk) $rose(checked_reg_ack) |-> checked_reg_req || reg_resetting)
    else error("ack_without_req: reg_ack rose while reg_req was low");

  ack_falls_early: assert property (@(posedge reg_clk) $fell(checked_reg_ack) |-> !$past(checked_reg_req) || reg_resetting)
    else error("ack_falls_early: reg_ack fell before the block could sample reg_req low");

  ack_in_reg_reset: assert property (@(posedge reg_clk) reg_in_reset |-> !checked_reg_ack)
    else error("ack_in_reg_reset: reg_ack high while the register domain is in reset");

  rdata_hold: assert property (@(posedge reg_clk) checked_reg_ack && $past(checked_reg_ack) |-> $stable(checked_reg_rdata))
    else error("rdata_hold: reg_rdata changed while reg_ack was high");

  // Outputs change only on their clock edges
  realtime clk_edge = 0;
  realtime reg_clk_edge = 0;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge reg_clk) reg_clk_edge = $realtime;

  always @(checked_attr_ready or vtx_valid or vtx_last or vtx_data) begin
    if ($realtime > 0 && $realtime != clk_edge) begin
      error("ready_off_edge: a vertex or attribute stream output changed between clk edges");
    end
  end

  always @(checked_reg_ack or reg_rdata) begin
    if ($realtime > 0 && $realtime != reg_clk_edge) begin
      error("ack_off_edge: reg_ack or reg_rdata changed between reg_clk edges");
    end
  end

endmodule
