// Register port and control registers

module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        writer_idle,
  input  logic        shader_idle,
  input  logic        output_idle,
  output logic        hold,
  output logic [4:0]  in_count,
  output logic [3:0]  out_count,
  output logic        access_code,
  output logic        access_const,
  output logic        access_write,
  output logic        access_high,
  output logic [7:0]  access_row,
  output logic [31:0] access_data,
  input  logic [63:0] code_word,
  input  logic [63:0] const_row
);

  // Register domain

  logic        request_level;
  logic        ack_seen;
  logic        take;
  logic        complete;
  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_data;
  logic [31:0] response;
  logic        ack_level;

  sync_2ff u_ack_sync (
    .clk       (reg_clk),
    .level_in  (ack_level),
    .level_out (ack_seen)
  );

  // Take a request only after the core has dropped its last acknowledge. A request that the host has withdrawn
  // still completes in the core but is not acknowledged.
  assign take = reg_req && !request_level && !reg_ack && !ack_seen;
  assign complete = request_level && ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (take) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
      if (complete && reg_req) begin
        reg_ack <= 1'b1;
        reg_rdata <= response;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the request for the core, loaded only when a request is taken
  logic held_clk;

  clock_gate u_held_gate (
    .clk       (reg_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= reg_addr;
    held_write <= reg_we;
    held_data <= reg_wdata;
  end

  // Core domain

  typedef enum logic [2:0] {
    Idle,
    Decode,
    Take,
    Read,
    Load,
    Acknowledge
  } state_t;

  state_t      state;
  logic [2:0]  settle;
  logic        request_seen;
  logic        command_load;
  logic [11:0] command_address;
  logic        command_write;
  logic [31:0] command_data;
  logic        sticky_error;
  logic        drained;
  logic        finish;
  logic [31:0] finish_data;

  sync_2ff u_request_sync (
    .clk       (clk),
    .level_in  (request_level),
    .level_out (request_seen)
  );

  assign drained = hold && writer_idle && shader_idle && output_idle;

  // Copy the held request once it is taken
  // After a core reset, wait until the register domain has acted on an acknowledge that was already in its
  // synchronizer, so that a request it completed is not carried out a second time.
  logic command_clk;

  assign command_load = (state == Idle) && request_seen && (settle == 3'd0);

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_load),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_address <= held_address;
    command_write <= held_write;
    command_data <= held_data;
  end

  assign access_write = command_write;
  assign access_high = command_address[0];
  assign access_row = command_address[8:1];
  assign access_data = command_data;

  // Decode the address
  logic is_code;
  logic is_const;
  logic is_ctrl;
  logic is_status;
  logic is_error;
  logic is_in_count;
  logic is_out_count;
  logic in_count_legal;
  logic out_count_legal;
  logic [31:0] register_data;
  logic [31:0] memory_data;

  assign is_code = (command_address[11:9] == 3'b000);
  assign is_const = (command_address[11:9] == 3'b001);
  assign is_ctrl = (command_address == 12'h400);
  assign is_status = (command_address == 12'h401);
  assign is_error = (command_address == 12'h402);
  assign is_in_count = (command_address == 12'h403);
  assign is_out_count = (command_address == 12'h404);
  assign in_count_legal = (command_data >= 32'd1) && (command_data <= 32'd16);
  assign out_count_legal = (command_data >= 32'd1) && (command_data <= 32'd8);

  always_comb begin
    register_data = 32'd0;
    if (is_ctrl) begin
      register_data = {31'd0, hold};
    end else if (is_status) begin
      register_data = {30'd0, sticky_error, drained};
    end else if (is_error) begin
      register_data = {31'd0, sticky_error};
    end else if (is_in_count) begin
      register_data = {27'd0, in_count};
    end else if (is_out_count) begin
      register_data = {28'd0, out_count};
    end
  end

  always_comb begin
    if (is_code) begin
      memory_data = command_address[0] ? code_word[63:32] : code_word[31:0];
    end else begin
      memory_data = command_address[0] ? const_row[63:32] : const_row[31:0];
    end
  end

  // Carry out the access
  always_comb begin
    finish = 1'b0;
    finish_data = 32'd0;
    if (state == Decode && !is_const && !(is_code && drained)) begin
      finish = 1'b1;
      finish_data = (command_write || is_code) ? 32'd0 : register_data;
    end else if (state == Load) begin
      finish = 1'b1;
      finish_data = command_write ? 32'd0 : memory_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      settle <= 3'd7;
      ack_level <= 1'b0;
      access_code <= 1'b0;
      access_const <= 1'b0;
      hold <= 1'b1;
      sticky_error <= 1'b0;
      in_count <= 5'd1;
      out_count <= 4'd1;
    end else begin
      access_code <= 1'b0;
      access_const <= 1'b0;
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      case (state)
        Idle: begin
          if (command_load) begin
            state <= Decode;
          end
        end
        Decode: begin
          if (is_const || (is_code && drained)) begin
            access_code <= is_code;
            access_const <= is_const;
            state <= Take;
          end else begin
            state <= Acknowledge;
            ack_level <= 1'b1;
            if (is_code) begin
              sticky_error <= 1'b1;
            end else if (command_write) begin
              if (is_ctrl) begin
                hold <= command_data[0];
              end
              if (is_error && command_data[0]) begin
                sticky_error <= 1'b0;
              end
              if (is_in_count) begin
                if (drained && in_count_legal) begin
                  in_count <= command_data[4:0];
                end else begin
                  sticky_error <= 1'b1;
                end
              end
              if (is_out_count) begin
                if (drained && out_count_legal) begin
                  out_count <= command_data[3:0];
                end else begin
                  sticky_error <= 1'b1;
                end
              end
            end
          end
        end
        Take: begin
          state <= Read;
        end
        Read: begin
          state <= Load;
        end
        Load: begin
          state <= Acknowledge;
          ack_level <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            state <= Idle;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data for the register domain, loaded once per access
  logic response_clk;

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= finish_data;
  end

endmodule
