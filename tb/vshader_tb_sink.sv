// Vertex stream sink and scoreboard
`timescale 1ns / 1ps

module vshader_tb_sink
  import vshader_tb_pkg::*;
(
  vshader_tb_if bus
);

  localparam int SHOWN_MISMATCHES = 8;

  initial begin
    bus.vtx_ready = 1'b1;
  end

  // Compare one beat with the expected one
  function automatic void compare(logic [127:0] data, logic last);
    logic [128:0] expected;

    expected = out_data[bus.sink_position];
    if (data !== expected[127:0] || last !== expected[128]) begin
      bus.sink_mismatches++;
      if (bus.sink_mismatches <= SHOWN_MISMATCHES) begin
        error($sformatf("case %s beat %0d (vertex %0d, attribute %0d): vtx_data %s vtx_last %b, expected %s vtx_last %b",
                        case_name, bus.sink_position, bus.sink_position / out_count, bus.sink_position % out_count,
                        hex128(data), last, hex128(expected[127:0]), expected[128]));
      end
    end
  endfunction

  // Judge no beat before the first reset has acted
  // From an unknown or random start the outputs stand undefined until the reset takes effect.
  bit reset_acted = 1'b0;

  always @(posedge bus.clk) begin
    if (bus.core_in_reset) begin
      reset_acted <= 1'b1;
    end
  end

  always @(posedge bus.clk) begin
    // Check the beat taken at this edge
    if (bus.vtx_valid && bus.vtx_ready && !bus.sink_discard && reset_acted) begin
      if (!bus.sink_expecting || bus.sink_position >= out_beats) begin
        error($sformatf("vertex beat that no accepted vertex explains (case %s, %0d of %0d beats received): %s",
                        case_name, bus.sink_position, out_beats, hex128(bus.vtx_data)));
      end else begin
        compare(bus.vtx_data, bus.vtx_last);
        bus.beat_cycle[bus.sink_position] = bus.cycle;
        bus.sink_position++;
        if (bus.sink_position % 1024 == 0) begin
          note($sformatf("vertex stream: %0d of %0d beats received", bus.sink_position, out_beats));
        end
      end
    end

    // Choose vtx_ready for the next cycle
    if (bus.sink_stall > 0) begin
      bus.vtx_ready <= 1'b0;
      bus.sink_stall--;
    end else begin
      bus.vtx_ready <= $urandom_range(99) < bus.sink_ready;
    end
  end

endmodule
