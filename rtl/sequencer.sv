// Vertex slots, fetch, interlock and allocation

module sequencer (
  input  logic            clk,
  input  logic            rst_n,
  output logic            code_enable,
  output logic            code_write,
  output logic            code_read,
  output logic [7:0]      code_address,
  output logic [63:0]     code_write_data,
  output logic [63:0]     code_bit_mask,
  input  logic [63:0]     code_read_data,
  output logic            const_enable,
  output logic            const_write,
  output logic            const_read,
  output logic [7:0]      const_address,
  output logic [63:0]     const_write_data,
  output logic [63:0]     const_bit_mask,
  output logic            const_capture,
  input  logic            access_code,
  input  logic            access_const,
  input  logic            access_write,
  input  logic            access_high,
  input  logic [7:0]      access_row,
  input  logic [31:0]     access_data,
  output logic [63:0]     code_word,
  input  logic [1:0]      batch_ready,
  input  logic [1:0][4:0] batch_size,
  input  logic [1:0]      batch_last,
  output logic            batch_taken,
  output logic            batch_taken_buffer,
  output logic            attribute_read,
  output logic            attribute_buffer,
  output logic [7:0]      attribute_address,
  output logic            vertex_retire,
  output logic            retire_buffer,
  input  logic [1:0]      entry_open,
  output logic            out_close,
  output logic            out_close_buffer,
  output logic [3:0]      out_close_count,
  output logic            out_close_last,
  output logic            valid,
  output logic            slot,
  output logic [1:0]      a_type,
  output logic [7:0]      a_swizzle,
  output logic            a_negate,
  output logic [1:0]      b_type,
  output logic [7:0]      b_swizzle,
  output logic            b_negate,
  output logic            b_port_1,
  output logic            b_unit,
  output logic [1:0]      c_type,
  output logic            c_negate,
  output logic [1:0]      scale,
  output logic            add_addend,
  output logic            add_accumulator,
  output logic            write_accumulator,
  output logic            dot,
  output logic            dot_three,
  output logic            write_temp,
  output logic            write_output,
  output logic [2:0]      dst_index,
  output logic [3:0]      mask,
  output logic            out_buffer,
  output logic [2:0]      out_entry,
  output logic            vertex_end,
  output logic            scalar,
  output logic            scalar_rsq,
  output logic            temp_read,
  output logic [3:0]      temp_index_0,
  output logic [3:0]      temp_index_1,
  input  logic            scalar_done,
  output logic            scalar_write,
  output logic            scalar_slot,
  output logic [2:0]      scalar_index,
  output logic [3:0]      scalar_mask,
  output logic            idle
);

  // Slot state
  logic            turn;
  logic [1:0]      running;
  logic [1:0]      stale;
  logic [63:0]     instruction_q [2];
  logic [7:0]      pc [2];
  logic [1:0]      depth [2];
  logic [7:0]      loop_count [2][2];
  logic [7:0]      loop_start [2][2];
  logic [1:0]      vertex_in_buffer;
  logic [3:0]      vertex_in_entry [2];
  logic [1:0]      vertex_out_buffer;
  logic [2:0]      vertex_out_entry [2];

  // Allocation pointers
  logic            next_in_buffer;
  logic [3:0]      next_in_entry;
  logic            next_out_buffer;
  logic [2:0]      next_out_entry;

  // Instruction of the slot whose turn it is
  logic [63:4] instruction;
  logic [3:0]  opcode;
  logic        end_bit;
  logic [1:0]  scale_field;
  logic        dst_output;
  logic [2:0]  dst_field;
  logic [3:0]  mask_field;
  logic [1:0]  a_type_field;
  logic [3:0]  a_index;
  logic [1:0]  b_type_field;
  logic [3:0]  b_index;
  logic [1:0]  c_type_field;
  logic [3:0]  c_index;
  logic [7:0]  const_index;

  assign instruction = instruction_q[turn][63:4];
  assign opcode = instruction[63:60];
  assign end_bit = instruction[59];
  assign scale_field = instruction[58:57];
  assign dst_output = instruction[56];
  assign dst_field = instruction[55:53];
  assign mask_field = instruction[52:49];
  assign a_type_field = instruction[48:47];
  assign a_index = instruction[46:43];
  assign b_type_field = instruction[33:32];
  assign b_index = instruction[31:28];
  assign c_type_field = instruction[18:17];
  assign c_index = instruction[16:13];
  assign const_index = instruction[11:4];

  // Decode the instruction
  logic op_mov;
  logic op_add;
  logic op_mul;
  logic op_mad;
  logic op_mac;
  logic op_dp4;
  logic op_dp3;
  logic op_rcp;
  logic op_rsq;
  logic op_loop;
  logic op_endloop;
  logic arithmetic;
  logic scalar_op;
  logic uses_a;
  logic uses_b;
  logic uses_c;
  logic a_temp;
  logic b_temp;
  logic c_temp;
  logic a_input;
  logic b_input;
  logic c_input;
  logic uses_input;
  logic uses_const;
  logic writes_temp;
  logic claims_temp;
  logic [3:0] attribute_index;

  assign op_mov = (opcode == 4'd1);
  assign op_add = (opcode == 4'd2);
  assign op_mul = (opcode == 4'd3);
  assign op_mad = (opcode == 4'd4);
  assign op_mac = (opcode == 4'd5);
  assign op_dp4 = (opcode == 4'd6);
  assign op_dp3 = (opcode == 4'd7);
  assign op_rcp = (opcode == 4'd8);
  assign op_rsq = (opcode == 4'd9);
  assign op_loop = (opcode == 4'd10);
  assign op_endloop = (opcode == 4'd11);

  assign arithmetic = op_mov || op_add || op_mul || op_mad || op_mac || op_dp4 || op_dp3;
  assign scalar_op = (op_rcp || op_rsq) && !dst_output;
  assign uses_a = arithmetic || op_rcp || op_rsq;
  assign uses_b = op_mul || op_mad || op_mac || op_dp4 || op_dp3;
  assign uses_c = op_add || op_mad;

  assign a_temp = uses_a && (a_type_field == 2'd0);
  assign b_temp = uses_b && (b_type_field == 2'd0);
  assign c_temp = uses_c && (c_type_field == 2'd0);
  assign a_input = uses_a && (a_type_field == 2'd1);
  assign b_input = uses_b && (b_type_field == 2'd1);
  assign c_input = uses_c && (c_type_field == 2'd1);
  assign uses_input = a_input || b_input || c_input;
  assign uses_const = (uses_a && (a_type_field == 2'd2)) || (uses_b && (b_type_field == 2'd2)) || (uses_c && (c_type_field == 2'd2));

  assign writes_temp = arithmetic && !dst_output && (mask_field != 4'd0);
  assign claims_temp = writes_temp || scalar_op;

  always_comb begin
    if (a_input) begin
      attribute_index = a_index;
    end else if (b_input) begin
      attribute_index = b_index;
    end else begin
      attribute_index = c_index;
    end
  end

  function automatic logic reads(input logic [2:0] index);
    return (a_temp && (a_index == {1'b0, index})) || (b_temp && (b_index == {1'b0, index})) || (c_temp && (c_index == {1'b0, index}));
  endfunction

  // Recent writers of the temporaries, one entry per cycle since issue
  logic [3:0] recent_write;
  logic [2:0] recent_index [4];

  // Scalar results in flight, oldest first
  logic [1:0] tag_valid;
  logic [1:0] tag_slot;
  logic [2:0] tag_index [2];
  logic [3:0] tag_mask [2];
  logic [4:0] scalar_wait;

  // Check the interlock
  logic hazard_recent;
  logic hazard_scalar;
  logic hazard_pending;
  logic hazard_end;
  logic stall;
  logic pending_in_slot;

  always_comb begin
    hazard_recent = (recent_write[1] && reads(recent_index[1])) || (recent_write[3] && reads(recent_index[3]));
  end
  assign hazard_scalar = scalar_op && (scalar_wait != 5'd0);

  always_comb begin
    hazard_pending = 1'b0;
    pending_in_slot = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (tag_valid[e] && (tag_slot[e] == turn)) begin
        pending_in_slot = 1'b1;
        if (reads(tag_index[e]) || (claims_temp && (dst_field == tag_index[e]))) begin
          hazard_pending = 1'b1;
        end
      end
    end
  end

  assign hazard_end = end_bit && pending_in_slot;
  assign stall = hazard_recent || hazard_scalar || hazard_pending || hazard_end || access_const;

  // Take a vertex and issue
  logic take_ok;
  logic running_now;
  logic idle_take;
  logic active;
  logic issue;
  logic level;
  logic count_live;
  logic jump_back;
  logic finishing;
  logic retire;
  logic end_take;
  logic take;
  logic refetch;
  logic [7:0] next_pc;
  logic       in_buffer_now;
  logic [3:0] in_entry_now;
  logic       out_buffer_now;
  logic [2:0] out_entry_now;
  logic       batch_end;
  logic       out_full;

  assign take_ok = batch_ready[next_in_buffer] && entry_open[next_out_buffer];
  assign running_now = running[turn];
  assign idle_take = !running_now && !stale[turn] && take_ok;
  assign active = running_now || idle_take;
  assign issue = active && !stall;

  assign level = depth[turn][1];
  assign count_live = (loop_count[turn][level] != 8'd0);
  assign jump_back = op_endloop && count_live;
  assign finishing = end_bit && !jump_back;
  assign retire = issue && finishing;
  assign end_take = running_now && retire && take_ok;
  assign take = idle_take || end_take;
  assign refetch = !running_now && stale[turn];

  always_comb begin
    if (finishing) begin
      next_pc = 8'd0;
    end else if (jump_back) begin
      next_pc = loop_start[turn][level];
    end else begin
      next_pc = pc[turn] + 8'd1;
    end
  end

  assign in_buffer_now = idle_take ? next_in_buffer : vertex_in_buffer[turn];
  assign in_entry_now = idle_take ? next_in_entry : vertex_in_entry[turn];
  assign out_buffer_now = idle_take ? next_out_buffer : vertex_out_buffer[turn];
  assign out_entry_now = idle_take ? next_out_entry : vertex_out_entry[turn];

  assign batch_end = (({1'b0, next_in_entry} + 5'd1) == batch_size[next_in_buffer]);
  assign out_full = (next_out_entry == 3'd7);

  // Code SRAM, fetched for the next turn whether or not this one stalls
  assign code_enable = access_code || active || refetch;
  assign code_write = access_code && access_write;
  assign code_read = !(access_code && access_write);
  assign code_address = access_code ? access_row : (active ? next_pc : 8'd0);
  assign code_write_data = {access_data, access_data};
  assign code_bit_mask = access_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Constant SRAM, given to the register port in the cycle it takes
  assign const_enable = access_const || (active && uses_const);
  assign const_write = access_const && access_write;
  assign const_read = !(access_const && access_write);
  assign const_address = access_const ? access_row : const_index;
  assign const_write_data = {access_data, access_data};
  assign const_bit_mask = access_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Input SRAM read of the slot's vertex
  assign attribute_read = active && uses_input;
  assign attribute_buffer = in_buffer_now;
  assign attribute_address = {in_entry_now, attribute_index};

  assign vertex_retire = retire;
  assign retire_buffer = in_buffer_now;

  // Turn and fetch landing
  logic fetch_load;
  logic fetch_slot;
  logic fetch_refetch;
  logic code_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
      fetch_load <= 1'b0;
      fetch_slot <= 1'b0;
      fetch_refetch <= 1'b0;
      code_read_q <= 1'b0;
      const_capture <= 1'b0;
    end else begin
      turn <= !turn;
      fetch_load <= (issue || refetch) && !access_code;
      fetch_slot <= turn;
      fetch_refetch <= refetch;
      code_read_q <= access_code && !access_write;
      const_capture <= const_enable && const_read;
    end
  end

  // Instruction registers, loaded beside the code SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instruction_q[0] <= 64'd0;
      instruction_q[1] <= 64'd0;
    end else if (code_read_q) begin
      instruction_q[0] <= code_read_data;
    end else if (fetch_load) begin
      instruction_q[fetch_slot] <= code_read_data;
    end
  end

  assign code_word = instruction_q[0];

  // Refetch address 0 after reset and after any register-port code access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 2'b11;
    end else if (access_code) begin
      stale <= 2'b11;
    end else if (fetch_load && fetch_refetch) begin
      stale[fetch_slot] <= 1'b0;
    end
  end

  // Program counter and loops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        pc[s] <= 8'd0;
        depth[s] <= 2'd0;
        for (int l = 0; l < 2; l++) begin
          loop_count[s][l] <= 8'd0;
          loop_start[s][l] <= 8'd0;
        end
      end
    end else if (issue) begin
      pc[turn] <= next_pc;
      if (finishing) begin
        depth[turn] <= 2'd0;
      end else if (op_loop) begin
        loop_count[turn][depth[turn][0]] <= const_index;
        loop_start[turn][depth[turn][0]] <= pc[turn] + 8'd1;
        depth[turn] <= depth[turn] + 2'd1;
      end else if (op_endloop) begin
        if (count_live) begin
          loop_count[turn][level] <= loop_count[turn][level] - 8'd1;
        end else begin
          depth[turn] <= depth[turn] - 2'd1;
        end
      end
    end
  end

  // Vertex of each slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 2'b00;
      vertex_in_buffer <= 2'b00;
      vertex_out_buffer <= 2'b00;
      for (int s = 0; s < 2; s++) begin
        vertex_in_entry[s] <= 4'd0;
        vertex_out_entry[s] <= 3'd0;
      end
    end else begin
      running[turn] <= (active && !retire) || end_take;
      if (take) begin
        vertex_in_buffer[turn] <= next_in_buffer;
        vertex_in_entry[turn] <= next_in_entry;
        vertex_out_buffer[turn] <= next_out_buffer;
        vertex_out_entry[turn] <= next_out_entry;
      end
    end
  end

  // Allocation in input order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_in_buffer <= 1'b0;
      next_in_entry <= 4'd0;
      next_out_buffer <= 1'b0;
      next_out_entry <= 3'd0;
      batch_taken <= 1'b0;
      batch_taken_buffer <= 1'b0;
      out_close <= 1'b0;
      out_close_buffer <= 1'b0;
      out_close_count <= 4'd0;
      out_close_last <= 1'b0;
    end else begin
      batch_taken <= take && batch_end;
      batch_taken_buffer <= next_in_buffer;
      out_close <= take && (batch_end || out_full);
      out_close_buffer <= next_out_buffer;
      out_close_count <= {1'b0, next_out_entry} + 4'd1;
      out_close_last <= batch_end && batch_last[next_in_buffer];
      if (take) begin
        if (batch_end) begin
          next_in_buffer <= !next_in_buffer;
          next_in_entry <= 4'd0;
        end else begin
          next_in_entry <= next_in_entry + 4'd1;
        end
        if (batch_end || out_full) begin
          next_out_buffer <= !next_out_buffer;
          next_out_entry <= 3'd0;
        end else begin
          next_out_entry <= next_out_entry + 3'd1;
        end
      end
    end
  end

  // Interlock history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_write <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        recent_index[k] <= 3'd0;
      end
    end else begin
      recent_write <= {recent_write[2:0], issue && writes_temp};
      recent_index[0] <= dst_field;
      for (int k = 1; k < 4; k++) begin
        recent_index[k] <= recent_index[k-1];
      end
    end
  end

  // Scalar spacing and result tags
  logic push_tag;

  assign push_tag = issue && scalar_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scalar_wait <= 5'd0;
    end else if (push_tag) begin
      scalar_wait <= 5'd17;
    end else if (scalar_wait != 5'd0) begin
      scalar_wait <= scalar_wait - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
      tag_slot <= 2'b00;
      for (int e = 0; e < 2; e++) begin
        tag_index[e] <= 3'd0;
        tag_mask[e] <= 4'd0;
      end
    end else if (scalar_done) begin
      if (push_tag && !tag_valid[1]) begin
        tag_valid[0] <= 1'b1;
        tag_slot[0] <= turn;
        tag_index[0] <= dst_field;
        tag_mask[0] <= mask_field;
      end else begin
        tag_valid[0] <= tag_valid[1];
        tag_slot[0] <= tag_slot[1];
        tag_index[0] <= tag_index[1];
        tag_mask[0] <= tag_mask[1];
        tag_valid[1] <= push_tag;
        tag_slot[1] <= turn;
        tag_index[1] <= dst_field;
        tag_mask[1] <= mask_field;
      end
    end else if (push_tag) begin
      if (!tag_valid[0]) begin
        tag_valid[0] <= 1'b1;
        tag_slot[0] <= turn;
        tag_index[0] <= dst_field;
        tag_mask[0] <= mask_field;
      end else begin
        tag_valid[1] <= 1'b1;
        tag_slot[1] <= turn;
        tag_index[1] <= dst_field;
        tag_mask[1] <= mask_field;
      end
    end
  end

  assign scalar_write = scalar_done && tag_valid[0];
  assign scalar_slot = tag_slot[0];
  assign scalar_index = tag_index[0];
  assign scalar_mask = tag_mask[0];

  assign idle = (running == 2'b00) && (tag_valid == 2'b00);

  // Issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      slot <= 1'b0;
      a_type <= 2'd0;
      a_swizzle <= 8'd0;
      a_negate <= 1'b0;
      b_type <= 2'd0;
      b_swizzle <= 8'd0;
      b_negate <= 1'b0;
      b_port_1 <= 1'b0;
      b_unit <= 1'b0;
      c_type <= 2'd0;
      c_negate <= 1'b0;
      scale <= 2'd0;
      add_addend <= 1'b0;
      add_accumulator <= 1'b0;
      write_accumulator <= 1'b0;
      dot <= 1'b0;
      dot_three <= 1'b0;
      write_temp <= 1'b0;
      write_output <= 1'b0;
      dst_index <= 3'd0;
      mask <= 4'd0;
      out_buffer <= 1'b0;
      out_entry <= 3'd0;
      vertex_end <= 1'b0;
      scalar <= 1'b0;
      scalar_rsq <= 1'b0;
      temp_read <= 1'b0;
      temp_index_0 <= 4'd0;
      temp_index_1 <= 4'd0;
    end else begin
      valid <= issue;
      slot <= turn;
      a_type <= a_type_field;
      a_swizzle <= instruction[42:35];
      a_negate <= instruction[34];
      b_type <= b_type_field;
      b_swizzle <= instruction[27:20];
      b_negate <= instruction[19];
      b_port_1 <= a_temp;
      b_unit <= op_mov || op_add;
      c_type <= c_type_field;
      c_negate <= instruction[12];
      scale <= scale_field;
      add_addend <= op_add || op_mad;
      add_accumulator <= op_mac;
      write_accumulator <= op_mov || op_add || op_mul || op_mad || op_mac;
      dot <= op_dp4 || op_dp3;
      dot_three <= op_dp3;
      write_temp <= writes_temp;
      write_output <= arithmetic && dst_output && (mask_field != 4'd0);
      dst_index <= dst_field;
      mask <= mask_field;
      out_buffer <= out_buffer_now;
      out_entry <= out_entry_now;
      vertex_end <= finishing;
      scalar <= scalar_op;
      scalar_rsq <= op_rsq;
      temp_read <= issue && (a_temp || b_temp || c_temp);
      temp_index_0 <= a_temp ? a_index : b_index;
      temp_index_1 <= c_temp ? c_index : b_index;
    end
  end

  // Single-port checks
  const_port_alone: assert property (@(posedge clk) disable iff (!rst_n) !(access_const && issue));
  code_port_drained: assert property (@(posedge clk) disable iff (!rst_n) !(access_code && active));
  scalar_tags_bounded: assert property (@(posedge clk) disable iff (!rst_n) !(push_tag && !scalar_done && (tag_valid == 2'b11)));

endmodule
