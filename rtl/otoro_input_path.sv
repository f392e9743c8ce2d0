// West input register of the s_axis stream.
module otoro_input_path
  import otoro_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,          // stream reset
  input  logic [ROWS*LANE_W-1:0] s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  output logic                   beat_accept,
  output logic [ROWS*LANE_W-1:0] beat_data,
  output logic                   beat_valid,
  output logic                   beat_last
);

  assign beat_accept = s_axis_tvalid && s_axis_tready;

  // The data register keeps the last accepted beat, which loop mode reads as the
  // west operand. It is cleared by the reset because loop mode starts from zero lanes.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_data <= '0;
    end else if (beat_accept) begin
      beat_data <= s_axis_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      beat_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
    end
  end

endmodule
