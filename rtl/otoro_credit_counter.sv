// Output credits and the s_axis_tready flop.
module otoro_credit_counter
  import otoro_pkg::*;
(
  input  logic       clk,
  input  logic       reset,              // stream reset
  input  logic       accept_enable,
  input  logic       beat_accept,
  input  logic       output_handshake,   // m_axis handshake of this edge
  input  logic [4:0] limit,

  // NEXT BEAT, without and with a beat taken at this edge
  input  logic       permit_hold,
  input  logic       permit_accept,
  input  logic       counted_current,    // the beat at the port takes a credit
  input  logic       counted_hold,
  input  logic       counted_accept,

  output logic       s_axis_tready
);

  logic returned;
  logic returned_before;
  logic counted_taken;
  logic [4:0] counted_total;
  logic [4:0] outstanding;
  logic [4:0] outstanding_hold;
  logic [4:0] outstanding_accept;
  logic ready_hold;
  logic ready_accept;

  // A credit returns two cycles after its output leaves.
  always_ff @(posedge clk) begin
    if (reset) begin
      returned <= 1'b0;
      returned_before <= 1'b0;
    end else begin
      returned <= output_handshake;
      returned_before <= returned;
    end
  end

  // The register holds the count before the beat taken at the last edge, which is added
  // from a flop, so the late s_axis_tvalid reaches no adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      counted_taken <= 1'b0;
      counted_total <= '0;
    end else begin
      counted_taken <= beat_accept && counted_current;
      counted_total <= outstanding;
    end
  end

  assign outstanding = counted_total + 5'(counted_taken) - 5'(returned_before);
  assign outstanding_hold = outstanding - 5'(returned);
  assign outstanding_accept = outstanding + 5'(counted_current) - 5'(returned);

  // Both outcomes are prepared from flops, so only the late s_axis_tvalid selects.
  assign ready_hold = permit_hold && (!counted_hold || outstanding_hold < limit);
  assign ready_accept = permit_accept && (!counted_accept || outstanding_accept < limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= accept_enable && (beat_accept ? ready_accept : ready_hold);
    end
  end

endmodule
