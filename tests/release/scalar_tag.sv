// Scalar tag proof harness

module scalar_tag_check (
  input logic            clk,
  input logic            rst_n,
  input logic [63:0]     code_read_data,
  input logic            access_code,
  input logic            access_const,
  input logic            access_write,
  input logic            access_high,
  input logic [7:0]      access_row,
  input logic [31:0]     access_data,
  input logic [1:0]      batch_ready,
  input logic [1:0][4:0] batch_size,
  input logic [1:0]      batch_last,
  input logic [1:0]      entry_open,
  input logic [63:0]     const_read_data,
  input logic [127:0]    temp_data_0,
  input logic [127:0]    temp_data_1,
  input logic [127:0]    attribute,
  input logic            scan_en
);

  // Sequencer to operand stage
  logic       valid;
  logic       slot;
  logic [1:0] a_type;
  logic [7:0] a_swizzle;
  logic       a_negate;
  logic [1:0] b_type;
  logic [7:0] b_swizzle;
  logic       b_negate;
  logic       b_port_1;
  logic       b_unit;
  logic [1:0] c_type;
  logic       c_negate;
  logic [1:0] scale;
  logic       add_addend;
  logic       add_accumulator;
  logic       write_accumulator;
  logic       dot;
  logic       dot_three;
  logic       write_temp;
  logic       write_output;
  logic [2:0] dst_index;
  logic [3:0] mask;
  logic       out_buffer;
  logic [2:0] out_entry;
  logic       vertex_end;
  logic       scalar;
  logic       scalar_rsq;
  logic       const_capture;

  // Scalar unit handshake
  logic        scalar_start;
  logic        scalar_rsq_m1;
  logic [31:0] scalar_operand;
  logic        scalar_done;
  logic        scalar_write;

  sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .code_enable        (),
    .code_write         (),
    .code_read          (),
    .code_address       (),
    .code_write_data    (),
    .code_bit_mask      (),
    .code_read_data     (code_read_data),
    .const_enable       (),
    .const_write        (),
    .const_read         (),
    .const_address      (),
    .const_write_data   (),
    .const_bit_mask     (),
    .const_capture      (const_capture),
    .access_code        (access_code),
    .access_const       (access_const),
    .access_write       (access_write),
    .access_high        (access_high),
    .access_row         (access_row),
    .access_data        (access_data),
    .code_word          (),
    .batch_ready        (batch_ready),
    .batch_size         (batch_size),
    .batch_last         (batch_last),
    .batch_taken        (),
    .batch_taken_buffer (),
    .attribute_read     (),
    .attribute_buffer   (),
    .attribute_address  (),
    .vertex_retire      (),
    .retire_buffer      (),
    .entry_open         (entry_open),
    .out_close          (),
    .out_close_buffer   (),
    .out_close_count    (),
    .out_close_last     (),
    .valid              (valid),
    .slot               (slot),
    .a_type             (a_type),
    .a_swizzle          (a_swizzle),
    .a_negate           (a_negate),
    .b_type             (b_type),
    .b_swizzle          (b_swizzle),
    .b_negate           (b_negate),
    .b_port_1           (b_port_1),
    .b_unit             (b_unit),
    .c_type             (c_type),
    .c_negate           (c_negate),
    .scale              (scale),
    .add_addend         (add_addend),
    .add_accumulator    (add_accumulator),
    .write_accumulator  (write_accumulator),
    .dot                (dot),
    .dot_three          (dot_three),
    .write_temp         (write_temp),
    .write_output       (write_output),
    .dst_index          (dst_index),
    .mask               (mask),
    .out_buffer         (out_buffer),
    .out_entry          (out_entry),
    .vertex_end         (vertex_end),
    .scalar             (scalar),
    .scalar_rsq         (scalar_rsq),
    .temp_read          (),
    .temp_index_0       (),
    .temp_index_1       (),
    .scalar_done        (scalar_done),
    .scalar_write       (scalar_write),
    .scalar_slot        (),
    .scalar_index       (),
    .scalar_mask        (),
    .idle               ()
  );

  operand_stage u_operand (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .valid                (valid),
    .slot                 (slot),
    .a_type               (a_type),
    .a_swizzle            (a_swizzle),
    .a_negate             (a_negate),
    .b_type               (b_type),
    .b_swizzle            (b_swizzle),
    .b_negate             (b_negate),
    .b_port_1             (b_port_1),
    .b_unit               (b_unit),
    .c_type               (c_type),
    .c_negate             (c_negate),
    .scale                (scale),
    .add_addend           (add_addend),
    .add_accumulator      (add_accumulator),
    .write_accumulator    (write_accumulator),
    .dot                  (dot),
    .dot_three            (dot_three),
    .write_temp           (write_temp),
    .write_output         (write_output),
    .dst_index            (dst_index),
    .mask                 (mask),
    .out_buffer           (out_buffer),
    .out_entry            (out_entry),
    .vertex_end           (vertex_end),
    .scalar               (scalar),
    .scalar_rsq           (scalar_rsq),
    .const_capture        (const_capture),
    .const_read_data      (const_read_data),
    .const_row            (),
    .temp_data_0          (temp_data_0),
    .temp_data_1          (temp_data_1),
    .attribute            (attribute),
    .valid_m1             (),
    .slot_m1              (),
    .scale_m1             (),
    .negate_product_m1    (),
    .negate_addend_m1     (),
    .add_addend_m1        (),
    .add_accumulator_m1   (),
    .write_accumulator_m1 (),
    .dot_m1               (),
    .dot_three_m1         (),
    .write_temp_m1        (),
    .write_output_m1      (),
    .dst_index_m1         (),
    .mask_m1              (),
    .out_buffer_m1        (),
    .out_entry_m1         (),
    .vertex_end_m1        (),
    .scalar_start         (scalar_start),
    .scalar_rsq_m1        (scalar_rsq_m1),
    .operand_a            (),
    .operand_b            (),
    .operand_c            (),
    .scalar_operand       (scalar_operand)
  );

  scalar_unit u_scalar (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (scalar_start),
    .op_rsq       (scalar_rsq_m1),
    .operand      (scalar_operand),
    .result_valid (scalar_done),
    .result       ()
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Every result finds its tag at the head
  always_comb begin
    if (started) result_tagged: assert (scalar_write == scalar_done);
  end

  // Reach a written result after a reset in mid-run
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (started && !rst_n) reset_seen <= 1'b1;
  end

  always_comb begin
    if (started) result_after_reset: cover (reset_seen && scalar_write);
  end

endmodule

