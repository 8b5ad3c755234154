// Dot-product adder tree

module dot_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        three,
  input  logic [1:0]  scale,
  input  logic [47:0] product_x,
  input  logic [47:0] product_y,
  input  logic [47:0] product_z,
  input  logic [47:0] product_w,
  output logic [49:0] sum
);

  // Align the control with the products
  logic       three_m2;
  logic       three_acc;
  logic [1:0] scale_m2;
  logic [1:0] scale_acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      three_m2 <= 1'b0;
      three_acc <= 1'b0;
      scale_m2 <= 2'd0;
      scale_acc <= 2'd0;
    end else begin
      three_m2 <= three;
      three_acc <= three_m2;
      scale_m2 <= scale;
      scale_acc <= scale_m2;
    end
  end

  // Add the products and the rounding half exactly in 50 bits
  // The sum is not saturated to 48 bits here, because every sum outside 48 bits also saturates in
  // 32 bits after the write-back shift.
  logic [49:0] term_x;
  logic [49:0] term_y;
  logic [49:0] term_z;
  logic [49:0] term_w;
  logic [49:0] half;
  logic [49:0] sum_1;
  logic [49:0] carry_1;
  logic [49:0] sum_2;
  logic [49:0] carry_2;
  logic [49:0] sum_3;
  logic [49:0] carry_3;

  assign term_x = {{2{product_x[47]}}, product_x};
  assign term_y = {{2{product_y[47]}}, product_y};
  assign term_z = {{2{product_z[47]}}, product_z};
  assign term_w = three_acc ? 50'd0 : {{2{product_w[47]}}, product_w};

  always_comb begin
    half = 50'd0;
    case (scale_acc)
      2'd0: half[13] = 1'b1;
      2'd1: half[11] = 1'b1;
      2'd2: half[7] = 1'b1;
      default: half = 50'd0;
    endcase
  end

  assign sum_1 = term_x ^ term_y ^ term_z;
  assign carry_1 = ((term_x & term_y) | (term_x & term_z) | (term_y & term_z)) << 1;
  assign sum_2 = sum_1 ^ carry_1 ^ term_w;
  assign carry_2 = ((sum_1 & carry_1) | (sum_1 & term_w) | (carry_1 & term_w)) << 1;
  assign sum_3 = sum_2 ^ carry_2 ^ half;
  assign carry_3 = ((sum_2 & carry_2) | (sum_2 & half) | (carry_2 & half)) << 1;

  always_ff @(posedge clk) begin
    sum <= sum_3 + carry_3;
  end

endmodule
