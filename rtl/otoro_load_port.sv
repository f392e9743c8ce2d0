// Load bus decode and the assembly of context words from four quarters.
module otoro_load_port
  import otoro_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_mode,
  input  logic                       load_en,
  input  logic [1:0]                 load_target,
  input  logic [1:0]                 load_quarter,
  input  logic [INSN_W-1:0]          load_data,
  output logic                       bank_a_write,
  output logic                       bank_b_write,
  output logic                       context_write,
  output logic [ROWS*INSN_W-1:0]     context_word
);

  logic context_load;
  logic context_clock;

  // TARGET DECODE
  assign bank_a_write = load_en && load_target == LOAD_BANK_A;
  assign bank_b_write = load_en && load_target == LOAD_BANK_B;
  assign context_load = load_en && load_target == LOAD_CONTEXT;
  assign context_write = context_load && load_quarter == 2'(ROWS - 1);

  // CONTEXT WORD
  // The quarters arrive in order, row 0 first, and shift in from the top, so
  // the fourth leaves the whole word in place. It is written from this
  // register at the next edge.
  otoro_clock_gate context_gate (
    .clk       (clk),
    .enable    (context_load),
    .test_mode (test_mode),
    .gated_clk (context_clock)
  );

  always_ff @(posedge context_clock) begin
    context_word <= {load_data, context_word[ROWS*INSN_W-1:INSN_W]};
  end

endmodule
