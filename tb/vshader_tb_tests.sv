// Bench sequences
`timescale 1ns / 1ps

package vshader_tb_tests_pkg;
  import vshader_tb_pkg::*;
  import vshader_tb_host_pkg::*;

  class bench_tests;
    localparam real REG_HALF_NS = 10.0;
    localparam int SHOWN_LIMIT = 8;
    localparam int LONG_STALL = 1000;
    localparam int SWEEP_STARTS = 20;
    localparam int SWEEP_ACCESS_EDGES = 10;
    localparam int RESUME_LIMIT = 200;
    localparam int EXTRA_CYCLES = 20;
    localparam int DRAIN_LIMIT_US = 10;

    virtual vshader_tb_if vif;
    register_host host;
    string test = "";

    // Known register contents
    logic [31:0] code_words [0:511];
    logic [31:0] constant_words [0:511];
    bit code_known [0:511];
    bit constant_known [0:511];
    int last_instruction = 0;

    // Register test values
    logic [11:0] unmapped [0:7] = '{12'h405, 12'h406, 12'h40F, 12'h43F, 12'h440, 12'h5A5, 12'h800, 12'hFFF};
    logic [31:0] bad_in [0:2] = '{32'd0, 32'd17, 32'd31};
    logic [31:0] bad_out [0:2] = '{32'd0, 32'd9, 32'd15};

    function new(virtual vshader_tb_if bus);
      vif = bus;
      host = new(bus);
      for (int i = 0; i < 512; i++) begin
        code_words[i] = 32'h0;
        constant_words[i] = 32'h0;
        code_known[i] = 1'b0;
        constant_known[i] = 1'b0;
      end
    endfunction

    // Stream controls

    function automatic void start_source(int gaps);
      vif.source_position = 0;
      vif.source_stop = in_beats;
      vif.source_gaps = gaps;
      vif.source_extra = 1'b0;
      vif.source_active = 1'b1;
    endfunction

    function automatic void stop_source();
      vif.source_active = 1'b0;
      vif.source_extra = 1'b0;
    endfunction

    function automatic bit source_done();
      return vif.source_position >= in_beats;
    endfunction

    function automatic void start_sink(int ready);
      vif.sink_position = 0;
      vif.sink_mismatches = 0;
      vif.sink_ready = ready;
      vif.sink_stall = 0;
      vif.sink_discard = 1'b0;
      vif.sink_expecting = 1'b1;
    endfunction

    function automatic bit sink_done();
      return vif.sink_position >= out_beats;
    endfunction

    // Register access shorthands

    task automatic write_word(input logic [11:0] address, input logic [31:0] data);
      host.write(address, data);
    endtask

    task automatic read_word(input logic [11:0] address, output logic [31:0] data);
      host.read(address, data);
    endtask

    task automatic expect_word(input logic [11:0] address, input logic [31:0] expected, input string what);
      host.expect_read(address, expected, 32'hFFFF_FFFF, what);
    endtask

    task automatic expect_error(input bit expected, input string what);
      host.expect_read(ERROR, {31'h0, expected}, 32'hFFFF_FFFF, {what, ": ERROR"});
      host.expect_read(STATUS, {30'h0, expected, 1'b0}, 32'hFFFF_FFFE, {what, ": STATUS bit 1"});
    endtask

    task automatic clear_error();
      write_word(ERROR, 32'h1);
      expect_error(1'b0, "after clearing ERROR");
    endtask

    // Poll STATUS until DRAINED
    // A STATUS read that shows DRAINED must come after the last expected beat left, because DRAINED means that
    // every accepted vertex has left.
    task automatic wait_drained(input string what, input int limit_us = 200);
      logic [31:0] status;
      realtime start;

      start = $realtime;
      forever begin
        read_word(STATUS, status);
        if (status[0]) begin
          if (vif.sink_expecting && !sink_done()) begin
            error($sformatf("%s: DRAINED read as 1 with %0d of %0d vertex beats still to leave", what,
                            out_beats - vif.sink_position, out_beats));
          end
          break;
        end
        if ($realtime - start > limit_us * 1000.0) begin
          error($sformatf("%s: DRAINED not set after %0d us", what, limit_us));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    // Load the program, constants and counts
    // Only instructions up to the last nonzero one are written, because the rest can never issue. A constant
    // row is written when the case gives it a nonzero value or an instruction names it with a constant source.
    task automatic program_case(input bit with_code);
      bit row_used [0:255];
      int rows;

      if (with_code) begin
        last_instruction = 0;
        for (int i = 0; i < 256; i++) begin
          row_used[i] = constants[i] != 64'h0;
        end
        for (int i = 0; i < 256; i++) begin
          if (code[i] != 64'h0) last_instruction = i;
          if (code[i][48:47] == 2'd2 || code[i][33:32] == 2'd2 || code[i][18:17] == 2'd2) row_used[code[i][11:4]] = 1'b1;
        end
        rows = 0;
        for (int i = 0; i < 256; i++) begin
          rows += int'(row_used[i]);
        end
        note($sformatf("loading %0d instructions and %0d constant rows of case %s", last_instruction + 1, rows,
                       case_name));
        for (int i = 0; i <= last_instruction; i++) begin
          write_word(CODE_BASE + 12'(2 * i), code[i][31:0]);
          write_word(CODE_BASE + 12'(2 * i + 1), code[i][63:32]);
          code_words[2 * i] = code[i][31:0];
          code_words[2 * i + 1] = code[i][63:32];
          code_known[2 * i] = 1'b1;
          code_known[2 * i + 1] = 1'b1;
        end
        for (int i = 0; i < 512; i++) begin
          constant_known[i] = 1'b0;
        end
        for (int i = 0; i < 256; i++) begin
          if (row_used[i]) begin
            write_word(CONST_BASE + 12'(2 * i), constants[i][31:0]);
            write_word(CONST_BASE + 12'(2 * i + 1), constants[i][63:32]);
            constant_words[2 * i] = constants[i][31:0];
            constant_words[2 * i + 1] = constants[i][63:32];
            constant_known[2 * i] = 1'b1;
            constant_known[2 * i + 1] = 1'b1;
          end
        end
      end
      write_word(IN_COUNT, 32'(in_count));
      write_word(OUT_COUNT, 32'(out_count));
      expect_word(IN_COUNT, 32'(in_count), "IN_COUNT after loading");
      expect_word(OUT_COUNT, 32'(out_count), "OUT_COUNT after loading");
    endtask

    // Pick a constant word that the bench has written
    function automatic int known_constant();
      int word;

      for (int tries = 0; tries < 4096; tries++) begin
        word = $urandom_range(511);
        if (constant_known[word]) return word;
      end
      return 0;
    endfunction

    // Start both streams and clear HOLD
    task automatic release_case(input int gaps, input int ready);
      start_sink(ready);
      start_source(gaps);
      vif.hold_watch = 1'b0;
      write_word(CTRL, 32'h0);
    endtask

    // Wait until every expected beat has left
    task automatic wait_case(input string what, input int limit_us);
      realtime start;

      start = $realtime;
      while (!sink_done()) begin
        @(posedge vif.clk);
        if ($realtime - start > limit_us * 1000.0) begin
          error($sformatf("%s: case %s stalled with %0d of %0d attribute beats taken and %0d of %0d vertex beats out",
                          what, case_name, vif.source_position, in_beats, vif.sink_position, out_beats));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    // Set HOLD after the last draw and wait for the block to drain
    task automatic hold_case(input string what);
      write_word(CTRL, 32'h1);
      vif.hold_watch = 1'b1;
      wait_drained(what);
      if (!source_done()) begin
        error($sformatf("%s: DRAINED with %0d of %0d attribute beats not taken", what, in_beats - vif.source_position,
                        in_beats));
      end
      if (vif.sink_mismatches > SHOWN_LIMIT) begin
        error($sformatf("%s: case %s had %0d mismatching beats in all", what, case_name, vif.sink_mismatches));
      end
      note($sformatf("case %s done: %0d beats in, %0d beats out, %0d mismatches", case_name, vif.source_position,
                     vif.sink_position, vif.sink_mismatches));
      stop_source();
      vif.sink_expecting = 1'b0;
    endtask

    // Run one whole case from a drained block
    task automatic run_case(input string name, input int gaps, input int ready, input int limit_us);
      load_case(name);
      program_case(1'b1);
      release_case(gaps, ready);
      wait_case(name, limit_us);
      hold_case(name);
    endtask

    // Apply the first reset and check the reset values
    task automatic first_reset();
      vif.rst_n = 1'b0;
      vif.reg_rst_n = 1'b0;
      repeat (8) @(posedge vif.clk);
      #(vif.period_ns / 3.0);
      vif.rst_n = 1'b1;
      repeat (2) @(posedge vif.reg_clk);
      #(REG_HALF_NS / 3.0);
      vif.reg_rst_n = 1'b1;
      wait (vif.core_started && vif.reg_started);
      note("out of reset");
    endtask

    task automatic check_reset_values(input string what);
      expect_word(CTRL, 32'h1, {what, ": CTRL"});
      host.expect_read(STATUS, 32'h0, 32'hFFFF_FFFE, {what, ": STATUS"});
      expect_word(ERROR, 32'h0, {what, ": ERROR"});
      expect_word(IN_COUNT, 32'h1, {what, ": IN_COUNT"});
      expect_word(OUT_COUNT, 32'h1, {what, ": OUT_COUNT"});
    endtask

    // Workload run
    task automatic test_workload();
      longint first;
      longint last;
      real vertex_cycles;

      vif.watchdog_us = 400.0;
      load_case("workload");
      wait_drained("after reset");
      program_case(1'b1);
      release_case(0, 100);
      wait_case("workload", 200);

      // Measure from the last beat of vertex 31 to the last beat of vertex 287
      if (in_beats / in_count < 288) begin
        error($sformatf("workload: %0d vertices, too few for the figure", in_beats / in_count));
      end else begin
        first = vif.beat_cycle[32 * out_count - 1];
        last = vif.beat_cycle[288 * out_count - 1];
        vertex_cycles = real'(last - first) / 256.0;
        $display("FIGURE vertex_cycles %0.2f", vertex_cycles);
        $display("FIGURE window_start_ns %0.0f", (real'(first) - 0.5) * vif.period_ns);
        $display("FIGURE window_end_ns %0.0f", (real'(last) - 0.5) * vif.period_ns);
        if (vertex_cycles > 8.0) begin
          note($sformatf("vertex_cycles %0.2f is above the goal of 8.00", vertex_cycles));
        end
      end
      hold_case("workload");
    endtask

    // Random programs, one after the other
    task automatic test_random();
      vif.watchdog_us = 600.0;
      wait_drained("after reset");
      run_case("random_1", 30, 100, 200);
      run_case("random_2", 30, 100, 200);
      run_case("random_3", 30, 100, 200);
    endtask

    task automatic test_cases(input string first, input string second);
      vif.watchdog_us = 400.0;
      wait_drained("after reset");
      run_case(first, 10, 90, 200);
      if (second != "") run_case(second, 10, 90, 200);
    endtask

    // Partial batches, then single-vertex and odd batches against a slow sink
    // The one-instruction program of the second case retires each vertex in the cycle that takes it, so each
    // input buffer returns to the writer right after the shader takes its last vertex.
    task automatic test_partial();
      vif.watchdog_us = 400.0;
      wait_drained("after reset");
      run_case("partial", 10, 90, 200);
      run_case("batches", 0, 35, 200);
      sweep_batch_end();
    endtask

    // Constant accesses swept over the end of a batch
    // A constant access costs one slot its turn, so the vertex before the last one of a buffer can end after
    // the last one. Each pair of trials starts the replayed draws one clk cycle later against the same access
    // cycle, and the draws fill an odd number of buffers, so the second trial of a pair uses the other buffers.
    task automatic sweep_batch_end();
      int draw_start [$];
      int first;
      int stop;
      int out_first;
      int out_stop;
      int word;
      int delay;
      logic [31:0] data;
      bit completed;

      // Find a draw of one full batch and take it with the three draws after it
      draw_start.push_back(0);
      for (int i = 0; i < in_beats; i++) begin
        if (in_data[i][128]) draw_start.push_back(i + 1);
      end
      first = -1;
      for (int d = 0; d + 4 < draw_start.size(); d++) begin
        if (draw_start[d + 1] - draw_start[d] == 16 * in_count) begin
          first = draw_start[d];
          stop = draw_start[d + 4];
          break;
        end
      end
      if (first < 0) begin
        error($sformatf("case %s has no draw of 16 vertices followed by three more draws", case_name));
        return;
      end
      out_first = first / in_count * out_count;
      out_stop = stop / in_count * out_count;
      note($sformatf("constant access swept over the end of a batch: beats %0d to %0d of case %s, %0d trials",
                     first, stop - 1, case_name, 2 * SWEEP_STARTS));

      vif.sink_ready = 100;
      vif.sink_mismatches = 0;
      vif.sink_expecting = 1'b1;
      vif.source_gaps = 0;
      vif.hold_watch = 1'b0;
      write_word(CTRL, 32'h0);

      for (int trial = 0; trial < 2 * SWEEP_STARTS; trial++) begin
        delay = trial / 2;
        if (trial % 10 == 0) note($sformatf("batch end trials %0d to %0d", trial, trial + 9));

        // Wait for a reg_clk edge at a fixed phase of clk
        // The clocks repeat their phases every three reg_clk cycles, so the access then lands on the same clk
        // cycle after this edge in every trial.
        do begin
          @(posedge vif.reg_clk);
        end while ($realtime - vif.clk_edge >= vif.period_ns / 3.0);

        fork
          begin
            repeat (delay + 1) @(posedge vif.clk);
            #(vif.period_ns / 4.0);
            vif.source_position = first;
            vif.source_stop = stop;
            vif.sink_position = out_first;
            vif.source_active = 1'b1;
          end
          begin
            repeat (SWEEP_ACCESS_EDGES) @(posedge vif.reg_clk);
            word = known_constant();
            if (trial % 2 == 0) begin
              host.access(1'b0, CONST_BASE + 12'(word), 32'h0, data, completed);
              if (data != constant_words[word]) begin
                error($sformatf("batch end trial %0d: constant word %0d read 0x%08h, expected 0x%08h", trial, word,
                                data, constant_words[word]));
              end
            end else begin
              host.access(1'b1, CONST_BASE + 12'(word), constant_words[word], data, completed);
            end
          end
        join

        // Let every beat of the trial leave before the next one
        wait_beats(out_stop, $sformatf("batch end trial %0d", trial));
        vif.source_active = 1'b0;
        repeat (20) @(posedge vif.clk);
      end

      vif.sink_expecting = 1'b0;
      write_word(CTRL, 32'h1);
      vif.hold_watch = 1'b1;
      wait_drained("after the batch end trials");
      if (vif.sink_mismatches > SHOWN_LIMIT) error($sformatf("batch end trials: %0d mismatching beats in all",
                                                             vif.sink_mismatches));
      note($sformatf("batch end trials done, %0d mismatches", vif.sink_mismatches));
    endtask

    // Wait until the sink has taken the beats before a position
    task automatic wait_beats(input int position, input string what);
      int waited;

      waited = 0;
      while (vif.sink_position < position) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 2000) begin
          error($sformatf("%s: %0d of the vertex beats up to %0d still missing", what, position - vif.sink_position,
                          position));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    // Stalls on both streams
    // The long stalls hold vtx_ready low far longer than the block needs to fill both output and both input
    // buffers, so attr_ready must fall during each one.
    task automatic test_backpressure();
      int accepted;
      int long_stalls;

      vif.watchdog_us = 600.0;
      wait_drained("after reset");
      load_case("workload");
      program_case(1'b1);
      release_case(25, 60);
      long_stalls = 0;
      while (!sink_done()) begin
        repeat ($urandom_range(400, 150)) @(posedge vif.clk);
        if (sink_done() || long_stalls == 3) continue;
        vif.sink_stall = LONG_STALL;
        note($sformatf("long vtx_ready stall %0d at vertex beat %0d", long_stalls + 1, vif.sink_position));
        repeat (LONG_STALL - 50) @(posedge vif.clk);
        accepted = vif.source_position;
        repeat (40) @(posedge vif.clk);
        if (!source_done()) begin
          if (vif.source_position != accepted || vif.attr_ready) begin
            error($sformatf("attr_ready still high after %0d cycles of vtx_ready low", LONG_STALL - 10));
          end
          long_stalls++;
        end
      end
      if (long_stalls < 3) error($sformatf("only %0d long stalls fell inside the case", long_stalls));
      hold_case("backpressure");
    endtask

    // Register accesses meeting the sequencer
    task automatic test_regs();
      int row;
      int word;
      int before_traffic;

      vif.watchdog_us = 800.0;
      check_reset_values("reset values");
      wait_drained("after reset");

      // Unmapped addresses read 0 and take writes without an error
      foreach (unmapped[i]) begin
        write_word(unmapped[i], 32'hFFFF_FFFF);
        expect_word(unmapped[i], 32'h0, "unmapped address");
      end
      write_word(STATUS, 32'hFFFF_FFFF);
      host.expect_read(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a write while drained");
      expect_error(1'b0, "unmapped and STATUS writes");

      // Out-of-range counts are ignored and set the error bit
      foreach (bad_in[i]) begin
        write_word(IN_COUNT, bad_in[i]);
        expect_word(IN_COUNT, 32'h1, $sformatf("IN_COUNT after writing %0d", bad_in[i]));
        expect_error(1'b1, $sformatf("IN_COUNT write of %0d", bad_in[i]));
        write_word(ERROR, 32'h0);
        expect_error(1'b1, "ERROR after writing 0");
        clear_error();
      end
      foreach (bad_out[i]) begin
        write_word(OUT_COUNT, bad_out[i]);
        expect_word(OUT_COUNT, 32'h1, $sformatf("OUT_COUNT after writing %0d", bad_out[i]));
        expect_error(1'b1, $sformatf("OUT_COUNT write of %0d", bad_out[i]));
        clear_error();
      end

      // Counts at their limits, and CTRL bits above HOLD
      write_word(IN_COUNT, 32'd16);
      expect_word(IN_COUNT, 32'd16, "IN_COUNT of 16");
      write_word(OUT_COUNT, 32'd8);
      expect_word(OUT_COUNT, 32'd8, "OUT_COUNT of 8");
      write_word(CTRL, 32'hFFFF_FFFF);
      expect_word(CTRL, 32'h1, "CTRL after writing all ones");
      expect_error(1'b0, "legal count and CTRL writes");

      // Load the workload and read parts of it back while drained
      load_case("workload");
      program_case(1'b1);
      for (int i = 0; i <= last_instruction; i++) begin
        expect_word(CODE_BASE + 12'(2 * i), code[i][31:0], $sformatf("code word %0d while drained", 2 * i));
        expect_word(CODE_BASE + 12'(2 * i + 1), code[i][63:32], $sformatf("code word %0d while drained", 2 * i + 1));
      end
      for (int i = 0; i < 8; i++) begin
        row = known_constant() / 2;
        expect_word(CONST_BASE + 12'(2 * row), constants[row][31:0], $sformatf("constant row %0d low", row));
        expect_word(CONST_BASE + 12'(2 * row + 1), constants[row][63:32], $sformatf("constant row %0d high", row));
      end

      // Release the workload and meet it with register traffic
      release_case(0, 100);
      expect_word(CTRL, 32'h0, "CTRL after clearing HOLD");
      host.expect_read(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS while running");
      before_traffic = host.accesses;
      while (!source_done() || !sink_done()) begin
        case ($urandom_range(7))
          0, 1: begin
            row = known_constant() / 2;
            expect_word(CONST_BASE + 12'(2 * row), constants[row][31:0], $sformatf("constant row %0d low while running", row));
            expect_word(CONST_BASE + 12'(2 * row + 1), constants[row][63:32],
                        $sformatf("constant row %0d high while running", row));
          end
          2, 3: begin
            row = known_constant() / 2;
            write_word(CONST_BASE + 12'(2 * row), constants[row][31:0]);
            write_word(CONST_BASE + 12'(2 * row + 1), constants[row][63:32]);
          end
          4: begin
            word = $urandom_range(2 * last_instruction + 1);
            write_word(CODE_BASE + 12'(word), ~code_words[word]);
            expect_error(1'b1, $sformatf("code write of word %0d while running", word));
            clear_error();
          end
          5: begin
            word = $urandom_range(511);
            expect_word(CODE_BASE + 12'(word), 32'h0, $sformatf("code read of word %0d while running", word));
            expect_error(1'b1, $sformatf("code read of word %0d while running", word));
            clear_error();
          end
          6: begin
            write_word($urandom_range(1) == 1 ? IN_COUNT : OUT_COUNT, 32'd3);
            expect_error(1'b1, "count write while running");
            clear_error();
            expect_word(IN_COUNT, 32'(in_count), "IN_COUNT after a write while running");
            expect_word(OUT_COUNT, 32'(out_count), "OUT_COUNT after a write while running");
          end
          default: begin
            word = $urandom_range($size(unmapped) - 1);
            write_word(unmapped[word], $urandom);
            expect_word(unmapped[word], 32'h0, "unmapped address while running");
            expect_error(1'b0, "unmapped write while running");
          end
        endcase
      end
      note($sformatf("%0d register accesses met the running workload", host.accesses - before_traffic));
      hold_case("regs");

      // The rejected code writes left the program as it was
      for (int i = 0; i <= last_instruction; i++) begin
        expect_word(CODE_BASE + 12'(2 * i), code[i][31:0], $sformatf("code word %0d after the run", 2 * i));
        expect_word(CODE_BASE + 12'(2 * i + 1), code[i][63:32], $sformatf("code word %0d after the run", 2 * i + 1));
      end
      expect_error(1'b0, "end of the run");
    endtask

    // Program change through HOLD in the middle of a draw
    task automatic test_drain();
      int hold_at;
      int last_draw_start;
      int word;

      vif.watchdog_us = 400.0;
      wait_drained("after reset");
      load_case("drain_a");
      program_case(1'b1);

      // Find the first beat of the last draw and set HOLD past it
      last_draw_start = 0;
      for (int i = 0; i < in_beats - 1; i++) begin
        if (in_data[i][128]) last_draw_start = i + 1;
      end
      hold_at = last_draw_start + (in_beats - last_draw_start) / 3;
      release_case(20, 80);
      wait (vif.source_position > hold_at);

      // Pause the source so that HOLD lands while the draw is open
      vif.source_gaps = 100;
      note($sformatf("setting HOLD at attribute beat %0d of %0d", vif.source_position, in_beats));
      write_word(CTRL, 32'h1);
      host.expect_read(STATUS, 32'h0, 32'h1, "STATUS with HOLD set and the draw open");

      // A code write before DRAINED is ignored
      word = $urandom_range(2 * last_instruction + 1);
      write_word(CODE_BASE + 12'(word), ~code_words[word]);
      expect_error(1'b1, "code write while draining");
      clear_error();
      if (source_done()) error("drain_a: the draw ended before HOLD was set");

      // Finish the draw and offer one more beat that must not be taken
      vif.source_gaps = 20;
      vif.source_extra = 1'b1;

      // DRAINED must wait for the last beat
      wait_drained("drain_a");
      if (!source_done() || !sink_done()) begin
        error($sformatf("drain_a: DRAINED with %0d of %0d beats in and %0d of %0d beats out", vif.source_position, in_beats,
                        vif.sink_position, out_beats));
      end
      note($sformatf("drain_a drained after %0d beats out", vif.sink_position));
      expect_word(CODE_BASE + 12'(word), code_words[word], "code word after the rejected write");
      if (vif.sink_mismatches > 0) error($sformatf("drain_a: %0d mismatching beats", vif.sink_mismatches));
      vif.hold_watch = 1'b1;
      stop_source();
      vif.sink_expecting = 1'b0;

      // Load the next program and run it
      load_case("drain_b");
      program_case(1'b1);
      release_case(20, 80);
      wait_case("drain_b", 200);
      hold_case("drain_b");

      hold_reopen();
    endtask

    // HOLD cleared and set again inside an open draw
    // The source pauses in the second vertex, so that no beat is taken while the CTRL writes pass. The writer
    // must still take the rest of the draw up to attr_last, and nothing after it.
    task automatic hold_reopen();
      longint start;
      int paused_at;
      int offered;

      load_case("hold_reopen");
      program_case(1'b1);
      paused_at = in_count + in_count / 2;

      // Start the draw and pause the source inside the second vertex
      start_sink(90);
      start_source(0);
      vif.source_stop = paused_at;
      vif.hold_watch = 1'b0;
      write_word(CTRL, 32'h0);
      start = vif.cycle;
      while (vif.source_position < paused_at) begin
        @(posedge vif.clk);
        if (vif.cycle - start > RESUME_LIMIT) begin
          error($sformatf("hold_reopen: %0d of the first %0d attribute beats taken with HOLD clear",
                          vif.source_position, paused_at));
          $display("BENCH FAIL");
          $finish;
        end
      end
      repeat (4) @(posedge vif.clk);
      if (vif.source_position != paused_at) begin
        error($sformatf("hold_reopen: %0d attribute beats taken, the source pauses at %0d", vif.source_position,
                        paused_at));
      end

      // Set HOLD with the draw open
      write_word(CTRL, 32'h1);
      repeat (3) begin
        @(negedge vif.clk);
        if (!vif.attr_ready) error("hold_reopen: attr_ready low with HOLD set and the draw open");
      end
      host.expect_read(STATUS, 32'h0, 32'h1, "hold_reopen: STATUS with HOLD set and the draw open");

      // Clear HOLD and set it again with no beat between
      write_word(CTRL, 32'h0);
      write_word(CTRL, 32'h1);
      if (vif.source_position != paused_at) begin
        error($sformatf("hold_reopen: a beat was taken between the CTRL writes (%0d taken, paused at %0d)",
                        vif.source_position, paused_at));
      end
      note($sformatf("hold_reopen: HOLD cleared and set again with %0d of %0d attribute beats taken",
                     vif.source_position, in_beats));

      // Resume the draw and offer one more beat after attr_last
      vif.source_stop = in_beats;
      vif.source_extra = 1'b1;
      start = vif.cycle;
      while (!source_done() && vif.cycle - start < RESUME_LIMIT) begin
        @(posedge vif.clk);
      end
      if (!source_done()) begin
        error($sformatf("hold_reopen: %0d of %0d attribute beats taken in the %0d clk cycles after HOLD was set again",
                        vif.source_position, in_beats, RESUME_LIMIT));
      end else begin
        @(negedge vif.clk);
        vif.hold_watch = 1'b1;
        offered = 0;
        repeat (EXTRA_CYCLES) begin
          if (vif.attr_valid && vif.attr_ready) error("hold_reopen: attr_ready high for the beat after attr_last");
          offered += int'(vif.attr_valid);
          @(negedge vif.clk);
        end
        if (offered == 0) error("hold_reopen: the source offered no beat after attr_last");
        note($sformatf("hold_reopen: every beat up to attr_last taken, the next one refused for %0d cycles", offered));
      end

      // Wait for the drain and check every vertex beat
      wait_drained("hold_reopen", DRAIN_LIMIT_US);
      if (!sink_done() || vif.sink_mismatches > 0) begin
        error($sformatf("hold_reopen: %0d of %0d vertex beats out, %0d mismatching", vif.sink_position, out_beats,
                        vif.sink_mismatches));
      end else begin
        note($sformatf("hold_reopen: drained with all %0d vertex beats out and matching", out_beats));
      end
      stop_source();
      vif.sink_expecting = 1'b0;
    endtask

    // Reopened draw alone
    task automatic test_hold_reopen();
      vif.watchdog_us = 100.0;
      wait_drained("after reset");
      hold_reopen();
    endtask

    // Reset steps

    // Shift reg_clk against clk by a step that keeps the edges apart
    task automatic shift_reg_phase();
      vif.reg_stretch_ns = 0.2 * $urandom_range(37, 1);
      repeat (2) @(posedge vif.reg_clk);
    endtask

    // Wait a random fraction of a clk cycle, away from both clock edges
    task automatic step_off_edges();
      @(posedge vif.clk);
      #(vif.period_ns * (0.2 + 0.006 * $urandom_range(100)));
      clear_edges();
    endtask

    // Move off a clock edge by a small step
    task automatic clear_edges();
      real since_clk;
      real since_reg;

      since_clk = $realtime - vif.clk_edge;
      since_reg = $realtime - vif.reg_clk_edge;
      if (since_reg < 0.1 || since_reg > 2.0 * REG_HALF_NS - 0.1 || since_clk < 0.1 || since_clk > vif.period_ns - 0.1) begin
        #0.3;
      end
    endtask

    // Stop both streams ahead of a core reset
    task automatic abandon_streams();
      stop_source();
      vif.sink_discard = 1'b1;
      fork
        begin
          wait (vif.core_in_reset);
          vif.sink_discard = 1'b0;
          vif.sink_expecting = 1'b0;
        end
      join_none
    endtask

    // Core reset at its minimum length
    task automatic pulse_core_reset();
      vif.rst_n = 1'b0;
      #(4.0 * vif.period_ns);
      vif.rst_n = 1'b1;
    endtask

    // Register reset at its minimum length
    task automatic pulse_reg_reset();
      vif.reg_rst_n = 1'b0;
      #(8.0 * REG_HALF_NS);
      vif.reg_rst_n = 1'b1;
    endtask

    // Access raised in the first reg_clk cycle after a reset ends
    // The constant write repeats a known value, at a word other than the one a sweep is checking.
    task automatic first_access(input string what, input int kind, input int avoid = -1);
      logic [31:0] data;
      bit completed;
      int word;

      case (kind % 3)
        0: host.expect_read(CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": first access, CTRL"});
        1: host.expect_read(IN_COUNT, 32'h1, 32'hFFFF_FFFF, {what, ": first access, IN_COUNT"});
        default: begin
          do begin
            word = known_constant();
          end while (word == avoid);
          host.access(1'b1, CONST_BASE + 12'(word), constant_words[word], data, completed);
          expect_word(CONST_BASE + 12'(word), constant_words[word], {what, ": constant after the first access"});
        end
      endcase
    endtask

    // Check the state that a core reset leaves
    task automatic check_after_core_reset(input string what);
      int word;

      check_reset_values(what);
      wait_drained(what);
      for (int i = 0; i < 4; i++) begin
        word = $urandom_range(2 * last_instruction + 1);
        expect_word(CODE_BASE + 12'(word), code_words[word], $sformatf("%s: code word %0d kept", what, word));
        word = known_constant();
        expect_word(CONST_BASE + 12'(word), constant_words[word], $sformatf("%s: constant word %0d kept", what, word));
      end
    endtask

    // Constant traffic on the register port
    // Reads are compared and writes repeat the value already there, so any number of them leaves the results
    // alone. An access cut short by a register reset is not checked.
    task automatic background_constants();
      logic [31:0] data;
      bit completed;
      int word;

      vif.background_active = 1'b1;
      while (vif.background_run) begin
        word = known_constant();
        if ($urandom_range(1) == 1) begin
          host.access(1'b0, CONST_BASE + 12'(word), 32'h0, data, completed);
          if (completed && data != constant_words[word]) begin
            error($sformatf("constant word %0d read 0x%08h during traffic, expected 0x%08h", word, data,
                            constant_words[word]));
          end
        end else begin
          host.access(1'b1, CONST_BASE + 12'(word), constant_words[word], data, completed);
        end
      end
      vif.background_active = 1'b0;
    endtask

    // Length of one register transfer in reg_clk cycles
    task automatic measure_transfer(output int cycles);
      int count;
      int word;

      count = 0;
      word = known_constant();
      fork
        write_word(CONST_BASE + 12'(word), constant_words[word]);
        begin
          wait (vif.host_busy);
          while (vif.host_busy) begin
            @(posedge vif.reg_clk);
            count++;
          end
        end
      join
      cycles = count;
      note($sformatf("one register transfer takes %0d reg_clk cycles", cycles));
    endtask

    // Core reset swept over a register transfer
    // The request rises on one reg_clk edge, and the reset falls in cycle k after it, at one of several points
    // spread over that cycle. No access is carried out while the core is in reset. An access whose reg_ack rose
    // before the reset ended was therefore carried out before the reset. One acknowledged later was carried out
    // either after the reset, or before it with its acknowledge still in the synchronizer, so both effects
    // are legal there.
    task automatic sweep_core_reset(input int kind, input int span, input int points);
      logic [31:0] data;
      logic [31:0] value;
      bit completed;
      bit acked_first;
      realtime ack_at;
      realtime request_at;
      realtime fall_at;
      string trial;
      string order;
      int word;
      int k;
      int step;

      for (int trial_index = 0; trial_index < points * span; trial_index++) begin
        k = trial_index / points;
        step = trial_index % points;
        shift_reg_phase();
        trial = $sformatf("core reset sweep %0d.%0d.%0d", kind, k, step);
        word = known_constant();
        value = $urandom;
        if (kind == 1) write_word(CTRL, 32'h0);
        fork
          begin
            case (kind)
              0: host.access(1'b1, CTRL, 32'h0, data, completed);
              1: host.access(1'b0, CTRL, 32'h0, data, completed);
              default: host.access(1'b1, CONST_BASE + 12'(word), value, data, completed);
            endcase
            ack_at = vif.ack_rise_time;
          end
          begin
            @(posedge vif.reg_clk);
            request_at = $realtime;
            repeat (k) @(posedge vif.reg_clk);
            #((step + 0.5) * 2.0 * REG_HALF_NS / points);
            clear_edges();
            fall_at = $realtime;
            pulse_core_reset();
            if (!vif.host_busy) first_access(trial, trial_index, word);
          end
        join
        wait (vif.core_end_time > fall_at);

        // Classify the access by its acknowledge
        acked_first = ack_at < vif.core_end_time;
        order = acked_first ? "before" : "after";
        if (step == 0) begin
          note($sformatf("%s: request at %0.1f ns, rst_n fell at %0.1f ns, reset ended at %0.1f ns, reg_ack rose at %0.1f ns",
                         trial, request_at, fall_at, vif.core_end_time, ack_at));
        end
        if (!completed) error({trial, ": the access did not complete"});
        case (kind)
          0: begin
            read_word(CTRL, data);
            if (acked_first ? data != 32'h1 : data > 32'h1) begin
              error($sformatf("%s: CTRL is 0x%08h after a write of 0 acknowledged %s the reset (request at %0.1f ns, rst_n fell at %0.1f ns, reset ended at %0.1f ns, reg_ack rose at %0.1f ns)",
                              trial, data, order, request_at, fall_at, vif.core_end_time, ack_at));
            end
          end
          1: begin
            if (acked_first ? data != 32'h0 : data > 32'h1) begin
              error($sformatf("%s: CTRL read 0x%08h, expected %s for a read acknowledged %s the reset (request at %0.1f ns, rst_n fell at %0.1f ns, reset ended at %0.1f ns, reg_ack rose at %0.1f ns)",
                              trial, data, acked_first ? "0" : "0 or 1", order, request_at, fall_at, vif.core_end_time, ack_at));
            end
          end
          default: begin
            expect_word(CONST_BASE + 12'(word), value, {trial, ": constant word written"});
            write_word(CONST_BASE + 12'(word), constant_words[word]);
          end
        endcase

        // Check the reset values once for every cycle of the transfer
        if (step == 0) begin
          write_word(CTRL, 32'h1);
          check_reset_values(trial);
          wait_drained(trial);
        end else if (kind == 0) begin
          write_word(CTRL, 32'h1);
        end
      end
    endtask

    // Core reset alone
    task automatic test_reset_core();
      int span;
      int wait_cycles;

      vif.watchdog_us = 1500.0;
      wait_drained("after reset");
      load_case("random_2");
      program_case(1'b1);
      measure_transfer(span);

      // Sweep over a write and a read of CTRL and a constant write
      note("core reset swept over register transfers");
      sweep_core_reset(0, span + 2, 12);
      sweep_core_reset(1, span + 2, 12);
      sweep_core_reset(2, span + 2, 4);

      // Reset in mid-traffic at random points
      for (int i = 0; i < 4; i++) begin
        shift_reg_phase();
        program_case(1'b0);
        release_case(10, 90);
        wait_cycles = $urandom_range(in_beats * 3 / 4, 10);
        note($sformatf("core reset %0d after %0d cycles of traffic", i + 1, wait_cycles));
        if (i % 2 == 1) begin
          vif.background_run = 1'b1;
          fork
            background_constants();
          join_none
        end
        repeat (wait_cycles) @(posedge vif.clk);
        step_off_edges();
        abandon_streams();
        pulse_core_reset();
        vif.hold_watch = 1'b1;
        if (i % 2 == 1) begin
          vif.background_run = 1'b0;
          wait (!vif.background_active);
        end else begin
          first_access($sformatf("core reset %0d", i + 1), i / 2);
        end
        check_after_core_reset($sformatf("core reset %0d", i + 1));
      end

      // A whole case on the kept program and constants
      note("whole case after the resets, with only the counts written again");
      program_case(1'b0);
      release_case(10, 90);
      wait_case("after core resets", 200);
      hold_case("after core resets");
    endtask

    // Register reset swept over a register transfer
    // A write that the core took completes once or not at all, a write that was acknowledged is done, and no
    // other word may change.
    task automatic sweep_reg_reset(input int kind, input int span, input int points);
      logic [31:0] swept_data;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [11:0] address;
      bit swept_completed;
      bit completed;
      string trial;
      int word;
      int k;
      int step;

      for (int trial_index = 0; trial_index < points * span; trial_index++) begin
        k = trial_index / points;
        step = trial_index % points;
        trial = $sformatf("register reset sweep %0d.%0d.%0d", kind, k, step);
        shift_reg_phase();
        word = kind == 1 ? $urandom_range(511) : known_constant();
        address = (kind == 1 ? CODE_BASE : CONST_BASE) + 12'(word);
        old_value = $urandom | 32'h1;
        new_value = $urandom | 32'h2;
        write_word(address, old_value);
        fork
          begin
            host.access(kind != 2, address, new_value, swept_data, swept_completed);
          end
          begin
            @(posedge vif.reg_clk);
            repeat (k) @(posedge vif.reg_clk);
            #((step + 0.5) * 2.0 * REG_HALF_NS / points);
            clear_edges();
            pulse_reg_reset();
            wait (!vif.host_busy);
            host.access(1'b0, address, 32'h0, data, completed);
          end
        join
        if (kind == 2 || !swept_completed) begin
          if (data != old_value && (kind == 2 || data != new_value)) begin
            error($sformatf("%s: word 0x%03h read 0x%08h after the reset, expected 0x%08h%s", trial, address, data,
                            old_value, kind == 2 ? "" : $sformatf(" or 0x%08h", new_value)));
          end
        end else if (data != new_value) begin
          error($sformatf("%s: word 0x%03h read 0x%08h after an acknowledged write of 0x%08h", trial, address, data,
                          new_value));
        end
        if (kind == 1) begin
          write_word(address, code_words[word]);
        end else begin
          write_word(address, constant_words[word]);
        end
      end
    endtask

    // Compare every known word of code and constants
    task automatic check_all_words(input string what);
      logic [31:0] data;

      for (int i = 0; i < 512; i++) begin
        if (code_known[i]) begin
          read_word(CODE_BASE + 12'(i), data);
          if (data != code_words[i]) begin
            error($sformatf("%s: code word %0d is 0x%08h, expected 0x%08h", what, i, data, code_words[i]));
          end
        end
        if (constant_known[i]) begin
          read_word(CONST_BASE + 12'(i), data);
          if (data != constant_words[i]) begin
            error($sformatf("%s: constant word %0d is 0x%08h, expected 0x%08h", what, i, data, constant_words[i]));
          end
        end
      end
      note($sformatf("%s: every known code and constant word read back", what));
    endtask

    // Register reset alone
    task automatic test_reset_reg();
      int span;

      vif.watchdog_us = 1500.0;
      wait_drained("after reset");
      load_case("workload");
      program_case(1'b1);
      measure_transfer(span);

      // Resets in mid-traffic with the register port busy
      release_case(10, 90);
      vif.background_run = 1'b1;
      fork
        background_constants();
      join_none
      for (int i = 0; i < 5 && !sink_done(); i++) begin
        repeat ($urandom_range(150, 40)) @(posedge vif.reg_clk);
        note($sformatf("register reset %0d at vertex beat %0d", i + 1, vif.sink_position));
        #(2.0 * REG_HALF_NS * (0.1 + 0.008 * $urandom_range(100)));
        clear_edges();
        pulse_reg_reset();
      end
      wait_case("register resets in traffic", 300);
      vif.background_run = 1'b0;
      wait (!vif.background_active);
      expect_word(CTRL, 32'h0, "CTRL after the register resets");
      expect_error(1'b0, "after the register resets");
      hold_case("register resets in traffic");

      // Sweep over constant writes, code writes and constant reads
      note("register reset swept over register transfers");
      for (int kind = 0; kind < 3; kind++) begin
        sweep_reg_reset(kind, span + 2, 4);
      end
      expect_error(1'b0, "after the register reset sweep");
      check_all_words("after the register reset sweep");
    endtask

    // Both resets, together and overlapping in both orders
    task automatic test_reset_both();
      int wait_cycles;
      real gap_ns;

      vif.watchdog_us = 1500.0;
      wait_drained("after reset");
      load_case("workload");
      program_case(1'b1);

      for (int i = 0; i < 6; i++) begin
        shift_reg_phase();
        program_case(1'b0);
        release_case(10, 90);
        vif.background_run = i < 3;
        fork
          background_constants();
        join_none
        wait_cycles = $urandom_range(in_beats * 3 / 4, 10);
        repeat (wait_cycles) @(posedge vif.clk);
        if (i >= 3) begin
          wait (!vif.background_active);
        end
        step_off_edges();
        abandon_streams();
        case (i % 3)
          0: begin
            note($sformatf("both resets together after %0d cycles of traffic", wait_cycles));
            fork
              pulse_core_reset();
              pulse_reg_reset();
            join
          end
          1: begin
            gap_ns = 0.2 + 0.2 * $urandom_range(140);
            note($sformatf("core reset, then register reset %0.1f ns later, after %0d cycles", gap_ns, wait_cycles));
            fork
              pulse_core_reset();
              begin
                #(gap_ns);
                clear_edges();
                pulse_reg_reset();
              end
            join
          end
          default: begin
            gap_ns = 0.2 + 0.2 * $urandom_range(390);
            note($sformatf("register reset, then core reset %0.1f ns later, after %0d cycles", gap_ns, wait_cycles));
            fork
              pulse_reg_reset();
              begin
                #(gap_ns);
                clear_edges();
                pulse_core_reset();
              end
            join
          end
        endcase
        vif.hold_watch = 1'b1;
        if (i < 3) begin
          vif.background_run = 1'b0;
          wait (!vif.background_active);
        end else begin
          first_access($sformatf("both resets %0d", i + 1), i);
        end
        check_after_core_reset($sformatf("both resets %0d", i + 1));
      end

      note("whole case after the resets, with only the counts written again");
      program_case(1'b0);
      release_case(10, 90);
      wait_case("after both resets", 200);
      hold_case("after both resets");
      check_all_words("after both resets");
    endtask

    // Run one test and give the verdict
    task automatic run(input string name);
      test = name;
      fork
        host.scramble();
      join_none
      first_reset();

      case (test)
        "workload":     test_workload();
        "random":       test_random();
        "datapath":     test_cases("swizzle", "saturate");
        "loops":        test_cases("loops", "loop_nests");
        "scalar":       test_cases("scalar", "addend");
        "backpressure": test_backpressure();
        "regs":         test_regs();
        "partial":      test_partial();
        "reset_core":   test_reset_core();
        "reset_reg":    test_reset_reg();
        "reset_both":   test_reset_both();
        "drain":        test_drain();
        "hold_reopen":  test_hold_reopen();
        default:        error($sformatf("unknown test '%s'", test));
      endcase

      // Let stray beats show up before the verdict
      repeat (50) @(posedge vif.clk);
      if (errors == 0) begin
        note($sformatf("test %s passed", test));
        $display("BENCH PASS");
      end else begin
        note($sformatf("test %s failed with %0d errors", test, errors));
        $display("BENCH FAIL");
      end
    endtask

  endclass

endpackage
