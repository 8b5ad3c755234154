// Vertex shader bench package
`timescale 1ns / 1ps

package vshader_tb_pkg;

  localparam int MAX_BEATS = 16384;
  localparam int ERROR_LIMIT = 40;

  // Register map
  localparam logic [11:0] CODE_BASE = 12'h000;
  localparam logic [11:0] CONST_BASE = 12'h200;
  localparam logic [11:0] CTRL = 12'h400;
  localparam logic [11:0] STATUS = 12'h401;
  localparam logic [11:0] ERROR = 12'h402;
  localparam logic [11:0] IN_COUNT = 12'h403;
  localparam logic [11:0] OUT_COUNT = 12'h404;

  // Case contents
  string case_name = "";
  string case_root = "tests/cases";
  int in_count = 0;
  int out_count = 0;
  int in_beats = 0;
  int out_beats = 0;
  int draws = 0;
  logic [31:0] meta [0:4];
  logic [63:0] code [0:255];
  logic [63:0] constants [0:255];
  logic [128:0] in_data [0:MAX_BEATS-1];
  logic [128:0] out_data [0:MAX_BEATS-1];

  // Error count
  int errors = 0;

  function automatic void note(string text);
    $display("[%t] %s", $realtime, text);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("ERROR [%t] %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR error limit of %0d reached", ERROR_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string hex128(logic [127:0] value);
    return $sformatf("%08h_%08h_%08h_%08h", value[127:96], value[95:64], value[63:32], value[31:0]);
  endfunction

  // Read one hex file into each array
  // A short or missing file leaves the last word alone, so fill it with two different marks in turn and
  // call the file short only if both survive.
  function automatic void read_meta(string file);
    for (int pass = 0; pass < 2; pass++) begin
      meta[4] = pass == 0 ? 32'h5A5A_0001 : 32'hA5A5_0002;
      $readmemh(file, meta);
      if (meta[4] != (pass == 0 ? 32'h5A5A_0001 : 32'hA5A5_0002)) return;
    end
    missing(file);
  endfunction

  function automatic void read_words(string file, bit is_code);
    logic [63:0] mark;

    for (int pass = 0; pass < 2; pass++) begin
      mark = pass == 0 ? 64'h5A5A_0001_5A5A_0001 : 64'hA5A5_0002_A5A5_0002;
      if (is_code) begin
        code[255] = mark;
        $readmemh(file, code);
        if (code[255] != mark) return;
      end else begin
        constants[255] = mark;
        $readmemh(file, constants);
        if (constants[255] != mark) return;
      end
    end
    missing(file);
  endfunction

  function automatic void read_beats(string file, bit is_input, int count);
    logic [128:0] mark;

    for (int pass = 0; pass < 2; pass++) begin
      mark = pass == 0 ? {1'b1, {4{32'h5A5A_0001}}} : {1'b0, {4{32'hA5A5_0002}}};
      if (is_input) begin
        in_data[count - 1] = mark;
        $readmemh(file, in_data, 0, count - 1);
        if (in_data[count - 1] != mark) return;
      end else begin
        out_data[count - 1] = mark;
        $readmemh(file, out_data, 0, count - 1);
        if (out_data[count - 1] != mark) return;
      end
    end
    missing(file);
  endfunction

  function automatic void missing(string file);
    error($sformatf("%s is missing or shorter than the case needs", file));
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Read one case and check that its files agree
  function automatic void load_case(string name);
    string folder;
    int last_in;
    int last_out;

    folder = {case_root, "/", name};
    case_name = name;
    read_meta({folder, "/meta.hex"});
    read_words({folder, "/code.hex"}, 1);
    read_words({folder, "/const.hex"}, 0);
    in_count = int'(meta[0]);
    out_count = int'(meta[1]);
    in_beats = int'(meta[2]);
    out_beats = int'(meta[3]);
    draws = int'(meta[4]);

    if (in_count < 1 || in_count > 16 || out_count < 1 || out_count > 8) begin
      error($sformatf("case %s: bad counts in meta.hex (IN_COUNT %0d, OUT_COUNT %0d)", name, in_count, out_count));
      $display("BENCH FAIL");
      $finish;
    end
    if (in_beats < 1 || in_beats > MAX_BEATS || out_beats < 1 || out_beats > MAX_BEATS
        || in_beats % in_count != 0 || out_beats != in_beats / in_count * out_count) begin
      error($sformatf("case %s: beat counts %0d in, %0d out do not fit the counts", name, in_beats, out_beats));
      $display("BENCH FAIL");
      $finish;
    end

    read_beats({folder, "/in.hex"}, 1, in_beats);
    read_beats({folder, "/out.hex"}, 0, out_beats);

    // Check the draw marks against the draw count
    last_in = 0;
    last_out = 0;
    for (int i = 0; i < in_beats; i++) begin
      if (in_data[i][128]) last_in++;
    end
    for (int i = 0; i < out_beats; i++) begin
      if (out_data[i][128]) last_out++;
    end
    if (last_in != draws || last_out != draws || !in_data[in_beats - 1][128] || !out_data[out_beats - 1][128]) begin
      error($sformatf("case %s: %0d draws, but %0d attr_last and %0d vtx_last marks", name, draws, last_in, last_out));
      $display("BENCH FAIL");
      $finish;
    end

    note($sformatf("case %s: IN_COUNT %0d, OUT_COUNT %0d, %0d vertices in %0d draws", name, in_count, out_count,
                   in_beats / in_count, draws));
  endfunction

endpackage
