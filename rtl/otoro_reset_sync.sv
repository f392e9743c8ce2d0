// Two-flop reset synchronizer: asserts at once, releases on the second clock edge.
module otoro_reset_sync (
  input  logic clk,
  input  logic reset_n,    // asynchronous, active low
  output logic reset       // active high
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  assign reset = stage[1];

endmodule
