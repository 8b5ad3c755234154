// Temporary registers of both slots

module temp_regfile #(
  parameter int TEMPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic         read_slot,
  input  logic [3:0]   read_index_0,
  input  logic [3:0]   read_index_1,
  output logic [127:0] read_data_0,
  output logic [127:0] read_data_1,
  input  logic         write,
  input  logic         write_slot,
  input  logic [2:0]   write_index,
  input  logic [3:0]   write_mask,
  input  logic [127:0] write_data,
  input  logic         scalar_write,
  input  logic         scalar_slot,
  input  logic [2:0]   scalar_index,
  input  logic [3:0]   scalar_mask,
  input  logic [31:0]  scalar_data
);

  logic [2*TEMPS-1:0][127:0] entry;

  // Write one word per lane, each behind its own clock gate
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar t = 0; t < TEMPS; t++) begin : g_temp
      for (genvar i = 0; i < 4; i++) begin : g_lane
        logic from_pipeline;
        logic from_scalar;
        logic word_clk;

        assign from_pipeline = write && (write_slot == 1'(s)) && (write_index == 3'(t)) && write_mask[i];
        assign from_scalar = scalar_write && (scalar_slot == 1'(s)) && (scalar_index == 3'(t)) && scalar_mask[i];

        clock_gate u_gate (
          .clk       (clk),
          .enable    (from_pipeline || from_scalar),
          .scan_en   (scan_en),
          .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk) begin
          entry[s*TEMPS+t][32*i +: 32] <= from_scalar ? scalar_data : write_data[32*i +: 32];
        end
      end
    end
  end

  // Read two temporaries of one slot
  logic [127:0] selected_0;
  logic [127:0] selected_1;

  always_comb begin
    selected_0 = 128'd0;
    selected_1 = 128'd0;
    for (int t = 0; t < TEMPS; t++) begin
      if (read_index_0 == 4'(t)) begin
        selected_0 = read_slot ? entry[TEMPS+t] : entry[t];
      end
      if (read_index_1 == 4'(t)) begin
        selected_1 = read_slot ? entry[TEMPS+t] : entry[t];
      end
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_0 <= selected_0;
    read_data_1 <= selected_1;
  end

  // A scalar result lands in a write-back cycle of the other slot
  scalar_beside_writeback: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && scalar_write && write_slot == scalar_slot && write_index == scalar_index));

endmodule
