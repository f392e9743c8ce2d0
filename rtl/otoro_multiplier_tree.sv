// Radix-4 Booth partial products of a signed 16x16 product, reduced to two vectors by carry-save adders.
module otoro_multiplier_tree
  import otoro_pkg::*;
(
  input  logic [LANE_W-1:0]  multiplicand,
  input  logic [LANE_W-1:0]  multiplier,
  output logic [PSUM_W-1:0]  partial_sum,
  output logic [PSUM_W-1:0]  partial_carry
);

  localparam int GROUPS = LANE_W / 2;

  // Each partial product keeps only an inverted sign bit, and this constant
  // stands in for all the sign extensions: minus the sum of 2^(LANE_W + 2g).
  function automatic logic [PSUM_W-1:0] sign_correction();
    logic [PSUM_W-1:0] correction;
    correction = '0;
    for (int group = 0; group < GROUPS; group++)
      correction = correction - (PSUM_W'(1) << (LANE_W + 2 * group));
    return correction;
  endfunction

  localparam logic [PSUM_W-1:0] SIGN_CORRECTION = sign_correction();

  logic [LANE_W:0] multiplier_padded;
  logic [LANE_W:0] single;
  logic [LANE_W:0] double;
  logic [GROUPS-1:0] negative;
  logic [GROUPS-1:0][PSUM_W-1:0] product_row;
  logic [PSUM_W-1:0] correction_row;

  // BOOTH PARTIAL PRODUCTS
  assign multiplier_padded = {multiplier, 1'b0};
  assign single = {multiplicand[LANE_W-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar group = 0; group < GROUPS; group++) begin : booth
    logic [2:0] triple;
    logic pick_single;
    logic pick_double;
    logic [LANE_W:0] selected;

    assign triple = multiplier_padded[2*group +: 3];
    assign pick_single = triple[1] ^ triple[0];
    assign pick_double = (triple[2] ^ triple[1]) & ~(triple[1] ^ triple[0]);
    assign negative[group] = triple[2];
    assign selected = (({(LANE_W+1){pick_single}} & single) | ({(LANE_W+1){pick_double}} & double)) ^ {(LANE_W+1){triple[2]}};
    assign product_row[group] = PSUM_W'({~selected[LANE_W], selected[LANE_W-1:0]}) << (2 * group);
  end

  // The two's complement +1 of each negative row goes in the free low bits.
  always_comb begin
    correction_row = SIGN_CORRECTION;
    for (int group = 0; group < GROUPS; group++)
      correction_row[2*group] = negative[group];
  end

  // CARRY-SAVE TREE
  // Nine rows are reduced to two by four levels of 3:2 compressors. Each
  // carry vector leaves already shifted up by one bit, and its top bit is
  // dropped, which gives the wrap at 32 bits.
  function automatic logic [1:0][PSUM_W-1:0] compress(
    input logic [PSUM_W-1:0] in_a,
    input logic [PSUM_W-1:0] in_b,
    input logic [PSUM_W-1:0] in_c
  );
    logic [PSUM_W-2:0] majority;
    majority = (in_a[PSUM_W-2:0] & in_b[PSUM_W-2:0]) | (in_a[PSUM_W-2:0] & in_c[PSUM_W-2:0]) | (in_b[PSUM_W-2:0] & in_c[PSUM_W-2:0]);
    return {{majority, 1'b0}, in_a ^ in_b ^ in_c};
  endfunction

  logic [1:0][PSUM_W-1:0] level1_first;
  logic [1:0][PSUM_W-1:0] level1_second;
  logic [1:0][PSUM_W-1:0] level1_third;
  logic [1:0][PSUM_W-1:0] level2_first;
  logic [1:0][PSUM_W-1:0] level2_second;
  logic [1:0][PSUM_W-1:0] level3;
  logic [1:0][PSUM_W-1:0] level4;

  assign level1_first = compress(product_row[0], product_row[1], product_row[2]);
  assign level1_second = compress(product_row[3], product_row[4], product_row[5]);
  assign level1_third = compress(product_row[6], product_row[7], correction_row);
  assign level2_first = compress(level1_first[0], level1_first[1], level1_second[0]);
  assign level2_second = compress(level1_second[1], level1_third[0], level1_third[1]);
  assign level3 = compress(level2_first[0], level2_first[1], level2_second[0]);
  assign level4 = compress(level3[0], level3[1], level2_second[1]);

  assign partial_sum = level4[0];
  assign partial_carry = level4[1];

endmodule
