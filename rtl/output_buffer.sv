// Output buffers and vertex streamer

module output_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      out_count,
  input  logic            close,
  input  logic            close_buffer,
  input  logic [3:0]      close_count,
  input  logic            close_last,
  output logic [1:0]      entry_open,
  input  logic            write,
  input  logic            write_buffer,
  input  logic [5:0]      write_address,
  input  logic [127:0]    write_data,
  input  logic [3:0]      write_mask,
  input  logic            vertex_done,
  input  logic            vertex_done_buffer,
  output logic [1:0]      ram_enable,
  output logic [1:0]      ram_write,
  output logic [1:0]      ram_read,
  output logic [1:0][5:0] ram_address,
  output logic [127:0]    ram_write_data,
  output logic [127:0]    ram_bit_mask,
  input  logic [63:0]     a_lo_data,
  input  logic [63:0]     a_hi_data,
  input  logic [63:0]     b_lo_data,
  input  logic [63:0]     b_hi_data,
  output logic            vtx_valid,
  input  logic            vtx_ready,
  output logic [127:0]    vtx_data,
  output logic            vtx_last,
  output logic            idle
);

  typedef enum logic [1:0] {
    Open,
    Closed,
    Streaming
  } owner_t;

  owner_t [1:0]    owner;
  logic [1:0][3:0] entries;
  logic [1:0][3:0] completed;
  logic [1:0]      draw_end;

  // Step the streamer position
  logic       stream_buffer;
  logic [2:0] stream_entry;
  logic [2:0] stream_attribute;
  logic [2:0] outstanding;
  logic       stream_read;
  logic       last_attribute;
  logic       last_entry;
  logic       sent;

  assign stream_read = (owner[stream_buffer] == Streaming) && (outstanding < 3'd4);
  assign last_attribute = (({1'b0, stream_attribute} + 4'd1) == out_count);
  assign last_entry = (({1'b0, stream_entry} + 4'd1) == entries[stream_buffer]);
  assign sent = vtx_valid && vtx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_buffer <= 1'b0;
      stream_entry <= 3'd0;
      stream_attribute <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(stream_read) - 3'(sent);
      if (stream_read) begin
        if (last_attribute) begin
          stream_attribute <= 3'd0;
          if (last_entry) begin
            stream_entry <= 3'd0;
            stream_buffer <= !stream_buffer;
          end else begin
            stream_entry <= stream_entry + 3'd1;
          end
        end else begin
          stream_attribute <= stream_attribute + 3'd1;
        end
      end
    end
  end

  // Pass buffers on and count the vertices that complete write-back
  for (genvar b = 0; b < 2; b++) begin : g_owner
    logic closing;
    logic completing;
    logic released;

    assign closing = close && (close_buffer == 1'(b));
    assign completing = vertex_done && (vertex_done_buffer == 1'(b));
    assign released = stream_read && last_attribute && last_entry && (stream_buffer == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owner[b] <= Open;
        entries[b] <= 4'd0;
        completed[b] <= 4'd0;
        draw_end[b] <= 1'b0;
      end else begin
        if (closing) begin
          owner[b] <= Closed;
          entries[b] <= close_count;
          draw_end[b] <= close_last;
        end else if ((owner[b] == Closed) && (completed[b] == entries[b])) begin
          owner[b] <= Streaming;
        end else if (released) begin
          owner[b] <= Open;
        end
        if (released) begin
          completed[b] <= 4'd0;
        end else if (completing) begin
          completed[b] <= completed[b] + 4'd1;
        end
      end
    end

    assign entry_open[b] = (owner[b] == Open);
  end

  // Drive the SRAM pins of each buffer
  for (genvar b = 0; b < 2; b++) begin : g_pins
    logic writing;
    logic reading;

    assign writing = write && (write_buffer == 1'(b));
    assign reading = stream_read && (stream_buffer == 1'(b));
    assign ram_enable[b] = writing || reading;
    assign ram_write[b] = writing;
    assign ram_read[b] = reading;
    assign ram_address[b] = writing ? write_address : {stream_entry, stream_attribute};
  end

  assign ram_write_data = write_data;
  assign ram_bit_mask = {{32{write_mask[3]}}, {32{write_mask[2]}}, {32{write_mask[1]}}, {32{write_mask[0]}}};

  // Capture the read beside the SRAMs
  logic         read_q;
  logic         read_buffer_q;
  logic         read_last_q;
  logic         capture_valid;
  logic         capture_last;
  logic [127:0] capture_data;
  logic         capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_buffer_q <= 1'b0;
      read_last_q <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      read_q <= stream_read;
      read_buffer_q <= stream_buffer;
      read_last_q <= last_attribute && last_entry && draw_end[stream_buffer];
      capture_valid <= read_q;
      capture_last <= read_last_q;
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= read_buffer_q ? {b_hi_data, b_lo_data} : {a_hi_data, a_lo_data};
  end

  // Queue the beats behind the output register, enough for one read per cycle
  // Every captured beat is written at the tail, and the tail moves only when the beat does not go straight
  // to the output register, so vtx_ready steers only the pointers and the output register.
  logic [127:0] queue_data [3];
  logic [2:0]   queue_last;
  logic [1:0]   queue_count;
  logic [1:0]   head;
  logic [1:0]   tail;
  logic         output_free;
  logic         pop;
  logic         push;

  assign output_free = !vtx_valid || vtx_ready;
  assign pop = output_free && (queue_count != 2'd0);
  assign push = capture_valid && !(output_free && (queue_count == 2'd0));

  function automatic logic [1:0] advance(input logic [1:0] position);
    return (position == 2'd2) ? 2'd0 : position + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (pop) begin
        head <= advance(head);
      end
      if (push) begin
        tail <= advance(tail);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (capture_valid && (tail == 2'(k))) begin
        queue_data[k] <= capture_data;
        queue_last[k] <= capture_last;
      end
    end
  end

  // Output register
  logic [127:0] next_data;
  logic         next_last;

  assign next_data = (queue_count != 2'd0) ? queue_data[head] : capture_data;
  assign next_last = (queue_count != 2'd0) ? queue_last[head] : capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vtx_valid <= 1'b0;
      vtx_last <= 1'b0;
      vtx_data <= 128'd0;
    end else if (output_free) begin
      vtx_valid <= pop || capture_valid;
      vtx_last <= next_last;
      vtx_data <= next_data;
    end
  end

  assign idle = (owner[0] == Open) && (owner[1] == Open) && (outstanding == 3'd0);

  // Single-port checks
  one_access_a: assert property (@(posedge clk) disable iff (!rst_n) !(ram_write[0] && ram_read[0]));
  one_access_b: assert property (@(posedge clk) disable iff (!rst_n) !(ram_write[1] && ram_read[1]));
  write_to_shader_buffer: assert property (@(posedge clk) disable iff (!rst_n) !(write && (owner[write_buffer] == Streaming)));

endmodule
