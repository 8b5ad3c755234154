// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Pass the raw reset through two flops without a clear, so that assertion and release both reach the
  // domain on clock edges
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Hold the domain out of reset for scan
  assign rst_n_out = stage2 | test_mode;

endmodule
