// Shift, round and saturate of the matrix sums to 16-bit lanes; loop lanes pass unchanged.
module otoro_round_saturate
  import otoro_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,           // stream reset
  input  logic                     loop_mode,
  input  logic [COLS-1:0][4:0]     shift,           // the same amount, one copy a lane
  input  logic [COLS*PSUM_W-1:0]   aligned,
  input  logic                     aligned_valid,
  input  logic                     aligned_last,
  output logic                     push,
  output logic                     push_last,
  output logic [COLS*LANE_W-1:0]   push_data
);

  for (genvar lane = 0; lane < COLS; lane++) begin : g_lane
    logic signed [PSUM_W:0] extended;
    logic signed [PSUM_W:0] shifted;
    logic [PSUM_W-1:0] floor_value;
    logic round_up;
    logic upper_zero;
    logic upper_ones;
    logic clamp_high;
    logic clamp_low;

    // SHIFT STAGE
    // (S + 2^(s-1)) >>> s equals (S >>> s) plus bit s-1 of S. Shifting {S, 0} gives both
    // at once, and bit 0 is 0 for s = 0. Loop lanes keep their 16 bits and no rounding.
    assign extended = {aligned[lane*PSUM_W +: PSUM_W], 1'b0};
    assign shifted = extended >>> shift[lane];

    always_ff @(posedge clk) begin
      if (loop_mode) begin
        floor_value <= {{(PSUM_W-LANE_W){aligned[lane*PSUM_W + LANE_W-1]}}, aligned[lane*PSUM_W +: LANE_W]};
        round_up <= 1'b0;
      end else begin
        floor_value <= shifted[PSUM_W:1];
        round_up <= shifted[0];
      end
    end

    // SATURATION
    // The rounded value overflows upward only from floor 32767 with a carry, and never
    // downward, so the range test runs on the floor in parallel with the increment.
    assign upper_zero = floor_value[PSUM_W-1:LANE_W-1] == '0;
    assign upper_ones = floor_value[PSUM_W-1:LANE_W-1] == '1;
    assign clamp_high = !floor_value[PSUM_W-1] && (!upper_zero || (round_up && floor_value[LANE_W-2:0] == '1));
    assign clamp_low = floor_value[PSUM_W-1] && !upper_ones;

    always_comb begin
      if (clamp_high) begin
        push_data[lane*LANE_W +: LANE_W] = {1'b0, {(LANE_W-1){1'b1}}};
      end else if (clamp_low) begin
        push_data[lane*LANE_W +: LANE_W] = {1'b1, {(LANE_W-1){1'b0}}};
      end else begin
        push_data[lane*LANE_W +: LANE_W] = floor_value[LANE_W-1:0] + LANE_W'(round_up);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push <= 1'b0;
    end else begin
      push <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_last <= aligned_last;
  end

endmodule
