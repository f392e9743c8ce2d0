// Kogge-Stone adder with a carry in, wrapping at its width.
module otoro_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry_out        // carry out of each bit
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] carry_generate;
  logic [WIDTH-1:0] carry_propagate;

  // PREFIX TREE
  // Bits are updated from the top down, so each level reads the previous
  // level's values. The carry in joins the generate term of bit 0.
  always_comb begin
    carry_generate = in_a & in_b;
    carry_propagate = in_a ^ in_b;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int level = 0; level < LEVELS; level++) begin
      for (int bit_index = WIDTH - 1; bit_index >= (1 << level); bit_index--) begin
        carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - (1 << level)]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - (1 << level)];
      end
    end
  end

  // SUM
  assign sum = in_a ^ in_b ^ {carry_generate[WIDTH-2:0], carry_in};
  assign carry_out = carry_generate;

  logic unused_propagate;
  assign unused_propagate = ^carry_propagate;

endmodule
