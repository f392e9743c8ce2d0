// Clock-domain reset tree: equal-depth slice reset, stream reset and control reset.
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

  logic [NORTH_DEPTH-1:0] slice_stage;
  logic [NORTH_DEPTH-1:0] hard_stage;

  // NORTH BAND STAGES
  always_ff @(posedge clk) begin
    slice_stage <= {slice_stage[NORTH_DEPTH-2:0], reset_sync | restart};
    hard_stage <= {hard_stage[NORTH_DEPTH-2:0], reset_sync};
  end

  assign slice_reset = slice_stage[NORTH_DEPTH-1];

  // The streams assert with the synchronizer and release with the last slice stage,
  // so no beat is taken and no result is queued while any slice is in reset.
  assign stream_reset = reset_sync | restart | (|slice_stage);
  assign control_reset = reset_sync | (|hard_stage);

endmodule
