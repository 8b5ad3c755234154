// Scalar reciprocal and inverse square root

module scalar_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        op_rsq,
  input  logic [31:0] operand,
  output logic        result_valid,
  output logic [31:0] result
);

  localparam logic [4:0] NineStep = 5'd1;
  localparam logic [4:0] FirstDigitRcp = 5'd1;
  localparam logic [4:0] FirstDigitRsq = 5'd4;
  localparam logic [4:0] LastDigit = 5'd15;
  localparam logic [4:0] LastStep = 5'd16;

  logic        busy;
  logic [4:0]  step;
  logic        rsq;
  logic [31:0] operand_held;

  logic [31:0] divisor;
  logic [34:0] divisor_x9;
  logic [40:0] residual;
  logic [37:0] product;
  logic        saturate;
  logic        negate;

  logic        iterate;
  logic        last_step;
  logic        nine_step;

  logic        sign;
  logic [31:0] magnitude;
  logic        is_zero;
  logic        is_one;
  logic        is_two;
  logic        is_three;
  logic        is_four;
  logic [40:0] residual_start;
  logic [37:0] product_start;
  logic [31:0] result_start;

  logic [43:0] scaled;
  logic [43:0] product_x8;
  logic [43:0] product_x16;
  logic [43:0] square_1;
  logic [43:0] square_2;
  logic [43:0] square_3;
  logic [43:0] sum_1;
  logic [43:0] carry_1;
  logic [43:0] sum_2;
  logic [43:0] carry_2;
  logic [43:0] partial_sum_3;
  logic [43:0] partial_carry_3;
  logic [43:0] sum_3;
  logic [43:0] carry_3;
  logic        negative_1;
  logic        negative_2;
  logic        negative_3;

  // Keep only bits 39 to 1 of a trial. Bit 0 only feeds the carry-in, and a
  // kept residual stays below 2^39 until the last digit, which discards it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [44:0] trial_1;
  logic [44:0] trial_2;
  logic [44:0] trial_3;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [37:0] product_x4;
  logic [37:0] update_1;
  logic [37:0] update_2;
  logic [37:0] update_3;
  logic [1:0]  digit;
  logic [38:0] residual_chosen;
  logic [37:0] product_chosen;
  logic [40:0] residual_next;

  logic [31:0] final_magnitude;
  logic [31:0] final_result;

  function automatic logic [42:0] majority(
    input logic [42:0] first,
    input logic [42:0] second,
    input logic [42:0] third
  );
    return (first & second) | (first & third) | (second & third);
  endfunction

  // Carry out of bit 42 of first + second + 1, by a balanced tree
  function automatic logic carry_into_top(input logic [42:0] first, input logic [42:0] second);
    logic [63:0] generates;
    logic [63:0] propagates;
    generates = 64'd0;
    propagates = {64{1'b1}};
    generates[42:0] = first & second;
    propagates[42:0] = first | second;
    generates[0] = generates[0] | propagates[0];
    for (int span = 1; span < 64; span = span * 2) begin
      for (int low = 0; low < 64; low = low + 2 * span) begin
        generates[low] = generates[low + span] | (propagates[low + span] & generates[low]);
        propagates[low] = propagates[low + span] & propagates[low];
      end
    end
    return generates[0];
  endfunction

  // Sequence the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 5'd0;
    end else if (busy) begin
      busy <= (step != LastStep);
      step <= step + 5'd1;
    end
  end

  // Run RCP for 15 digits and RSQ for its last 12
  always_comb begin
    iterate = busy & (step >= (rsq ? FirstDigitRsq : FirstDigitRcp)) & (step <= LastDigit);
    last_step = busy & (step == LastStep);
    nine_step = busy & (step == NineStep);
  end

  // Capture the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsq <= 1'b0;
      operand_held <= 32'd0;
    end else if (start) begin
      rsq <= op_rsq;
      operand_held <= operand;
    end
  end

  // Take the magnitude
  always_comb begin
    sign = operand_held[31];
    magnitude = sign ? -operand_held : operand_held;
  end

  // Recognize the operands that the recurrence does not cover
  always_comb begin
    is_zero = (operand_held == 32'd0);
    is_one = (operand_held == 32'd1) | (operand_held == 32'hFFFF_FFFF);
    is_two = (operand_held == 32'd2) | (operand_held == 32'hFFFF_FFFE);
    is_three = (operand_held == 32'd3) | (operand_held == 32'hFFFF_FFFD);
    is_four = (operand_held == 32'd4) | (operand_held == 32'hFFFF_FFFC);
  end

  // Start from a preset first digit where it is not zero, because an RCP
  // quotient reaches 2^30 only for a magnitude of 3 or 4 and an RSQ root
  // reaches 2^24 only for a magnitude of 1. RSQ parks twice the divisor in
  // the product for one step, so that the update adder forms nine times it.
  always_comb begin
    residual_start = 41'd32;
    product_start = {6'd0, magnitude};
    result_start = 32'd0;
    if (rsq) begin
      residual_start = {38'd0, !is_one, 2'b00};
      product_start = (step == 5'd0) ? {5'd0, magnitude, 1'b0} : {37'd0, is_one};
      result_start = {31'd0, is_one};
    end else if (is_three) begin
      residual_start = 41'd8;
      result_start = 32'd1;
    end else if (is_four) begin
      residual_start = 41'd0;
      result_start = 32'd1;
    end
  end

  // Hold the divisor terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= 32'd0;
      divisor_x9 <= 35'd0;
      saturate <= 1'b0;
      negate <= 1'b0;
    end else begin
      if (!iterate) begin
        divisor <= rsq ? magnitude : 32'd0;
        saturate <= is_zero | (!rsq & (is_one | is_two));
        negate <= sign & !rsq;
      end
      if (!rsq) begin
        divisor_x9 <= 35'd0;
      end else if (nine_step) begin
        divisor_x9 <= update_1[34:0];
      end
    end
  end

  // Form the trials 16w - 8dP - d^2 D for the digits 1 to 3. RCP uses the
  // same trials with the product held at the divisor and no square terms, so
  // that a trial is 8 (4R - dD) and needs no mode select.
  always_comb begin
    scaled = {1'b0, residual, 2'b00};
    product_x8 = {3'b000, product, 3'b000};
    product_x16 = {2'b00, product, 4'b0000};
    square_1 = {12'd0, divisor};
    square_2 = {10'd0, divisor, 2'b00};
    square_3 = {9'd0, divisor_x9};
  end

  // Compress each trial to a sum and a carry vector
  always_comb begin
    sum_1 = scaled ^ ~product_x8 ^ ~square_1;
    carry_1 = {majority(scaled[42:0], ~product_x8[42:0], ~square_1[42:0]), 1'b1};
    sum_2 = scaled ^ ~product_x16 ^ ~square_2;
    carry_2 = {majority(scaled[42:0], ~product_x16[42:0], ~square_2[42:0]), 1'b1};
    partial_sum_3 = scaled ^ ~product_x16 ^ ~product_x8;
    partial_carry_3 = {majority(scaled[42:0], ~product_x16[42:0], ~product_x8[42:0]), 1'b1};
    sum_3 = partial_sum_3 ^ partial_carry_3 ^ ~square_3;
    carry_3 = {majority(partial_sum_3[42:0], partial_carry_3[42:0], ~square_3[42:0]), 1'b1};
  end

  // Add each pair with a carry-in of one
  always_comb begin
    trial_1 = {sum_1, 1'b1} + {carry_1, 1'b1};
    trial_2 = {sum_2, 1'b1} + {carry_2, 1'b1};
    trial_3 = {sum_3, 1'b1} + {carry_3, 1'b1};
  end

  // Find the trial signs by a separate carry tree, because they steer the
  // digit select and must not wait for the sum bits.
  always_comb begin
    negative_1 = sum_1[43] ^ carry_1[43] ^ carry_into_top(sum_1[42:0], carry_1[42:0]);
    negative_2 = sum_2[43] ^ carry_2[43] ^ carry_into_top(sum_2[42:0], carry_2[42:0]);
    negative_3 = sum_3[43] ^ carry_3[43] ^ carry_into_top(sum_3[42:0], carry_3[42:0]);
  end

  // Update the running product of root and divisor
  always_comb begin
    product_x4 = {product[35:0], 2'b00};
    update_1 = product_x4 + {6'd0, divisor};
    update_2 = product_x4 + {5'd0, divisor, 1'b0};
    update_3 = product_x4 + {5'd0, divisor, 1'b0} + {6'd0, divisor};
  end

  // Select the largest digit that keeps the residual positive
  always_comb begin
    if (!negative_3) begin
      digit = 2'd3;
      residual_chosen = trial_3[39:1];
      product_chosen = update_3;
    end else if (!negative_2) begin
      digit = 2'd2;
      residual_chosen = trial_2[39:1];
      product_chosen = update_2;
    end else if (!negative_1) begin
      digit = 2'd1;
      residual_chosen = trial_1[39:1];
      product_chosen = update_1;
    end else begin
      digit = 2'd0;
      residual_chosen = scaled[38:0];
      product_chosen = product_x4;
    end
  end

  // Scale the residual for the next digit, by 16 for RSQ and by 4 for RCP
  always_comb begin
    residual_next = rsq ? {residual_chosen, 2'b00} : {2'b00, residual_chosen};
  end

  // Saturate and restore the sign
  always_comb begin
    final_magnitude = saturate ? 32'h7FFF_FFFF : {1'b0, result[30:0]};
    final_result = negate ? -final_magnitude : final_magnitude;
  end

  // Reload the start values whenever the recurrence is not running, so that
  // an idle unit settles and needs no hold. The result register collects the
  // digits and then holds the result for one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= 41'd0;
      product <= 38'd0;
      result <= 32'd0;
    end else if (iterate) begin
      residual <= residual_next;
      product <= rsq ? product_chosen : product;
      result <= {result[29:0], digit};
    end else if (last_step) begin
      result <= final_result;
    end else begin
      residual <= residual_start;
      product <= product_start;
      result <= result_start;
    end
  end

  // Flag the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= last_step;
    end
  end

endmodule
