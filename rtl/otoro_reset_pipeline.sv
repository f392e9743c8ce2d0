// Clock-domain reset tree: equal-depth slice reset, stream reset and control reset.
// The synchronizer's output rises asynchronously when rst_n falls, so only assert_stage takes it.
// Every reset that leaves this module comes from flip-flops after that stage: the slices, the
// streams and the control all see the assertion and the release on the same clk edge, and every
// flop that decides an event from the reset (the abort report) sees it on the same edge too.
module otoro_reset_pipeline
  import otoro_pkg::*;
(
  input  logic clk,
  input  logic reset_sync,      // from otoro_reset_sync
  input  logic restart,         // one-cycle reset of the slices and streams at a start
  output logic slice_reset,
  output logic stream_reset,
  output logic control_reset
);

  logic assert_stage;
  logic [NORTH_DEPTH-1:0] slice_stage;
  logic [NORTH_DEPTH-1:0] hard_stage;

  // ASSERTION STAGE AND NORTH BAND STAGES
  always_ff @(posedge clk) begin
    assert_stage <= reset_sync;
    slice_stage <= {slice_stage[NORTH_DEPTH-2:0], assert_stage | restart};
    hard_stage <= {hard_stage[NORTH_DEPTH-2:0], assert_stage};
  end

  assign slice_reset = slice_stage[NORTH_DEPTH-1];

  // The streams and the control assert together, one edge after assert_stage, and release with
  // the last slice stage, so no beat is taken and no result is queued while any slice is in reset.
  assign stream_reset = restart | (|slice_stage);
  assign control_reset = |hard_stage;

endmodule
