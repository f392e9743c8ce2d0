// Deskew crossbar along the south band: aligns the eight slice results of one vector or iteration.
module otoro_deskew
  import otoro_pkg::*;
(
  input  logic                     clk,
  input  logic                     loop_mode,
  input  logic [3*COLS-1:0]        lane_delay,
  input  logic [COLS*PSUM_W-1:0]   result_data,     // slice c in lane c
  output logic [COLS*PSUM_W-1:0]   aligned
);

  localparam int LOOP_STAGES = LANE_DELAY_MAX + 1;

  for (genvar lane = 0; lane < COLS; lane++) begin : g_lane
    // Matrix mode delays slice c by COLS - 1 - c cycles, one stage per slice pitch.
    // Loop mode takes the row 3 result a cycle after its step and delays it LANE_DELAY.
    localparam int MATRIX_STAGES = COLS - 1 - lane;

    logic [PSUM_W-1:0] lane_result;
    logic [LANE_W-1:0] low_stage [LOOP_STAGES];
    logic [LANE_W-1:0] loop_value;
    logic [PSUM_W-1:0] matrix_value;

    assign lane_result = result_data[lane*PSUM_W +: PSUM_W];

    always_ff @(posedge clk) begin
      low_stage[0] <= lane_result[LANE_W-1:0];
      for (int stage = 1; stage < LOOP_STAGES; stage++) begin
        low_stage[stage] <= low_stage[stage-1];
      end
    end

    always_comb begin
      loop_value = low_stage[0];
      for (int stage = 1; stage < LOOP_STAGES; stage++) begin
        if (lane_delay[3*lane +: 3] == 3'(stage)) begin
          loop_value = low_stage[stage];
        end
      end
    end

    if (MATRIX_STAGES == 0) begin : g_direct
      assign matrix_value = lane_result;
    end else begin : g_delayed
      logic [PSUM_W-LANE_W-1:0] high_stage [MATRIX_STAGES];

      always_ff @(posedge clk) begin
        high_stage[0] <= lane_result[PSUM_W-1:LANE_W];
        for (int stage = 1; stage < MATRIX_STAGES; stage++) begin
          high_stage[stage] <= high_stage[stage-1];
        end
      end

      assign matrix_value = {high_stage[MATRIX_STAGES-1], low_stage[MATRIX_STAGES-1]};
    end

    assign aligned[lane*PSUM_W +: PSUM_W] = loop_mode ? {{(PSUM_W-LANE_W){1'b0}}, loop_value} : matrix_value;
  end

endmodule
