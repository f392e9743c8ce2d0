// Sixteen-bit ALU of a PE, with its execute-stage select register.
module otoro_alu
  import otoro_pkg::*;
(
  input  logic               clk,
  input  logic [3:0]         operation,        // of the next step
  input  logic [1:0]         result_select,    // of the next step
  input  logic [LANE_W-1:0]  operand_a,
  input  logic [LANE_W-1:0]  operand_b,
  output logic [LANE_W-1:0]  result            // 0 when the step selects product bits
);

  localparam logic [LANE_W-1:0] MOST_POSITIVE = {1'b0, {(LANE_W-1){1'b1}}};
  localparam logic [LANE_W-1:0] MOST_NEGATIVE = {1'b1, {(LANE_W-1){1'b0}}};
  localparam int SIGN = LANE_W - 1;

  // RESULT TERMS
  typedef enum int {
    TERM_PASS_A,
    TERM_PASS_B,
    TERM_AND,
    TERM_OR,
    TERM_XOR,
    TERM_SHIFT_LEFT,
    TERM_SHIFT_ARITHMETIC,
    TERM_SHIFT_LOGICAL,
    TERM_PLUS,
    TERM_MINUS,
    TERM_SATURATED_PLUS,
    TERM_SATURATED_MINUS,
    TERM_MIN,
    TERM_MAX,
    TERM_ABSOLUTE,
    TERM_LESS,
    TERMS
  } term_e;

  function automatic logic [TERMS-1:0] decode(input logic [3:0] op, input logic [1:0] select);
    logic [TERMS-1:0] term;
    term = '0;
    if (select == RSEL_ALU) begin
      case (op)
        OP_PASSA: term[TERM_PASS_A] = 1'b1;
        OP_ADD:   term[TERM_PLUS] = 1'b1;
        OP_SUB:   term[TERM_MINUS] = 1'b1;
        OP_AND:   term[TERM_AND] = 1'b1;
        OP_OR:    term[TERM_OR] = 1'b1;
        OP_XOR:   term[TERM_XOR] = 1'b1;
        OP_SHL:   term[TERM_SHIFT_LEFT] = 1'b1;
        OP_SHRA:  term[TERM_SHIFT_ARITHMETIC] = 1'b1;
        OP_SHRL:  term[TERM_SHIFT_LOGICAL] = 1'b1;
        OP_MIN:   term[TERM_MIN] = 1'b1;
        OP_MAX:   term[TERM_MAX] = 1'b1;
        OP_ADDS:  term[TERM_SATURATED_PLUS] = 1'b1;
        OP_SUBS:  term[TERM_SATURATED_MINUS] = 1'b1;
        OP_ABS:   term[TERM_ABSOLUTE] = 1'b1;
        OP_SLT:   term[TERM_LESS] = 1'b1;
        default:  term[TERM_PASS_B] = 1'b1;
      endcase
    end
    return term;
  endfunction

  function automatic logic [LANE_W-1:0] gated(input logic select, input logic [LANE_W-1:0] value);
    return {LANE_W{select}} & value;
  endfunction

  // EXECUTE SELECT REGISTER
  // The operation is decoded one step ahead, so the result select is a flat AND-OR.
  logic [TERMS-1:0] term;

  always_ff @(posedge clk) begin
    term <= decode(operation, result_select);
  end

  // ADD AND SUBTRACT
  // Both are formed, so that no select stands between operand b and the
  // adders. Their Kogge-Stone carries are written out here rather than taken
  // from adder instances: synthesis maps each module on its own, and only
  // inside this one does it see that the sums arrive late and put the result
  // select behind them.
  function automatic logic [LANE_W-1:0] carries(
    input logic [LANE_W-1:0] in_a,
    input logic [LANE_W-1:0] in_b,
    input logic              carry_in
  );
    logic [LANE_W-1:0] carry_generate;
    logic [LANE_W-1:0] carry_propagate;
    carry_generate = in_a & in_b;
    carry_propagate = in_a ^ in_b;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int level = 0; level < $clog2(LANE_W); level++) begin
      for (int bit_index = LANE_W - 1; bit_index >= (1 << level); bit_index--) begin
        carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - (1 << level)]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - (1 << level)];
      end
    end
    return carry_generate;
  endfunction

  logic [LANE_W-1:0] plus;
  logic [LANE_W-1:0] plus_carry;
  logic [LANE_W-1:0] minus;
  logic [LANE_W-1:0] minus_carry;

  assign plus_carry = carries(operand_a, operand_b, 1'b0);
  assign minus_carry = carries(operand_a, ~operand_b, 1'b1);
  assign plus = operand_a ^ operand_b ^ {plus_carry[LANE_W-2:0], 1'b0};
  assign minus = operand_a ^ ~operand_b ^ {minus_carry[LANE_W-2:0], 1'b1};

  // SATURATION
  // Overflow needs only the carry into the sign bit. When the two addends
  // (a and b, or a and ~b) have equal signs, the sum overflows if that carry
  // differs from their sign, so the carry out of the sign bit is not waited
  // for. Both saturated results are formed beside the plain ones, and the last
  // select picks among them.
  logic plus_overflow;
  logic minus_overflow;
  logic [LANE_W-1:0] limit;
  logic [LANE_W-1:0] plus_saturated;
  logic [LANE_W-1:0] minus_saturated;

  assign plus_overflow = (operand_a[SIGN] == operand_b[SIGN]) && (plus_carry[SIGN-1] != operand_a[SIGN]);
  assign minus_overflow = (operand_a[SIGN] != operand_b[SIGN]) && (minus_carry[SIGN-1] != operand_a[SIGN]);
  assign limit = operand_a[SIGN] ? MOST_NEGATIVE : MOST_POSITIVE;
  assign plus_saturated = plus_overflow ? limit : plus;
  assign minus_saturated = minus_overflow ? limit : minus;

  // SIGNED COMPARE
  // a < b is the sign of a - b corrected for overflow, which reduces to the
  // carry out of the subtractor and the two sign bits.
  logic less;

  assign less = operand_a[SIGN] ^ ~operand_b[SIGN] ^ minus_carry[SIGN];

  // ABSOLUTE VALUE
  logic [LANE_W-1:0] negated;
  logic [LANE_W-1:0] absolute;
  logic lower_set;

  always_comb begin
    lower_set = 1'b0;
    for (int index = 0; index < LANE_W; index++) begin
      negated[index] = operand_a[index] ^ lower_set;
      lower_set = lower_set | operand_a[index];
    end
  end

  assign absolute = !operand_a[SIGN] ? operand_a : (operand_a == MOST_NEGATIVE) ? MOST_POSITIVE : negated;

  // SHIFTS
  // One right shifter serves all three shifts, the left shift on the operand
  // reversed. Its fill bit is the sign only for SHRA.
  function automatic logic [LANE_W-1:0] reverse(input logic [LANE_W-1:0] value);
    for (int index = 0; index < LANE_W; index++)
      reverse[index] = value[LANE_W-1-index];
  endfunction

  logic [LANE_W-1:0] shift_in;
  logic shift_fill;
  logic [LANE_W:0] shifted;

  assign shift_in = term[TERM_SHIFT_LEFT] ? reverse(operand_a) : operand_a;
  assign shift_fill = term[TERM_SHIFT_ARITHMETIC] && operand_a[SIGN];
  assign shifted = $signed({shift_fill, shift_in}) >>> operand_b[3:0];

  // RESULT
  // Terms that wait for no carry are gathered first.
  logic [LANE_W-1:0] settled;

  assign settled = gated(term[TERM_PASS_A], operand_a)
                 | gated(term[TERM_PASS_B], operand_b)
                 | gated(term[TERM_AND], operand_a & operand_b)
                 | gated(term[TERM_OR], operand_a | operand_b)
                 | gated(term[TERM_XOR], operand_a ^ operand_b)
                 | gated(term[TERM_SHIFT_LEFT], reverse(shifted[LANE_W-1:0]))
                 | gated(term[TERM_SHIFT_ARITHMETIC] || term[TERM_SHIFT_LOGICAL], shifted[LANE_W-1:0])
                 | gated(term[TERM_ABSOLUTE], absolute);

  assign result = settled
                | gated(term[TERM_PLUS], plus)
                | gated(term[TERM_MINUS], minus)
                | gated(term[TERM_SATURATED_PLUS], plus_saturated)
                | gated(term[TERM_SATURATED_MINUS], minus_saturated)
                | gated(term[TERM_MIN], less ? operand_a : operand_b)
                | gated(term[TERM_MAX], less ? operand_b : operand_a)
                | gated(term[TERM_LESS], LANE_W'(less));

  logic unused_shifted;
  assign unused_shifted = shifted[LANE_W];

endmodule
