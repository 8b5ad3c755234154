// Operand preparation

module operand_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid,
  input  logic         slot,
  input  logic [1:0]   a_type,
  input  logic [7:0]   a_swizzle,
  input  logic         a_negate,
  input  logic [1:0]   b_type,
  input  logic [7:0]   b_swizzle,
  input  logic         b_negate,
  input  logic         b_port_1,
  input  logic         b_unit,
  input  logic [1:0]   c_type,
  input  logic         c_negate,
  input  logic [1:0]   scale,
  input  logic         add_addend,
  input  logic         add_accumulator,
  input  logic         write_accumulator,
  input  logic         dot,
  input  logic         dot_three,
  input  logic         write_temp,
  input  logic         write_output,
  input  logic [2:0]   dst_index,
  input  logic [3:0]   mask,
  input  logic         out_buffer,
  input  logic [2:0]   out_entry,
  input  logic         vertex_end,
  input  logic         scalar,
  input  logic         scalar_rsq,
  input  logic         const_capture,
  input  logic [63:0]  const_read_data,
  output logic [63:0]  const_row,
  input  logic [127:0] temp_data_0,
  input  logic [127:0] temp_data_1,
  input  logic [127:0] attribute,
  output logic         valid_m1,
  output logic         slot_m1,
  output logic [1:0]   scale_m1,
  output logic         negate_product_m1,
  output logic         negate_addend_m1,
  output logic         add_addend_m1,
  output logic         add_accumulator_m1,
  output logic         write_accumulator_m1,
  output logic         dot_m1,
  output logic         dot_three_m1,
  output logic         write_temp_m1,
  output logic         write_output_m1,
  output logic [2:0]   dst_index_m1,
  output logic [3:0]   mask_m1,
  output logic         out_buffer_m1,
  output logic [2:0]   out_entry_m1,
  output logic         vertex_end_m1,
  output logic         scalar_start,
  output logic         scalar_rsq_m1,
  output logic [127:0] operand_a,
  output logic [63:0]  operand_b,
  output logic [127:0] operand_c,
  output logic [31:0]  scalar_operand
);

  // Capture the constant row beside the SRAM
  logic const_clk;

  clock_gate u_const_gate (
    .clk       (clk),
    .enable    (const_capture),
    .scan_en   (scan_en),
    .gated_clk (const_clk)
  );

  always_ff @(posedge const_clk) begin
    const_row <= const_read_data;
  end

  // Decode the source selects one-hot per lane, so that each select drives one lane's bits only
  logic [47:0] a_select;
  logic [63:0] b_select;
  logic [2:0]  c_select;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        a_select[12*i+j] = (a_type == 2'd0) && (a_swizzle[2*i +: 2] == 2'(j));
        a_select[12*i+4+j] = (a_type == 2'd1) && (a_swizzle[2*i +: 2] == 2'(j));
        a_select[12*i+8+j] = (a_type == 2'd2) && (a_swizzle[2*i +: 2] == 2'(j));
        b_select[16*i+j] = (b_type == 2'd0) && !b_port_1 && (b_swizzle[2*i +: 2] == 2'(j));
        b_select[16*i+4+j] = (b_type == 2'd0) && b_port_1 && (b_swizzle[2*i +: 2] == 2'(j));
        b_select[16*i+8+j] = (b_type == 2'd1) && (b_swizzle[2*i +: 2] == 2'(j));
        b_select[16*i+12+j] = (b_type == 2'd2) && (b_swizzle[2*i +: 2] == 2'(j));
      end
    end
    c_select = {c_type == 2'd2, c_type == 2'd1, c_type == 2'd0};
  end

  // Operand stage control
  logic             valid_op;
  logic             slot_op;
  logic [47:0]      a_select_op;
  logic             a_negate_op;
  logic [63:0]      b_select_op;
  logic             b_const_op;
  logic             b_negate_op;
  logic             b_unit_op;
  logic [2:0]       c_select_op;
  logic             c_negate_op;
  logic [1:0]       scale_op;
  logic             add_addend_op;
  logic             add_accumulator_op;
  logic             write_accumulator_op;
  logic             dot_op;
  logic             dot_three_op;
  logic             write_temp_op;
  logic             write_output_op;
  logic [2:0]       dst_index_op;
  logic [3:0]       mask_op;
  logic             out_buffer_op;
  logic [2:0]       out_entry_op;
  logic             vertex_end_op;
  logic             scalar_op;
  logic             scalar_rsq_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_op <= 1'b0;
      slot_op <= 1'b0;
      a_select_op <= 48'd0;
      a_negate_op <= 1'b0;
      b_select_op <= 64'd0;
      b_const_op <= 1'b0;
      b_negate_op <= 1'b0;
      b_unit_op <= 1'b0;
      c_select_op <= 3'd0;
      c_negate_op <= 1'b0;
      scale_op <= 2'd0;
      add_addend_op <= 1'b0;
      add_accumulator_op <= 1'b0;
      write_accumulator_op <= 1'b0;
      dot_op <= 1'b0;
      dot_three_op <= 1'b0;
      write_temp_op <= 1'b0;
      write_output_op <= 1'b0;
      dst_index_op <= 3'd0;
      mask_op <= 4'd0;
      out_buffer_op <= 1'b0;
      out_entry_op <= 3'd0;
      vertex_end_op <= 1'b0;
      scalar_op <= 1'b0;
      scalar_rsq_op <= 1'b0;
    end else begin
      valid_op <= valid;
      slot_op <= slot;
      a_select_op <= a_select;
      a_negate_op <= a_negate;
      b_select_op <= b_select;
      b_const_op <= (b_type == 2'd2);
      b_negate_op <= b_negate;
      b_unit_op <= b_unit;
      c_select_op <= c_select;
      c_negate_op <= c_negate;
      scale_op <= scale;
      add_addend_op <= add_addend;
      add_accumulator_op <= add_accumulator;
      write_accumulator_op <= write_accumulator;
      dot_op <= dot;
      dot_three_op <= dot_three;
      write_temp_op <= write_temp;
      write_output_op <= write_output;
      dst_index_op <= dst_index;
      mask_op <= mask;
      out_buffer_op <= out_buffer;
      out_entry_op <= out_entry;
      vertex_end_op <= vertex_end;
      scalar_op <= scalar;
      scalar_rsq_op <= scalar_rsq;
    end
  end

  // Saturating negation
  function automatic logic [31:0] negate(input logic [31:0] value);
    if (value == 32'h8000_0000) begin
      return 32'h7FFF_FFFF;
    end
    return -value;
  endfunction

  // Widen a coefficient to s15.16
  function automatic logic [31:0] widen(input logic [15:0] value, input logic [1:0] scale_field);
    case (scale_field)
      2'd0: return {{14{value[15]}}, value, 2'd0};
      2'd1: return {{12{value[15]}}, value, 4'd0};
      2'd2: return {{8{value[15]}}, value, 8'd0};
      default: return {value, 16'd0};
    endcase
  endfunction

  // Narrow s15.16 to a coefficient with saturation
  function automatic logic [15:0] narrow(input logic [31:2] value, input logic [1:0] scale_field);
    logic [31:0] shifted;
    case (scale_field)
      2'd0: shifted = {{2{value[31]}}, value[31:2]};
      2'd1: shifted = {{4{value[31]}}, value[31:4]};
      2'd2: shifted = {{8{value[31]}}, value[31:8]};
      default: shifted = {{16{value[31]}}, value[31:16]};
    endcase
    if (shifted[31:15] == {17{1'b0}} || shifted[31:15] == {17{1'b1}}) begin
      return shifted[15:0];
    end else if (shifted[31]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  // Coefficient equal to 1.0, for MOV and ADD through the multiplier
  function automatic logic [15:0] unit(input logic [1:0] scale_field);
    case (scale_field)
      2'd0: return 16'h4000;
      2'd1: return 16'h1000;
      2'd2: return 16'h0100;
      default: return 16'h0001;
    endcase
  endfunction

  // Select and swizzle the sources of each lane
  logic [127:0] const_wide;
  logic [127:0] const_narrow;
  logic [127:0] picked_a;
  logic [127:0] picked_b;
  logic [31:0]  picked_c [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      const_wide[32*j +: 32] = widen(const_row[16*j +: 16], scale_op);
      const_narrow[32*j +: 32] = {{16{const_row[16*j+15]}}, const_row[16*j +: 16]};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      picked_a[32*i +: 32] = 32'd0;
      picked_b[32*i +: 32] = 32'd0;
      for (int j = 0; j < 4; j++) begin
        picked_a[32*i +: 32] = picked_a[32*i +: 32]
          | ({32{a_select_op[12*i+j]}} & temp_data_0[32*j +: 32])
          | ({32{a_select_op[12*i+4+j]}} & attribute[32*j +: 32])
          | ({32{a_select_op[12*i+8+j]}} & const_wide[32*j +: 32]);
        picked_b[32*i +: 32] = picked_b[32*i +: 32]
          | ({32{b_select_op[16*i+j]}} & temp_data_0[32*j +: 32])
          | ({32{b_select_op[16*i+4+j]}} & temp_data_1[32*j +: 32])
          | ({32{b_select_op[16*i+8+j]}} & attribute[32*j +: 32])
          | ({32{b_select_op[16*i+12+j]}} & const_narrow[32*j +: 32]);
      end
      picked_c[i] = ({32{c_select_op[0]}} & temp_data_1[32*i +: 32])
        | ({32{c_select_op[1]}} & attribute[32*i +: 32])
        | ({32{c_select_op[2]}} & const_wide[32*i +: 32]);
    end
  end

  // Convert, and prepare the negations
  // Every negation is carried out in multiply 1, A and B in the Booth digits and C in the addend row. A
  // negated most negative value is moved up by one here, so that the negation saturates.
  logic [127:0] lane_a;
  logic [63:0]  lane_b;
  logic [127:0] lane_c;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] coefficient;
      coefficient = b_const_op ? picked_b[32*i +: 16] : narrow(picked_b[32*i+2 +: 30], scale_op);
      lane_a[32*i +: 32] = (a_negate_op && (picked_a[32*i +: 32] == 32'h8000_0000)) ? 32'h8000_0001 : picked_a[32*i +: 32];
      lane_c[32*i +: 32] = (c_negate_op && (picked_c[i] == 32'h8000_0000)) ? 32'h8000_0001 : picked_c[i];
      if (b_unit_op) begin
        lane_b[16*i +: 16] = unit(scale_op);
      end else if (b_negate_op && (coefficient == 16'h8000)) begin
        lane_b[16*i +: 16] = 16'h8001;
      end else begin
        lane_b[16*i +: 16] = coefficient;
      end
    end
  end

  // Multiply 1 registers, and x of source A for the scalar unit
  always_ff @(posedge clk) begin
    operand_a <= lane_a;
    operand_b <= lane_b;
    operand_c <= lane_c;
    scalar_operand <= a_negate_op ? negate(picked_a[31:0]) : picked_a[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_m1 <= 1'b0;
      slot_m1 <= 1'b0;
      scale_m1 <= 2'd0;
      negate_product_m1 <= 1'b0;
      negate_addend_m1 <= 1'b0;
      add_addend_m1 <= 1'b0;
      add_accumulator_m1 <= 1'b0;
      write_accumulator_m1 <= 1'b0;
      dot_m1 <= 1'b0;
      dot_three_m1 <= 1'b0;
      write_temp_m1 <= 1'b0;
      write_output_m1 <= 1'b0;
      dst_index_m1 <= 3'd0;
      mask_m1 <= 4'd0;
      out_buffer_m1 <= 1'b0;
      out_entry_m1 <= 3'd0;
      vertex_end_m1 <= 1'b0;
      scalar_start <= 1'b0;
      scalar_rsq_m1 <= 1'b0;
    end else begin
      valid_m1 <= valid_op;
      slot_m1 <= slot_op;
      scale_m1 <= scale_op;
      negate_product_m1 <= a_negate_op ^ (b_negate_op && !b_unit_op);
      negate_addend_m1 <= c_negate_op && add_addend_op;
      add_addend_m1 <= add_addend_op;
      add_accumulator_m1 <= add_accumulator_op;
      write_accumulator_m1 <= write_accumulator_op;
      dot_m1 <= dot_op;
      dot_three_m1 <= dot_three_op;
      write_temp_m1 <= write_temp_op;
      write_output_m1 <= write_output_op;
      dst_index_m1 <= dst_index_op;
      mask_m1 <= mask_op;
      out_buffer_m1 <= out_buffer_op;
      out_entry_m1 <= out_entry_op;
      vertex_end_m1 <= vertex_end_op;
      scalar_start <= valid_op && scalar_op;
      scalar_rsq_m1 <= scalar_rsq_op;
    end
  end

endmodule
