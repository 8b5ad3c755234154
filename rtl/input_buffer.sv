// Attribute writer and input buffers

module input_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            attr_valid,
  output logic            attr_ready,
  input  logic [127:0]    attr_data,
  input  logic            attr_last,
  input  logic            hold,
  input  logic [4:0]      in_count,
  output logic [1:0]      ram_enable,
  output logic [1:0]      ram_write,
  output logic [1:0]      ram_read,
  output logic [1:0][7:0] ram_address,
  output logic [127:0]    ram_write_data,
  input  logic [63:0]     a_lo_data,
  input  logic [63:0]     a_hi_data,
  input  logic [63:0]     b_lo_data,
  input  logic [63:0]     b_hi_data,
  input  logic            read,
  input  logic            read_buffer,
  input  logic [7:0]      read_address,
  output logic [127:0]    attribute,
  output logic [1:0]      batch_ready,
  output logic [1:0][4:0] batch_size,
  output logic [1:0]      batch_last,
  input  logic            batch_taken,
  input  logic            batch_taken_buffer,
  input  logic            vertex_retire,
  input  logic            retire_buffer,
  output logic            idle
);

  typedef enum logic [1:0] {
    Writer,
    Fresh,
    Draining
  } owner_t;

  owner_t [1:0] owner;

  // Skid buffer in front of the SRAM
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_last;
  logic         accept;
  logic         consume;
  logic         head_free;
  logic         spare_valid_next;
  logic         draw_open;
  logic         draw_open_next;

  logic         write_buffer;
  logic [3:0]   write_vertex;
  logic [3:0]   write_attribute;

  assign accept = attr_valid && attr_ready;
  assign consume = head_valid && (owner[write_buffer] == Writer);
  assign head_free = !head_valid || consume;
  assign spare_valid_next = head_free ? 1'b0 : (spare_valid || accept);

  // A draw stays open from its first accepted beat to the beat with attr_last
  always_comb begin
    if (accept) begin
      draw_open_next = !attr_last;
    end else begin
      draw_open_next = draw_open;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
      draw_open <= 1'b0;
      attr_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || accept;
        head_last <= spare_valid ? spare_last : attr_last;
      end
      if (!head_free && accept) begin
        spare_last <= attr_last;
      end
      spare_valid <= spare_valid_next;
      draw_open <= draw_open_next;
      attr_ready <= !spare_valid_next && !(hold && !draw_open_next);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= spare_valid ? spare_data : attr_data;
    end
    if (!head_free && accept) begin
      spare_data <= attr_data;
    end
  end

  // Step the writer position
  logic vertex_complete;
  logic batch_complete;

  assign vertex_complete = head_last || (({1'b0, write_attribute} + 5'd1) == in_count);
  assign batch_complete = vertex_complete && (head_last || (write_vertex == 4'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_vertex <= 4'd0;
      write_attribute <= 4'd0;
    end else if (consume) begin
      if (vertex_complete) begin
        write_attribute <= 4'd0;
        if (batch_complete) begin
          write_vertex <= 4'd0;
          write_buffer <= !write_buffer;
        end else begin
          write_vertex <= write_vertex + 4'd1;
        end
      end else begin
        write_attribute <= write_attribute + 4'd1;
      end
    end
  end

  // Hand batches over and count the vertices that retire
  logic [1:0][3:0] retired;

  for (genvar b = 0; b < 2; b++) begin : g_owner
    logic handover;
    logic retiring;
    logic returning;

    assign handover = consume && batch_complete && (write_buffer == 1'(b));
    assign retiring = vertex_retire && (retire_buffer == 1'(b));
    assign returning = retiring && (({1'b0, retired[b]} + 5'd1) == batch_size[b]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owner[b] <= Writer;
        retired[b] <= 4'd0;
        batch_size[b] <= 5'd1;
        batch_last[b] <= 1'b0;
      end else begin
        if (handover) begin
          owner[b] <= Fresh;
          batch_size[b] <= {1'b0, write_vertex} + 5'd1;
          batch_last[b] <= head_last;
        end else if (returning) begin
          owner[b] <= Writer;
        end else if (batch_taken && (batch_taken_buffer == 1'(b)) && (owner[b] == Fresh)) begin
          owner[b] <= Draining;
        end
        if (returning) begin
          retired[b] <= 4'd0;
        end else if (retiring) begin
          retired[b] <= retired[b] + 4'd1;
        end
      end
    end

    assign batch_ready[b] = (owner[b] == Fresh);
  end

  // Drive the SRAM pins of each buffer
  for (genvar b = 0; b < 2; b++) begin : g_pins
    logic writing;
    logic reading;

    assign writing = consume && (write_buffer == 1'(b));
    assign reading = read && (read_buffer == 1'(b));
    assign ram_enable[b] = writing || reading;
    assign ram_write[b] = writing;
    assign ram_read[b] = reading;
    assign ram_address[b] = (owner[b] == Writer) ? {write_vertex, write_attribute} : read_address;
  end

  assign ram_write_data = head_data;

  // Capture the read beside the SRAMs
  logic read_q;
  logic read_buffer_q;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_buffer_q <= 1'b0;
    end else begin
      read_q <= read;
      read_buffer_q <= read_buffer;
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    attribute <= read_buffer_q ? {b_hi_data, b_lo_data} : {a_hi_data, a_lo_data};
  end

  assign idle = !head_valid && !spare_valid && !draw_open && (write_vertex == 4'd0) && (write_attribute == 4'd0) && (owner[0] == Writer) && (owner[1] == Writer);

  // Single-port checks
  read_owned_buffer: assert property (@(posedge clk) disable iff (!rst_n) !(read && (owner[read_buffer] == Writer)));
  no_write_during_read: assert property (@(posedge clk) disable iff (!rst_n) !(ram_write[0] && ram_read[0]) && !(ram_write[1] && ram_read[1]));

endmodule
