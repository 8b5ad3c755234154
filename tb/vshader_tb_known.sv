// Known output levels
`timescale 1ns / 1ps

module vshader_tb_known
  import vshader_tb_pkg::*;
(
  input logic         clk,
  input logic         reg_clk,
  input logic         core_started,
  input logic         reg_started,
  input logic         attr_ready,
  input logic         vtx_valid,
  input logic [127:0] vtx_data,
  input logic         vtx_last,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  // Check the core outputs after the first reset
  always @(posedge clk) begin
    if (core_started) begin
      if ($isunknown(attr_ready) || $isunknown(vtx_valid) || $isunknown(vtx_last)) begin
        error($sformatf("known_core: X or Z on attr_ready %b, vtx_valid %b or vtx_last %b", attr_ready, vtx_valid,
                        vtx_last));
      end
      if (vtx_valid === 1'b1 && $isunknown(vtx_data)) begin
        error("known_core: X or Z on vtx_data with vtx_valid");
      end
    end
  end

  // Check the register outputs after the first reset
  always @(posedge reg_clk) begin
    if (reg_started) begin
      if ($isunknown(reg_ack)) begin
        error("known_reg: X or Z on reg_ack");
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        error("known_reg: X or Z on reg_rdata with reg_ack");
      end
    end
  end

endmodule
