// Skew crossbar into the west links of slice 0: row r is delayed r cycles in matrix mode.
module otoro_skew
  import otoro_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,          // stream reset
  input  logic                   matrix_mode,
  input  logic                   loop_mode,
  input  logic [ROWS*LANE_W-1:0] beat_data,
  input  logic                   beat_valid,
  input  logic [ROWS*TAG_W-1:0]  beat_tag,
  output logic [ROWS*LANE_W-1:0] west_act,
  output logic [ROWS-1:0]        west_valid,
  output logic [ROWS*TAG_W-1:0]  west_tag
);

  logic [ROWS*LANE_W-1:0] skewed_data;
  logic [ROWS-1:0] skewed_valid;
  logic [ROWS*TAG_W-1:0] skewed_tag;
  logic vector_valid;

  assign vector_valid = matrix_mode && beat_valid;
  assign skewed_data[0 +: LANE_W] = beat_data[0 +: LANE_W];
  assign skewed_valid[0] = vector_valid;
  assign skewed_tag[0 +: TAG_W] = beat_tag[0 +: TAG_W];

  // ROW DELAY LINES
  for (genvar row = 1; row < ROWS; row++) begin : g_row
    logic [LANE_W-1:0] data_stage [row+1];
    logic [TAG_W-1:0] tag_stage [row+1];
    logic [row:0] valid_stage;

    assign data_stage[0] = beat_data[row*LANE_W +: LANE_W];
    assign tag_stage[0] = beat_tag[row*TAG_W +: TAG_W];
    assign valid_stage[0] = vector_valid;

    always_ff @(posedge clk) begin
      for (int stage = 1; stage <= row; stage++) begin
        data_stage[stage] <= data_stage[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      for (int stage = 1; stage <= row; stage++) begin
        if (reset) begin
          tag_stage[stage] <= '0;
          valid_stage[stage] <= 1'b0;
        end else begin
          tag_stage[stage] <= tag_stage[stage-1];
          valid_stage[stage] <= valid_stage[stage-1];
        end
      end
    end

    assign skewed_data[row*LANE_W +: LANE_W] = data_stage[row];
    assign skewed_valid[row] = valid_stage[row];
    assign skewed_tag[row*TAG_W +: TAG_W] = tag_stage[row];
  end

  // MODE SELECT
  // Loop mode hands the last accepted beat to column 0 unskewed, with no tags.
  assign west_act = loop_mode ? beat_data : skewed_data;
  assign west_valid = loop_mode ? '0 : skewed_valid;
  assign west_tag = loop_mode ? '0 : skewed_tag;

endmodule
