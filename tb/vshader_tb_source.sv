// Attribute stream source
`timescale 1ns / 1ps

module vshader_tb_source
  import vshader_tb_pkg::*;
(
  vshader_tb_if bus
);

  initial begin
    bus.attr_valid = 1'b0;
    bus.attr_data = 128'h0;
    bus.attr_last = 1'b0;
  end

  always @(posedge bus.clk) begin
    // Count the beat taken at this edge
    // A beat offered just before the source stops can still be taken, and counts as usual.
    if (bus.attr_valid && bus.attr_ready) begin
      if (bus.source_position >= in_beats) begin
        error($sformatf("attribute beat taken that the stream must not accept (case %s, %0d of %0d beats sent)",
                        case_name, bus.source_position, in_beats));
      end else begin
        bus.source_position++;
        if (bus.source_position % 1024 == 0) begin
          note($sformatf("attribute stream: %0d of %0d beats taken", bus.source_position, in_beats));
        end
      end
    end

    // Present the next beat, and keep a beat that was not taken
    if (bus.attr_valid && !bus.attr_ready && bus.source_active) begin
      bus.attr_valid <= 1'b1;
    end else if (bus.source_active && bus.source_position < bus.source_stop) begin
      if ($urandom_range(99) < bus.source_gaps) begin
        bus.attr_valid <= 1'b0;
      end else begin
        bus.attr_valid <= 1'b1;
        bus.attr_data <= in_data[bus.source_position][127:0];
        bus.attr_last <= in_data[bus.source_position][128];
      end
    end else if (bus.source_active && bus.source_extra) begin
      bus.attr_valid <= 1'b1;
      bus.attr_data <= {$urandom, $urandom, $urandom, $urandom};
      bus.attr_last <= 1'b0;
    end else begin
      bus.attr_valid <= 1'b0;
      bus.attr_last <= 1'b0;
    end
  end

endmodule
