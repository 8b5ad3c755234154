// Vertex shader

module vshader #(
  parameter int TEMPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         attr_valid,
  output logic         attr_ready,
  input  logic [127:0] attr_data,
  input  logic         attr_last,
  output logic         vtx_valid,
  input  logic         vtx_ready,
  output logic [127:0] vtx_data,
  output logic         vtx_last,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // Register port
  logic        writer_idle;
  logic        shader_idle;
  logic        output_idle;
  logic        hold;
  logic [4:0]  in_count;
  logic [3:0]  out_count;
  logic        access_code;
  logic        access_const;
  logic        access_write;
  logic        access_high;
  logic [7:0]  access_row;
  logic [31:0] access_data;
  logic [63:0] code_word;
  logic [63:0] const_row;

  reg_port u_reg_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .reg_clk      (reg_clk),
    .reg_rst_n    (port_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .writer_idle  (writer_idle),
    .shader_idle  (shader_idle),
    .output_idle  (output_idle),
    .hold         (hold),
    .in_count     (in_count),
    .out_count    (out_count),
    .access_code  (access_code),
    .access_const (access_const),
    .access_write (access_write),
    .access_high  (access_high),
    .access_row   (access_row),
    .access_data  (access_data),
    .code_word    (code_word),
    .const_row    (const_row)
  );

  // Code and constant SRAMs
  logic        code_enable;
  logic        code_write;
  logic        code_read;
  logic [7:0]  code_address;
  logic [63:0] code_write_data;
  logic [63:0] code_bit_mask;
  logic [63:0] code_read_data;
  logic        const_enable;
  logic        const_write;
  logic        const_read;
  logic [7:0]  const_address;
  logic [63:0] const_write_data;
  logic [63:0] const_bit_mask;
  logic [63:0] const_read_data;
  logic        const_capture;

  sram_256x64 u_code_ram (
    .clk        (clk),
    .enable     (code_enable),
    .write      (code_write),
    .read       (code_read),
    .address    (code_address),
    .write_data (code_write_data),
    .bit_mask   (code_bit_mask),
    .read_data  (code_read_data)
  );

  sram_256x64 u_const_ram (
    .clk        (clk),
    .enable     (const_enable),
    .write      (const_write),
    .read       (const_read),
    .address    (const_address),
    .write_data (const_write_data),
    .bit_mask   (const_bit_mask),
    .read_data  (const_read_data)
  );

  // Sequencer
  logic            batch_taken;
  logic            batch_taken_buffer;
  logic [1:0]      batch_ready;
  logic [1:0][4:0] batch_size;
  logic [1:0]      batch_last;
  logic            attribute_read;
  logic            attribute_buffer;
  logic [7:0]      attribute_address;
  logic            vertex_retire;
  logic            retire_buffer;
  logic [1:0]      entry_open;
  logic            out_close;
  logic            out_close_buffer;
  logic [3:0]      out_close_count;
  logic            out_close_last;
  logic            issue_valid;
  logic            issue_slot;
  logic [1:0]      a_type;
  logic [7:0]      a_swizzle;
  logic            a_negate;
  logic [1:0]      b_type;
  logic [7:0]      b_swizzle;
  logic            b_negate;
  logic            b_port_1;
  logic            b_unit;
  logic [1:0]      c_type;
  logic            c_negate;
  logic [1:0]      issue_scale;
  logic            issue_add_addend;
  logic            issue_add_accumulator;
  logic            issue_write_accumulator;
  logic            issue_dot;
  logic            issue_dot_three;
  logic            issue_write_temp;
  logic            issue_write_output;
  logic [2:0]      issue_dst_index;
  logic [3:0]      issue_mask;
  logic            issue_out_buffer;
  logic [2:0]      issue_out_entry;
  logic            issue_vertex_end;
  logic            issue_scalar;
  logic            issue_scalar_rsq;
  logic            temp_read;
  logic [3:0]      temp_index_0;
  logic [3:0]      temp_index_1;
  logic            scalar_done;
  logic            scalar_write;
  logic            scalar_slot;
  logic [2:0]      scalar_index;
  logic [3:0]      scalar_mask;

  sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .code_enable        (code_enable),
    .code_write         (code_write),
    .code_read          (code_read),
    .code_address       (code_address),
    .code_write_data    (code_write_data),
    .code_bit_mask      (code_bit_mask),
    .code_read_data     (code_read_data),
    .const_enable       (const_enable),
    .const_write        (const_write),
    .const_read         (const_read),
    .const_address      (const_address),
    .const_write_data   (const_write_data),
    .const_bit_mask     (const_bit_mask),
    .const_capture      (const_capture),
    .access_code        (access_code),
    .access_const       (access_const),
    .access_write       (access_write),
    .access_high        (access_high),
    .access_row         (access_row),
    .access_data        (access_data),
    .code_word          (code_word),
    .batch_ready        (batch_ready),
    .batch_size         (batch_size),
    .batch_last         (batch_last),
    .batch_taken        (batch_taken),
    .batch_taken_buffer (batch_taken_buffer),
    .attribute_read     (attribute_read),
    .attribute_buffer   (attribute_buffer),
    .attribute_address  (attribute_address),
    .vertex_retire      (vertex_retire),
    .retire_buffer      (retire_buffer),
    .entry_open         (entry_open),
    .out_close          (out_close),
    .out_close_buffer   (out_close_buffer),
    .out_close_count    (out_close_count),
    .out_close_last     (out_close_last),
    .valid              (issue_valid),
    .slot               (issue_slot),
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
    .scale              (issue_scale),
    .add_addend         (issue_add_addend),
    .add_accumulator    (issue_add_accumulator),
    .write_accumulator  (issue_write_accumulator),
    .dot                (issue_dot),
    .dot_three          (issue_dot_three),
    .write_temp         (issue_write_temp),
    .write_output       (issue_write_output),
    .dst_index          (issue_dst_index),
    .mask               (issue_mask),
    .out_buffer         (issue_out_buffer),
    .out_entry          (issue_out_entry),
    .vertex_end         (issue_vertex_end),
    .scalar             (issue_scalar),
    .scalar_rsq         (issue_scalar_rsq),
    .temp_read          (temp_read),
    .temp_index_0       (temp_index_0),
    .temp_index_1       (temp_index_1),
    .scalar_done        (scalar_done),
    .scalar_write       (scalar_write),
    .scalar_slot        (scalar_slot),
    .scalar_index       (scalar_index),
    .scalar_mask        (scalar_mask),
    .idle               (shader_idle)
  );

  // Input buffers
  logic [1:0]      in_ram_enable;
  logic [1:0]      in_ram_write;
  logic [1:0]      in_ram_read;
  logic [1:0][7:0] in_ram_address;
  logic [127:0]    in_ram_write_data;
  logic [63:0]     in_a_lo_data;
  logic [63:0]     in_a_hi_data;
  logic [63:0]     in_b_lo_data;
  logic [63:0]     in_b_hi_data;
  logic [127:0]    attribute;

  input_buffer u_input_buffer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .attr_valid         (attr_valid),
    .attr_ready         (attr_ready),
    .attr_data          (attr_data),
    .attr_last          (attr_last),
    .hold               (hold),
    .in_count           (in_count),
    .ram_enable         (in_ram_enable),
    .ram_write          (in_ram_write),
    .ram_read           (in_ram_read),
    .ram_address        (in_ram_address),
    .ram_write_data     (in_ram_write_data),
    .a_lo_data          (in_a_lo_data),
    .a_hi_data          (in_a_hi_data),
    .b_lo_data          (in_b_lo_data),
    .b_hi_data          (in_b_hi_data),
    .read               (attribute_read),
    .read_buffer        (attribute_buffer),
    .read_address       (attribute_address),
    .attribute          (attribute),
    .batch_ready        (batch_ready),
    .batch_size         (batch_size),
    .batch_last         (batch_last),
    .batch_taken        (batch_taken),
    .batch_taken_buffer (batch_taken_buffer),
    .vertex_retire      (vertex_retire),
    .retire_buffer      (retire_buffer),
    .idle               (writer_idle)
  );

  sram_256x64 u_in_ram_a_lo (
    .clk        (clk),
    .enable     (in_ram_enable[0]),
    .write      (in_ram_write[0]),
    .read       (in_ram_read[0]),
    .address    (in_ram_address[0]),
    .write_data (in_ram_write_data[63:0]),
    .bit_mask   ({64{1'b1}}),
    .read_data  (in_a_lo_data)
  );

  sram_256x64 u_in_ram_a_hi (
    .clk        (clk),
    .enable     (in_ram_enable[0]),
    .write      (in_ram_write[0]),
    .read       (in_ram_read[0]),
    .address    (in_ram_address[0]),
    .write_data (in_ram_write_data[127:64]),
    .bit_mask   ({64{1'b1}}),
    .read_data  (in_a_hi_data)
  );

  sram_256x64 u_in_ram_b_lo (
    .clk        (clk),
    .enable     (in_ram_enable[1]),
    .write      (in_ram_write[1]),
    .read       (in_ram_read[1]),
    .address    (in_ram_address[1]),
    .write_data (in_ram_write_data[63:0]),
    .bit_mask   ({64{1'b1}}),
    .read_data  (in_b_lo_data)
  );

  sram_256x64 u_in_ram_b_hi (
    .clk        (clk),
    .enable     (in_ram_enable[1]),
    .write      (in_ram_write[1]),
    .read       (in_ram_read[1]),
    .address    (in_ram_address[1]),
    .write_data (in_ram_write_data[127:64]),
    .bit_mask   ({64{1'b1}}),
    .read_data  (in_b_hi_data)
  );

  // Temporaries
  logic [127:0] temp_data_0;
  logic [127:0] temp_data_1;
  logic         wb_temp_write;
  logic         wb_temp_slot;
  logic [2:0]   wb_temp_index;
  logic [3:0]   wb_temp_mask;
  logic [127:0] wb_temp_data;
  logic [31:0]  scalar_result;

  temp_regfile #(
    .TEMPS (TEMPS)
  ) u_temps (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (temp_read),
    .read_slot    (issue_slot),
    .read_index_0 (temp_index_0),
    .read_index_1 (temp_index_1),
    .read_data_0  (temp_data_0),
    .read_data_1  (temp_data_1),
    .write        (wb_temp_write),
    .write_slot   (wb_temp_slot),
    .write_index  (wb_temp_index),
    .write_mask   (wb_temp_mask),
    .write_data   (wb_temp_data),
    .scalar_write (scalar_write),
    .scalar_slot  (scalar_slot),
    .scalar_index (scalar_index),
    .scalar_mask  (scalar_mask),
    .scalar_data  (scalar_result)
  );

  // Operand stage
  logic         m1_valid;
  logic         m1_slot;
  logic [1:0]   m1_scale;
  logic         m1_negate_product;
  logic         m1_negate_addend;
  logic         m1_add_addend;
  logic         m1_add_accumulator;
  logic         m1_write_accumulator;
  logic         m1_dot;
  logic         m1_dot_three;
  logic         m1_write_temp;
  logic         m1_write_output;
  logic [2:0]   m1_dst_index;
  logic [3:0]   m1_mask;
  logic         m1_out_buffer;
  logic [2:0]   m1_out_entry;
  logic         m1_vertex_end;
  logic         scalar_start;
  logic         m1_scalar_rsq;
  logic [127:0] operand_a;
  logic [63:0]  operand_b;
  logic [127:0] operand_c;
  logic [31:0]  scalar_operand;

  operand_stage u_operand (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .valid                (issue_valid),
    .slot                 (issue_slot),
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
    .scale                (issue_scale),
    .add_addend           (issue_add_addend),
    .add_accumulator      (issue_add_accumulator),
    .write_accumulator    (issue_write_accumulator),
    .dot                  (issue_dot),
    .dot_three            (issue_dot_three),
    .write_temp           (issue_write_temp),
    .write_output         (issue_write_output),
    .dst_index            (issue_dst_index),
    .mask                 (issue_mask),
    .out_buffer           (issue_out_buffer),
    .out_entry            (issue_out_entry),
    .vertex_end           (issue_vertex_end),
    .scalar               (issue_scalar),
    .scalar_rsq           (issue_scalar_rsq),
    .const_capture        (const_capture),
    .const_read_data      (const_read_data),
    .const_row            (const_row),
    .temp_data_0          (temp_data_0),
    .temp_data_1          (temp_data_1),
    .attribute            (attribute),
    .valid_m1             (m1_valid),
    .slot_m1              (m1_slot),
    .scale_m1             (m1_scale),
    .negate_product_m1    (m1_negate_product),
    .negate_addend_m1     (m1_negate_addend),
    .add_addend_m1        (m1_add_addend),
    .add_accumulator_m1   (m1_add_accumulator),
    .write_accumulator_m1 (m1_write_accumulator),
    .dot_m1               (m1_dot),
    .dot_three_m1         (m1_dot_three),
    .write_temp_m1        (m1_write_temp),
    .write_output_m1      (m1_write_output),
    .dst_index_m1         (m1_dst_index),
    .mask_m1              (m1_mask),
    .out_buffer_m1        (m1_out_buffer),
    .out_entry_m1         (m1_out_entry),
    .vertex_end_m1        (m1_vertex_end),
    .scalar_start         (scalar_start),
    .scalar_rsq_m1        (m1_scalar_rsq),
    .operand_a            (operand_a),
    .operand_b            (operand_b),
    .operand_c            (operand_c),
    .scalar_operand       (scalar_operand)
  );

  // Lanes, x to w from west to east
  logic [47:0] product_x;
  logic [47:0] product_y;
  logic [47:0] product_z;
  logic [47:0] product_w;
  logic [48:0] result_x;
  logic [48:0] result_y;
  logic [48:0] result_z;
  logic [48:0] result_w;

  mac_lane u_lane_x (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .valid             (m1_valid),
    .slot              (m1_slot),
    .scale             (m1_scale),
    .negate_product    (m1_negate_product),
    .negate_addend     (m1_negate_addend),
    .add_addend        (m1_add_addend),
    .add_accumulator   (m1_add_accumulator),
    .write_accumulator (m1_write_accumulator),
    .operand_a         (operand_a[31:0]),
    .operand_b         (operand_b[15:0]),
    .operand_c         (operand_c[31:0]),
    .product           (product_x),
    .result            (result_x)
  );

  mac_lane u_lane_y (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .valid             (m1_valid),
    .slot              (m1_slot),
    .scale             (m1_scale),
    .negate_product    (m1_negate_product),
    .negate_addend     (m1_negate_addend),
    .add_addend        (m1_add_addend),
    .add_accumulator   (m1_add_accumulator),
    .write_accumulator (m1_write_accumulator),
    .operand_a         (operand_a[63:32]),
    .operand_b         (operand_b[31:16]),
    .operand_c         (operand_c[63:32]),
    .product           (product_y),
    .result            (result_y)
  );

  mac_lane u_lane_z (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .valid             (m1_valid),
    .slot              (m1_slot),
    .scale             (m1_scale),
    .negate_product    (m1_negate_product),
    .negate_addend     (m1_negate_addend),
    .add_addend        (m1_add_addend),
    .add_accumulator   (m1_add_accumulator),
    .write_accumulator (m1_write_accumulator),
    .operand_a         (operand_a[95:64]),
    .operand_b         (operand_b[47:32]),
    .operand_c         (operand_c[95:64]),
    .product           (product_z),
    .result            (result_z)
  );

  mac_lane u_lane_w (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .valid             (m1_valid),
    .slot              (m1_slot),
    .scale             (m1_scale),
    .negate_product    (m1_negate_product),
    .negate_addend     (m1_negate_addend),
    .add_addend        (m1_add_addend),
    .add_accumulator   (m1_add_accumulator),
    .write_accumulator (m1_write_accumulator),
    .operand_a         (operand_a[127:96]),
    .operand_b         (operand_b[63:48]),
    .operand_c         (operand_c[127:96]),
    .product           (product_w),
    .result            (result_w)
  );

  logic [49:0] dot_sum;

  dot_tree u_dot_tree (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .three     (m1_dot_three),
    .scale     (m1_scale),
    .product_x (product_x),
    .product_y (product_y),
    .product_z (product_z),
    .product_w (product_w),
    .sum       (dot_sum)
  );

  // Scalar unit
  scalar_unit u_scalar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (scalar_start),
    .op_rsq       (m1_scalar_rsq),
    .operand      (scalar_operand),
    .result_valid (scalar_done),
    .result       (scalar_result)
  );

  // Write-back
  logic         out_write;
  logic         out_write_buffer;
  logic [5:0]   out_address;
  logic [3:0]   out_mask;
  logic [127:0] out_data;
  logic         vertex_done;
  logic         vertex_done_buffer;

  writeback u_writeback (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .valid              (m1_valid),
    .slot               (m1_slot),
    .scale              (m1_scale),
    .dot                (m1_dot),
    .write_temp         (m1_write_temp),
    .write_output       (m1_write_output),
    .dst_index          (m1_dst_index),
    .mask               (m1_mask),
    .out_buffer         (m1_out_buffer),
    .out_entry          (m1_out_entry),
    .vertex_end         (m1_vertex_end),
    .result_x           (result_x),
    .result_y           (result_y),
    .result_z           (result_z),
    .result_w           (result_w),
    .dot_sum            (dot_sum),
    .temp_write         (wb_temp_write),
    .temp_slot          (wb_temp_slot),
    .temp_index         (wb_temp_index),
    .temp_mask          (wb_temp_mask),
    .temp_data          (wb_temp_data),
    .out_write          (out_write),
    .out_write_buffer   (out_write_buffer),
    .out_address        (out_address),
    .out_mask           (out_mask),
    .out_data           (out_data),
    .vertex_done        (vertex_done),
    .vertex_done_buffer (vertex_done_buffer)
  );

  // Output buffers
  logic [1:0]      out_ram_enable;
  logic [1:0]      out_ram_write;
  logic [1:0]      out_ram_read;
  logic [1:0][5:0] out_ram_address;
  logic [127:0]    out_ram_write_data;
  logic [127:0]    out_ram_bit_mask;
  logic [63:0]     out_a_lo_data;
  logic [63:0]     out_a_hi_data;
  logic [63:0]     out_b_lo_data;
  logic [63:0]     out_b_hi_data;

  output_buffer u_output_buffer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .out_count          (out_count),
    .close              (out_close),
    .close_buffer       (out_close_buffer),
    .close_count        (out_close_count),
    .close_last         (out_close_last),
    .entry_open         (entry_open),
    .write              (out_write),
    .write_buffer       (out_write_buffer),
    .write_address      (out_address),
    .write_data         (out_data),
    .write_mask         (out_mask),
    .vertex_done        (vertex_done),
    .vertex_done_buffer (vertex_done_buffer),
    .ram_enable         (out_ram_enable),
    .ram_write          (out_ram_write),
    .ram_read           (out_ram_read),
    .ram_address        (out_ram_address),
    .ram_write_data     (out_ram_write_data),
    .ram_bit_mask       (out_ram_bit_mask),
    .a_lo_data          (out_a_lo_data),
    .a_hi_data          (out_a_hi_data),
    .b_lo_data          (out_b_lo_data),
    .b_hi_data          (out_b_hi_data),
    .vtx_valid          (vtx_valid),
    .vtx_ready          (vtx_ready),
    .vtx_data           (vtx_data),
    .vtx_last           (vtx_last),
    .idle               (output_idle)
  );

  sram_64x64 u_out_ram_a_lo (
    .clk        (clk),
    .enable     (out_ram_enable[0]),
    .write      (out_ram_write[0]),
    .read       (out_ram_read[0]),
    .address    (out_ram_address[0]),
    .write_data (out_ram_write_data[63:0]),
    .bit_mask   (out_ram_bit_mask[63:0]),
    .read_data  (out_a_lo_data)
  );

  sram_64x64 u_out_ram_a_hi (
    .clk        (clk),
    .enable     (out_ram_enable[0]),
    .write      (out_ram_write[0]),
    .read       (out_ram_read[0]),
    .address    (out_ram_address[0]),
    .write_data (out_ram_write_data[127:64]),
    .bit_mask   (out_ram_bit_mask[127:64]),
    .read_data  (out_a_hi_data)
  );

  sram_64x64 u_out_ram_b_lo (
    .clk        (clk),
    .enable     (out_ram_enable[1]),
    .write      (out_ram_write[1]),
    .read       (out_ram_read[1]),
    .address    (out_ram_address[1]),
    .write_data (out_ram_write_data[63:0]),
    .bit_mask   (out_ram_bit_mask[63:0]),
    .read_data  (out_b_lo_data)
  );

  sram_64x64 u_out_ram_b_hi (
    .clk        (clk),
    .enable     (out_ram_enable[1]),
    .write      (out_ram_write[1]),
    .read       (out_ram_read[1]),
    .address    (out_ram_address[1]),
    .write_data (out_ram_write_data[127:64]),
    .bit_mask   (out_ram_bit_mask[127:64]),
    .read_data  (out_b_hi_data)
  );

endmodule
