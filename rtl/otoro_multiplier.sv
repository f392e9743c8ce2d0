// Two-stage signed multiplier of a PE, whose second stage adds the partial sum from the PE above.
module otoro_multiplier
  import otoro_pkg::*;
(
  input  logic               clk,
  input  logic               psum_clear,
  input  logic [1:0]         result_select,    // of the next step
  input  logic [LANE_W-1:0]  factor_a,
  input  logic [LANE_W-1:0]  factor_b,
  input  logic [PSUM_W-1:0]  psum_north,
  output logic [LANE_W-1:0]  product_result,   // product bits picked by RSEL, 0 for the ALU
  output logic [PSUM_W-1:0]  psum
);

  logic [PSUM_W-1:0] tree_sum;
  logic [PSUM_W-1:0] tree_carry;
  logic [PSUM_W-1:0] partial_sum;
  logic [PSUM_W-1:0] partial_carry;
  logic [PSUM_W-1:0] merged_sum;
  logic [PSUM_W-1:0] merged_carry;

  // STAGE 1
  otoro_multiplier_tree tree (
    .multiplicand  (factor_a),
    .multiplier    (factor_b),
    .partial_sum   (tree_sum),
    .partial_carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // STAGE 2
  // The loop-mode product has an adder of its own, so the result path to the
  // ports does not pass the 3:2 with the partial sum from the north.
  logic [PSUM_W-1:0] total;
  logic [PSUM_W-1:0] product;
  logic [PSUM_W-1:0] unused_total_carry;
  logic [PSUM_W-1:0] unused_product_carry;

  assign merged_sum = partial_sum ^ partial_carry ^ psum_north;
  assign merged_carry = {(partial_sum[PSUM_W-2:0] & partial_carry[PSUM_W-2:0])
                       | (partial_sum[PSUM_W-2:0] & psum_north[PSUM_W-2:0])
                       | (partial_carry[PSUM_W-2:0] & psum_north[PSUM_W-2:0]), 1'b0};

  otoro_prefix_adder #(.WIDTH(PSUM_W)) total_adder (
    .in_a      (merged_sum),
    .in_b      (merged_carry),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (unused_total_carry)
  );

  otoro_prefix_adder #(.WIDTH(PSUM_W)) product_adder (
    .in_a      (partial_sum),
    .in_b      (partial_carry),
    .carry_in  (1'b0),
    .sum       (product),
    .carry_out (unused_product_carry)
  );

  // PRODUCT BITS OF THE RESULT
  // RSEL is registered here one step ahead, as the ALU registers its terms, so
  // a single AND-OR level follows the product adder. The PE ORs the outcome
  // with the ALU result.
  logic pick_low;
  logic pick_q15;
  logic pick_high;

  always_ff @(posedge clk) begin
    pick_low <= result_select == RSEL_LOW;
    pick_q15 <= result_select == RSEL_Q15;
    pick_high <= result_select == RSEL_HIGH;
  end

  assign product_result = ({LANE_W{pick_low}} & product[LANE_W-1:0])
                        | ({LANE_W{pick_q15}} & product[2*LANE_W-2:LANE_W-1])
                        | ({LANE_W{pick_high}} & product[2*LANE_W-1:LANE_W]);

  // In loop mode the register stays 0, so the PE below sees no partial sum.
  always_ff @(posedge clk) begin
    if (psum_clear)
      psum <= '0;
    else
      psum <= total;
  end

endmodule
