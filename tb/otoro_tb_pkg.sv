// Test case tables and the failure report of the Otoro-CGRA testbench.
package otoro_tb_pkg;

  // TABLE SIZES
  localparam int MAX_BEATS = 32768;
  localparam int MAX_SEGMENTS = 256;
  localparam int SEG_WORDS = 16;

  // SEGMENT FIELDS, as written by model/gen_cases.py
  localparam int SEG_MODE = 0;
  localparam int SEG_SHAPE = 1;
  localparam int SEG_WEIGHT = 2;
  localparam int SEG_SHIFT = 3;
  localparam int SEG_LOOP = 4;
  localparam int SEG_LANES = 5;
  localparam int SEG_LOAD = 6;
  localparam int SEG_FIRST = 7;
  localparam int SEG_COUNT = 8;
  localparam int SEG_OUTPUTS = 9;
  localparam int SEG_GAP = 10;
  localparam int SEG_READY = 11;
  localparam int SEG_FLAGS = 12;
  localparam int SEG_TAG = 13;
  localparam int SEG_SEND = 14;

  localparam int FLAG_TLAST_ERROR = 1;

  // MODES
  localparam int MODE_MATRIX = 0;
  localparam int MODE_LOOP = 1;
  localparam int MODE_LOAD = 2;
  localparam int MODE_NONE = 3;

  // SOURCE GAPS AND SINK READY PATTERNS
  localparam int GAP_NONE = 0;
  localparam int GAP_SHORT = 1;
  localparam int GAP_LONG = 2;
  localparam int GAP_BURST = 3;
  localparam int GAP_TABLE = 4;          // each beat gives its own gap
  localparam int READY_ALWAYS = 0;
  localparam int READY_HALF = 1;
  localparam int READY_MOSTLY = 2;
  localparam int READY_STALLS = 3;
  localparam int READY_PAUSES = 4;

  // STATUS BITS
  localparam logic [31:0] ST_BUSY = 32'h01;
  localparam logic [31:0] ST_REFUSED = 32'h02;
  localparam logic [31:0] ST_ABORTED = 32'h04;
  localparam logic [31:0] ST_TLAST_ERROR = 32'h08;
  localparam logic [31:0] ST_DONE = 32'h10;

  // TIMING RULES
  localparam int START_WINDOW = 16;    // start to the first s_axis_tready
  localparam int STOP_WINDOW = 4;      // ENABLE = 0 write response to s_axis_tready low
  localparam int IRQ_WINDOW = 4;       // event to irq, two axil_clk cycles

  // BEAT ENTRY: [63:0] tdata, [64] tlast, [79:72] cycles of tvalid low after the previous beat was taken
  localparam int BEAT_LAST = 64;
  localparam int BEAT_GAP = 72;

  // TABLES
  logic [79:0] beats [MAX_BEATS];
  logic [131:0] expected [MAX_BEATS];
  logic [31:0] segments [1 + MAX_SEGMENTS * SEG_WORDS];
  string case_name = "";
  bit failed = 0;

  // The first failure ends the run.
  function automatic void fail(string what);
    if (!failed) begin
      $display("ERROR: %s", what);
      $display("BENCH FAIL");
    end
    failed = 1;
    $finish;
  endfunction

  function automatic void load_case(string name);
    foreach (beats[i]) beats[i] = '0;
    foreach (expected[i]) expected[i] = '0;
    foreach (segments[i]) segments[i] = '0;
    $readmemh({"tests/cases/", name, ".seg.hex"}, segments);
    $readmemh({"tests/cases/", name, ".in.hex"}, beats);
    $readmemh({"tests/cases/", name, ".exp.hex"}, expected);
    if (segments[0] == 0 || segments[0] > MAX_SEGMENTS)
      fail($sformatf("case %s: segment table missing or unreadable (count %0d)", name, segments[0]));
    case_name = name;
  endfunction

  function automatic int segment_count();
    return int'(segments[0]);
  endfunction

  function automatic logic [31:0] seg(int index, int field);
    return segments[1 + index * SEG_WORDS + field];
  endfunction

  function automatic bit emits(int index);
    return expected[index][129];
  endfunction

endpackage
