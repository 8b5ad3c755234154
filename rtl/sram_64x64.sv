// 64 x 64 single-port SRAM

module sram_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data
);

  // BIST pins share the functional nets, only the strobes are tied
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (address),
    .A_BIST_DIN  (write_data),
    .A_BIST_BM   (bit_mask)
  );

endmodule
