// Sixteen-bit ALU and result select of a PE, with its execute-stage select register.
module otoro_alu
  import otoro_pkg::*;
(
  input  logic               clk,
  input  logic [3:0]         operation,        // of the next step
  input  logic [1:0]         result_select,    // of the next step
  input  logic [LANE_W-1:0]  operand_a,
  input  logic [LANE_W-1:0]  operand_b,
  input  logic [PSUM_W-1:0]  product,
  output logic [LANE_W-1:0]  result
);

  localparam logic [LANE_W-1:0] MOST_POSITIVE = {1'b0, {(LANE_W-1){1'b1}}};
  localparam logic [LANE_W-1:0] MOST_NEGATIVE = {1'b1, {(LANE_W-1){1'b0}}};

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
    TERM_PRODUCT_LOW,
    TERM_PRODUCT_Q15,
    TERM_PRODUCT_HIGH,
    TERMS
  } term_e;

  function automatic logic [TERMS-1:0] decode(input logic [3:0] op, input logic [1:0] select);
    logic [TERMS-1:0] term;
    term = '0;
    case (select)
      RSEL_LOW:  term[TERM_PRODUCT_LOW] = 1'b1;
      RSEL_Q15:  term[TERM_PRODUCT_Q15] = 1'b1;
      RSEL_HIGH: term[TERM_PRODUCT_HIGH] = 1'b1;
      default: begin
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
    endcase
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
  // Both are formed, so that no select stands between operand b and the adders.
  logic [LANE_W-1:0] plus;
  logic [LANE_W-1:0] plus_carry;
  logic plus_overflow;
  logic [LANE_W-1:0] minus;
  logic [LANE_W-1:0] minus_carry;
  logic minus_overflow;

  otoro_prefix_adder #(.WIDTH(LANE_W)) adder (
    .in_a      (operand_a),
    .in_b      (operand_b),
    .carry_in  (1'b0),
    .sum       (plus),
    .carry_out (plus_carry)
  );

  otoro_prefix_adder #(.WIDTH(LANE_W)) subtractor (
    .in_a      (operand_a),
    .in_b      (~operand_b),
    .carry_in  (1'b1),
    .sum       (minus),
    .carry_out (minus_carry)
  );

  assign plus_overflow = plus_carry[LANE_W-1] ^ plus_carry[LANE_W-2];
  assign minus_overflow = minus_carry[LANE_W-1] ^ minus_carry[LANE_W-2];

  // SIGNED COMPARE
  // a < b is the sign of a - b corrected for overflow, which reduces to the
  // carry out of the subtractor and the two sign bits.
  logic less;

  assign less = operand_a[LANE_W-1] ^ ~operand_b[LANE_W-1] ^ minus_carry[LANE_W-1];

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

  assign absolute = !operand_a[LANE_W-1] ? operand_a : (operand_a == MOST_NEGATIVE) ? MOST_POSITIVE : negated;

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
  assign shift_fill = term[TERM_SHIFT_ARITHMETIC] && operand_a[LANE_W-1];
  assign shifted = $signed({shift_fill, shift_in}) >>> operand_b[3:0];

  // RESULT
  logic pick_a;
  logic pick_b;
  logic pick_plus;
  logic pick_minus;
  logic pick_limit;

  assign pick_a = term[TERM_PASS_A] || (term[TERM_MIN] && less) || (term[TERM_MAX] && !less);
  assign pick_b = term[TERM_PASS_B] || (term[TERM_MIN] && !less) || (term[TERM_MAX] && less);
  assign pick_plus = term[TERM_PLUS] || (term[TERM_SATURATED_PLUS] && !plus_overflow);
  assign pick_minus = term[TERM_MINUS] || (term[TERM_SATURATED_MINUS] && !minus_overflow);
  assign pick_limit = (term[TERM_SATURATED_PLUS] && plus_overflow) || (term[TERM_SATURATED_MINUS] && minus_overflow);

  assign result = gated(pick_a, operand_a)
                | gated(pick_b, operand_b)
                | gated(term[TERM_AND], operand_a & operand_b)
                | gated(term[TERM_OR], operand_a | operand_b)
                | gated(term[TERM_XOR], operand_a ^ operand_b)
                | gated(term[TERM_SHIFT_LEFT], reverse(shifted[LANE_W-1:0]))
                | gated(term[TERM_SHIFT_ARITHMETIC] || term[TERM_SHIFT_LOGICAL], shifted[LANE_W-1:0])
                | gated(pick_plus, plus)
                | gated(pick_minus, minus)
                | gated(pick_limit, operand_a[LANE_W-1] ? MOST_NEGATIVE : MOST_POSITIVE)
                | gated(term[TERM_ABSOLUTE], absolute)
                | gated(term[TERM_LESS], LANE_W'(less))
                | gated(term[TERM_PRODUCT_LOW], product[LANE_W-1:0])
                | gated(term[TERM_PRODUCT_Q15], product[2*LANE_W-2:LANE_W-1])
                | gated(term[TERM_PRODUCT_HIGH], product[2*LANE_W-1:LANE_W]);

  logic unused_shifted;
  assign unused_shifted = shifted[LANE_W];

endmodule
