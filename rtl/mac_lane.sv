// Multiply-accumulate lane

module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        slot,
  input  logic [1:0]  scale,
  input  logic        negate_product,
  input  logic        negate_addend,
  input  logic        add_addend,
  input  logic        add_accumulator,
  input  logic        write_accumulator,
  input  logic [31:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic [31:0] operand_c,
  output logic [47:0] product,
  output logic [48:0] result
);

  // Sign-extension constant of the eight partial products, -(2^32 + 2^34 + ... + 2^46)
  localparam logic [47:0] SignCorrection = 48'hAAAB_0000_0000;

  logic [16:0] booth_bits;
  logic [7:0]  digit_negative;
  logic [47:0] partial [8];
  logic [47:0] correction;
  logic [47:0] addend;

  // Booth radix-4 partial products
  // Negating every digit negates the product exactly. The operand stage has already moved a negated most
  // negative operand up by one, so the product is that of the saturated negation.
  assign booth_bits = {operand_b, 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0]  triple;
      logic        one;
      logic        two;
      logic [32:0] magnitude;
      logic [32:0] row;
      triple = booth_bits[2*k +: 3];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b011) || (triple == 3'b100);
      digit_negative[k] = triple[2] ^ negate_product;
      if (two) begin
        magnitude = {operand_a, 1'b0};
      end else if (one) begin
        magnitude = {operand_a[31], operand_a};
      end else begin
        magnitude = 33'd0;
      end
      row = digit_negative[k] ? ~magnitude : magnitude;
      partial[k] = 48'({~row[32], row[31:0]}) << (2 * k);
    end
  end

  // Collect the negation carries and the sign-extension constant in one row
  always_comb begin
    correction = SignCorrection;
    for (int k = 0; k < 8; k++) begin
      correction[2 * k] = digit_negative[k];
    end
  end

  // Scale the addend to product units, inverted for a negation whose carry-in joins the last row
  logic [47:0] scaled;

  always_comb begin
    case (scale)
      2'd0: scaled = {{2{operand_c[31]}}, operand_c, 14'd0};
      2'd1: scaled = {{4{operand_c[31]}}, operand_c, 12'd0};
      2'd2: scaled = {{8{operand_c[31]}}, operand_c, 8'd0};
      default: scaled = {{16{operand_c[31]}}, operand_c};
    endcase
    if (!add_addend) begin
      addend = 48'd0;
    end else if (negate_addend) begin
      addend = ~scaled;
    end else begin
      addend = scaled;
    end
  end

  // Compress ten rows to two
  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z, input logic carry_in);
    logic [47:0] sum_bits;
    logic [47:0] carry_bits;
    sum_bits = x ^ y ^ z;
    carry_bits = {((x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0])), carry_in};
    return {carry_bits, sum_bits};
  endfunction

  logic [95:0] level1_a;
  logic [95:0] level1_b;
  logic [95:0] level1_c;
  logic [95:0] level2_a;
  logic [95:0] level2_b;
  logic [95:0] level3;
  logic [95:0] level4;
  logic [95:0] level5;

  assign level1_a = compress(partial[0], partial[1], partial[2], 1'b0);
  assign level1_b = compress(partial[3], partial[4], partial[5], 1'b0);
  assign level1_c = compress(partial[6], partial[7], correction, 1'b0);
  assign level2_a = compress(level1_a[47:0], level1_a[95:48], level1_b[47:0], 1'b0);
  assign level2_b = compress(level1_b[95:48], level1_c[47:0], level1_c[95:48], 1'b0);
  assign level3 = compress(level2_a[47:0], level2_a[95:48], level2_b[47:0], 1'b0);
  assign level4 = compress(level3[47:0], level3[95:48], level2_b[95:48], negate_addend);
  assign level5 = compress(level4[47:0], level4[95:48], addend, 1'b0);

  // Multiply 1 registers
  logic [47:0] sum_row;
  logic [47:0] carry_row;
  logic        valid_m2;
  logic        slot_m2;
  logic [1:0]  scale_m2;
  logic        add_accumulator_m2;
  logic        write_accumulator_m2;

  always_ff @(posedge clk) begin
    sum_row <= level5[47:0];
    carry_row <= level5[95:48];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_m2 <= 1'b0;
      slot_m2 <= 1'b0;
      scale_m2 <= 2'd0;
      add_accumulator_m2 <= 1'b0;
      write_accumulator_m2 <= 1'b0;
    end else begin
      valid_m2 <= valid;
      slot_m2 <= slot;
      scale_m2 <= scale;
      add_accumulator_m2 <= add_accumulator;
      write_accumulator_m2 <= write_accumulator;
    end
  end

  // Add the two rows
  logic       valid_acc;
  logic       slot_acc;
  logic [1:0] scale_acc;
  logic       add_accumulator_acc;
  logic       write_accumulator_acc;

  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_acc <= 1'b0;
      slot_acc <= 1'b0;
      scale_acc <= 2'd0;
      add_accumulator_acc <= 1'b0;
      write_accumulator_acc <= 1'b0;
    end else begin
      valid_acc <= valid_m2;
      slot_acc <= slot_m2;
      scale_acc <= scale_m2;
      add_accumulator_acc <= add_accumulator_m2;
      write_accumulator_acc <= write_accumulator_m2;
    end
  end

  // Accumulate with saturation
  logic [47:0] accumulator [2];
  logic [47:0] accumulator_in;
  logic [48:0] total;
  logic [47:0] saturated;

  assign accumulator_in = (add_accumulator_acc ? accumulator[slot_acc] : 48'd0);
  assign total = {product[47], product} + {accumulator_in[47], accumulator_in};

  always_comb begin
    if (total[48] != total[47]) begin
      saturated = total[48] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
    end else begin
      saturated = total[47:0];
    end
  end

  // Add the rounding half for write-back beside the accumulation, so that write-back needs no carry chain.
  // Saturating the sum first would change no written value, because every sum outside 48 bits also
  // saturates in 32 bits after the shift.
  logic [48:0] half;
  logic [48:0] round_sum;
  logic [48:0] round_carry;

  always_comb begin
    half = 49'd0;
    case (scale_acc)
      2'd0: half[13] = 1'b1;
      2'd1: half[11] = 1'b1;
      2'd2: half[7] = 1'b1;
      default: half = 49'd0;
    endcase
  end

  assign round_sum = {product[47], product} ^ {accumulator_in[47], accumulator_in} ^ half;
  assign round_carry = (({product[47], product} & {accumulator_in[47], accumulator_in}) | ({product[47], product} & half) | ({accumulator_in[47], accumulator_in} & half)) << 1;

  always_ff @(posedge clk) begin
    result <= round_sum + round_carry;
  end

  // Accumulator of each slot
  for (genvar s = 0; s < 2; s++) begin : g_accumulator
    logic load;
    logic gated_clk;

    assign load = valid_acc && write_accumulator_acc && (slot_acc == 1'(s));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[s] <= 48'd0;
      end else begin
        accumulator[s] <= saturated;
      end
    end
  end

endmodule
