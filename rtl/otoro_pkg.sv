// Shared sizes, instruction fields and register offsets of the Otoro-CGRA array.
package otoro_pkg;

  // ARRAY SIZE
  localparam int ROWS = 4;
  localparam int COLS = 8;
  localparam int LANE_W = 16;
  localparam int PSUM_W = 32;

  // PE register file, set from the first synthesis (accepted 4 to 16)
  localparam int RF_DEPTH = 6;

  // MEMORIES
  localparam int BANK_WORDS = 256;
  localparam int BANK_AW = 8;
  localparam int ACC_WORDS = 128;
  localparam int ACC_AW = 7;
  localparam int CTX_WORDS = 64;
  localparam int CTX_AW = 6;
  localparam int INSN_W = 64;

  // LATENCIES (cycles between the s_axis and m_axis handshakes)
  localparam int MATRIX_LATENCY = 19;
  localparam int LOOP_LATENCY_MAX = 24;
  localparam int LOOP_OUT_OFFSET = 4;
  localparam int CREDIT_RETURN = 2;
  localparam int CREDITS = MATRIX_LATENCY + CREDIT_RETURN;

  // SLICE TIMING CONTRACT
  localparam int SLICE_FETCH = 5;       // loop_start at the slice port to the execute cycle of step 0
  localparam int ITER_VALID_DELAY = 3;  // execute cycle of a starting step to its iter_valid at the slice port
  localparam int AGE_MIN = 4;           // smallest age that can enable a write
  localparam int LOAD_WRITE_DEPTH = 4;  // load bus beat at the slice port to its memory write
  localparam int PREFETCH_DEPTH = 4;    // weight words a slice can hold ahead of the running tile
  localparam int PREFETCH_LEAD = 3;     // cycles from a read request to the first vector that may use it
  localparam int SLICE_MATRIX_DEPTH = 8;  // PE(0,c) activation edge to the slice result edge

  // LINK TAG FIELDS
  localparam int TAG_W = 12;
  localparam int T_TILE = 0;            // every row: the vector starts a new weight tile
  localparam int T_WREQ = 1;            // row 0: read the next weight word
  localparam int T_WADDR = 2;           // row 0: [9:2] its bank address
  localparam int T_LAST = 1;            // row 3: last vector of a job
  localparam int T_VEC = 2;             // row 3: [9:2] vector index inside the pass
  localparam int T_ADD = 10;            // row 3: add to the accumulator instead of writing
  localparam int T_EMIT = 11;           // row 3: last pass, send the sum out

  // PE INSTRUCTION FIELDS (bit positions in the 64-bit instruction)
  localparam int I_OP = 0;       // [3:0]
  localparam int I_SRCA = 4;     // [6:4]
  localparam int I_SRCB = 7;     // [9:7]
  localparam int I_RA = 10;      // [13:10]
  localparam int I_RB = 14;      // [17:14]
  localparam int I_RSEL = 18;    // [19:18]
  localparam int I_WD = 20;      // [23:20]
  localparam int I_AGE = 24;     // [29:24], below AGE_MIN means no write
  localparam int I_IMM = 30;     // [45:30]
  localparam int AGE_W = 6;
  localparam int I_SLICE = 46;   // [63:46], bank control in rows 0 (bank A) and 1 (bank B)

  // BANK CONTROL FIELDS (offsets inside the 18-bit slice field)
  localparam int B_MODE = 0;     // [1:0]
  localparam int B_REL = 2;
  localparam int B_INC = 3;
  localparam int B_OFF = 4;      // [11:4]
  localparam int B_AGE = 12;     // [17:12]

  typedef enum logic [3:0] {
    OP_PASSA = 4'd0,
    OP_ADD   = 4'd1,
    OP_SUB   = 4'd2,
    OP_AND   = 4'd3,
    OP_OR    = 4'd4,
    OP_XOR   = 4'd5,
    OP_SHL   = 4'd6,
    OP_SHRA  = 4'd7,
    OP_SHRL  = 4'd8,
    OP_MIN   = 4'd9,
    OP_MAX   = 4'd10,
    OP_ADDS  = 4'd11,
    OP_SUBS  = 4'd12,
    OP_ABS   = 4'd13,
    OP_SLT   = 4'd14,
    OP_PASSB = 4'd15
  } alu_op_e;

  typedef enum logic [2:0] {
    SRC_N   = 3'd0,
    SRC_S   = 3'd1,
    SRC_E   = 3'd2,
    SRC_W   = 3'd3,
    SRC_RF  = 3'd4,
    SRC_BA  = 3'd5,
    SRC_BB  = 3'd6,
    SRC_IMM = 3'd7
  } src_e;

  typedef enum logic [1:0] {
    RSEL_ALU  = 2'd0,
    RSEL_LOW  = 2'd1,
    RSEL_Q15  = 2'd2,
    RSEL_HIGH = 2'd3
  } rsel_e;

  typedef enum logic [1:0] {
    BANK_NONE  = 2'd0,
    BANK_READ  = 2'd1,
    BANK_WRITE = 2'd2
  } bank_mode_e;

  // LOAD TARGETS
  typedef enum logic [1:0] {
    LOAD_BANK_A = 2'd0,
    LOAD_BANK_B = 2'd1,
    LOAD_CONTEXT = 2'd2
  } load_target_e;

  // AXI4-LITE REGISTER OFFSETS
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_IRQ_EN = 8'h08;
  localparam logic [7:0] REG_MX_SHAPE = 8'h0C;
  localparam logic [7:0] REG_MX_WEIGHT = 8'h10;
  localparam logic [7:0] REG_OUT_SHIFT = 8'h14;
  localparam logic [7:0] REG_LOOP_CFG = 8'h18;
  localparam logic [7:0] REG_LANE_DELAY = 8'h1C;
  localparam logic [7:0] REG_LOAD_CFG = 8'h20;
  localparam logic [7:0] REG_ID = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h4F54_0001;

  // TOP LEVEL (used by otoro_cgra and its own units only)
  typedef enum logic [1:0] {
    MODE_MATRIX   = 2'd0,
    MODE_LOOP     = 2'd1,
    MODE_LOAD     = 2'd2,
    MODE_RESERVED = 2'd3
  } mode_e;

  localparam int NORTH_DEPTH = 2;       // register stages from the top's control to every slice
  localparam int OUTPUT_STAGES = 3;     // aligned result lanes to the m_axis handshake
  localparam int LANE_DELAY_MAX = 7;
  localparam int CREDITS_MAX = LOOP_LATENCY_MAX + CREDIT_RETURN;
  localparam int OUTPUT_FIFO_DEPTH = CREDITS_MAX - 1;  // the m_axis register holds one more
  localparam int LOAD_DRAIN = NORTH_DEPTH + LOAD_WRITE_DEPTH + 1;
  localparam int LOOP_DRAIN = 1 << AGE_W;       // last valid iteration to its largest age, and its writes

endpackage
