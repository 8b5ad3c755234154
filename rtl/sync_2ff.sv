// Level synchronizer

module sync_2ff (
  input  logic clk,
  input  logic level_in,
  output logic level_out
);

  logic stage1;

  // Leave both stages without reset so that they track the source through a reset of their own domain
  always_ff @(posedge clk) begin
    stage1 <= level_in;
    level_out <= stage1;
  end

endmodule
