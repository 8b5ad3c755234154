// Write-back stage

module writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid,
  input  logic         slot,
  input  logic [1:0]   scale,
  input  logic         dot,
  input  logic         write_temp,
  input  logic         write_output,
  input  logic [2:0]   dst_index,
  input  logic [3:0]   mask,
  input  logic         out_buffer,
  input  logic [2:0]   out_entry,
  input  logic         vertex_end,
  input  logic [48:0]  result_x,
  input  logic [48:0]  result_y,
  input  logic [48:0]  result_z,
  input  logic [48:0]  result_w,
  input  logic [49:0]  dot_sum,
  output logic         temp_write,
  output logic         temp_slot,
  output logic [2:0]   temp_index,
  output logic [3:0]   temp_mask,
  output logic [127:0] temp_data,
  output logic         out_write,
  output logic         out_write_buffer,
  output logic [5:0]   out_address,
  output logic [3:0]   out_mask,
  output logic [127:0] out_data,
  output logic         vertex_done,
  output logic         vertex_done_buffer
);

  // Carry the control from multiply 1 to write-back
  logic [2:0] valid_q;
  logic [2:0] slot_q;
  logic [1:0] scale_q [3];
  logic [2:0] dot_q;
  logic [2:0] write_temp_q;
  logic [2:0] write_output_q;
  logic [2:0] dst_index_q [3];
  logic [3:0] mask_q [3];
  logic [2:0] out_buffer_q;
  logic [2:0] out_entry_q [3];
  logic [2:0] vertex_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'd0;
      slot_q <= 3'd0;
      dot_q <= 3'd0;
      write_temp_q <= 3'd0;
      write_output_q <= 3'd0;
      out_buffer_q <= 3'd0;
      vertex_end_q <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        scale_q[i] <= 2'd0;
        dst_index_q[i] <= 3'd0;
        mask_q[i] <= 4'd0;
        out_entry_q[i] <= 3'd0;
      end
    end else begin
      valid_q <= {valid_q[1:0], valid};
      slot_q <= {slot_q[1:0], slot};
      dot_q <= {dot_q[1:0], dot};
      write_temp_q <= {write_temp_q[1:0], write_temp};
      write_output_q <= {write_output_q[1:0], write_output};
      out_buffer_q <= {out_buffer_q[1:0], out_buffer};
      vertex_end_q <= {vertex_end_q[1:0], vertex_end};
      scale_q[0] <= scale;
      dst_index_q[0] <= dst_index;
      mask_q[0] <= mask;
      out_entry_q[0] <= out_entry;
      for (int i = 1; i < 3; i++) begin
        scale_q[i] <= scale_q[i-1];
        dst_index_q[i] <= dst_index_q[i-1];
        mask_q[i] <= mask_q[i-1];
        out_entry_q[i] <= out_entry_q[i-1];
      end
    end
  end

  // Shift to s15.16 and saturate, the rounding half already added
  function automatic logic [31:0] to_fixed(input logic [49:0] value, input logic [1:0] scale_field);
    logic [49:0] shifted;
    case (scale_field)
      2'd0: shifted = {{14{value[49]}}, value[49:14]};
      2'd1: shifted = {{12{value[49]}}, value[49:12]};
      2'd2: shifted = {{8{value[49]}}, value[49:8]};
      default: shifted = value;
    endcase
    if (shifted[49:31] == {19{1'b0}} || shifted[49:31] == {19{1'b1}}) begin
      return shifted[31:0];
    end else if (shifted[49]) begin
      return 32'h8000_0000;
    end else begin
      return 32'h7FFF_FFFF;
    end
  endfunction

  logic [49:0]  source [4];
  logic [127:0] data;

  assign source[0] = dot_q[2] ? dot_sum : {result_x[48], result_x};
  assign source[1] = dot_q[2] ? dot_sum : {result_y[48], result_y};
  assign source[2] = dot_q[2] ? dot_sum : {result_z[48], result_z};
  assign source[3] = dot_q[2] ? dot_sum : {result_w[48], result_w};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      data[32*i +: 32] = to_fixed(source[i], scale_q[2]);
    end
  end

  // Write the temporaries in this cycle
  assign temp_write = valid_q[2] && write_temp_q[2];
  assign temp_slot = slot_q[2];
  assign temp_index = dst_index_q[2];
  assign temp_mask = mask_q[2];
  assign temp_data = data;

  // Stage output writes for the SRAM pins
  logic output_load;
  logic output_clk;

  assign output_load = valid_q[2] && write_output_q[2];

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_write_buffer <= out_buffer_q[2];
    out_address <= {out_entry_q[2], dst_index_q[2]};
    out_mask <= mask_q[2];
    out_data <= data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      vertex_done <= 1'b0;
      vertex_done_buffer <= 1'b0;
    end else begin
      out_write <= output_load;
      vertex_done <= valid_q[2] && vertex_end_q[2];
      vertex_done_buffer <= out_buffer_q[2];
    end
  end

endmodule
