// Processing element: operand routing, ALU, multiplier with partial sum, register file and link registers.
module otoro_pe
  import otoro_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                cfg_loop,         // the slice port, registered here

  // WEST LINK
  input  logic [LANE_W-1:0]   west_act,
  input  logic                west_valid,
  input  logic [TAG_W-1:0]    west_tag,
  output logic                link_valid,
  output logic [TAG_W-1:0]    link_tag,
  output logic                weight_take,

  // NEIGHBOUR RESULTS
  input  logic [LANE_W-1:0]   north_result,
  input  logic [LANE_W-1:0]   south_result,
  input  logic [LANE_W-1:0]   east_result,
  output logic [LANE_W-1:0]   result,

  // BANK LANES AND WEIGHT
  input  logic [LANE_W-1:0]   bank_a_lane,
  input  logic [LANE_W-1:0]   bank_b_lane,
  input  logic [LANE_W-1:0]   weight_next,

  // PARTIAL SUMS
  input  logic [PSUM_W-1:0]   psum_north,
  output logic [PSUM_W-1:0]   psum,

  // DECODED INSTRUCTION
  input  logic [7:0]          source_a,         // one-hot, indexed by src_e
  input  logic [7:0]          source_b,
  input  logic [3:0]          register_a,
  input  logic [3:0]          register_b,
  input  logic [LANE_W-1:0]   immediate,
  input  logic [3:0]          operation,
  input  logic [1:0]          result_select,
  input  logic                write_enable,
  input  logic [3:0]          write_register,
  input  logic                register_clear
);

  logic [LANE_W-1:0] operand_a;
  logic [LANE_W-1:0] operand_b;
  logic [LANE_W-1:0] weight;
  logic [LANE_W-1:0] register_data_a;
  logic [LANE_W-1:0] register_data_b;
  logic take_west_a;
  logic execute_write_enable;
  logic [3:0] execute_write_register;
  logic [LANE_W-1:0] alu_result;
  logic [LANE_W-1:0] product_result;

  function automatic logic [LANE_W-1:0] pick(input logic select, input logic [LANE_W-1:0] value);
    return {LANE_W{select}} & value;
  endfunction

  // MODE REGISTER
  // Each PE keeps its own copy of the slice's mode register, so that the
  // operand, weight and psum selects of one PE hang on a flop of their own
  // rather than on one buffer tree across the column.
  logic loop_mode;

  always_ff @(posedge clk) begin
    loop_mode <= cfg_loop;
  end

  // LINK REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      link_valid <= 1'b0;
    else
      link_valid <= west_valid;
  end

  always_ff @(posedge clk) begin
    link_tag <= west_tag;
  end

  // OPERAND ROUTING
  // In matrix mode operand a is the activation register and takes the west
  // link in every cycle, bubbles included, so that no port bit selects it.
  assign take_west_a = source_a[SRC_W] || !loop_mode;

  always_ff @(posedge clk) begin
    operand_a <= pick(source_a[SRC_N], north_result)
               | pick(source_a[SRC_S], south_result)
               | pick(source_a[SRC_E], east_result)
               | pick(take_west_a, west_act)
               | pick(source_a[SRC_RF], register_data_a)
               | pick(source_a[SRC_BA], bank_a_lane)
               | pick(source_a[SRC_BB], bank_b_lane)
               | pick(source_a[SRC_IMM], immediate);
    operand_b <= pick(source_b[SRC_N], north_result)
               | pick(source_b[SRC_S], south_result)
               | pick(source_b[SRC_E], east_result)
               | pick(source_b[SRC_W], west_act)
               | pick(source_b[SRC_RF], register_data_b)
               | pick(source_b[SRC_BA], bank_a_lane)
               | pick(source_b[SRC_BB], bank_b_lane)
               | pick(source_b[SRC_IMM], immediate);
  end

  // ACTIVE WEIGHT
  // The tile bit of a vector is only registered at the port. In the next
  // cycle, while the vector is in the activation register, stage 1 takes the
  // shadow word directly and the active register keeps it from the next edge.
  logic [LANE_W-1:0] weight_factor;

  always_ff @(posedge clk) begin
    if (rst)
      weight_take <= 1'b0;
    else
      weight_take <= !loop_mode && west_valid && west_tag[T_TILE];
  end

  always_ff @(posedge clk) begin
    if (weight_take)
      weight <= weight_next;
  end

  assign weight_factor = weight_take ? weight_next : weight;

  // EXECUTE STAGE
  always_ff @(posedge clk) begin
    execute_write_register <= write_register;
  end

  always_ff @(posedge clk) begin
    if (rst)
      execute_write_enable <= 1'b0;
    else
      execute_write_enable <= write_enable;
  end

  // The product is stage 2 of the multiplier, so it belongs to the operands of the previous step.
  otoro_multiplier multiplier (
    .clk            (clk),
    .psum_clear     (loop_mode),
    .result_select  (result_select),
    .factor_a       (operand_a),
    .factor_b       (loop_mode ? operand_b : weight_factor),
    .psum_north     (psum_north),
    .product_result (product_result),
    .psum           (psum)
  );

  otoro_alu alu (
    .clk           (clk),
    .operation     (operation),
    .result_select (result_select),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .result        (alu_result)
  );

  // RESULT
  // The ALU gives 0 when RSEL picks product bits, and the multiplier gives 0
  // when it does not. The OR is kept in this module, where synthesis maps it
  // as the last gate behind both.
  assign result = alu_result | product_result;

  // REGISTER FILE
  otoro_register_file register_file (
    .clk             (clk),
    .test_mode       (test_mode),
    .clear           (register_clear),
    .write_enable    (execute_write_enable),
    .write_register  (execute_write_register),
    .write_data      (result),
    .read_register_a (register_a),
    .read_data_a     (register_data_a),
    .read_register_b (register_b),
    .read_data_b     (register_data_b)
  );

endmodule
