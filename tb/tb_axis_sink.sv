// AXI4-Stream sink of the testbench: drives m_axis_tready from a back-pressure pattern.
module tb_axis_sink
  import otoro_tb_pkg::*;
(
  input  logic  clk,
  output logic  tready
);

  // CONTROL, written only by the tasks below
  int pattern;
  int forced;           // 0 pattern, 1 low, 2 high

  logic [31:0] lfsr;
  int position;

  initial begin
    tready = 1'b0;
    pattern = READY_ALWAYS;
    forced = 2;
    lfsr = 32'h2545F491;
    position = 0;
  end

  always @(posedge clk) begin
    lfsr ^= lfsr << 13;
    lfsr ^= lfsr >> 17;
    lfsr ^= lfsr << 5;
    position = (position + 1) % 97;
    if (forced == 1)
      tready <= 1'b0;
    else if (forced == 2)
      tready <= 1'b1;
    else
      case (pattern)
        READY_HALF: tready <= lfsr[3];
        READY_MOSTLY: tready <= lfsr[6:4] != 0;
        // a stall of 1, 2 or 23 cycles
        READY_STALLS: tready <= !(position == 10 || position inside {[40:41]} || position inside {[60:82]});
        // long stalls, so that the credits run out
        READY_PAUSES: tready <= position >= 70;
        default: tready <= 1'b1;
      endcase
  end

  // Call these away from the rising edge of clk, so that the next edge sees them.
  task automatic set_pattern(int new_pattern);
    pattern = new_pattern;
    forced = 0;
  endtask

  task automatic force_low();
    forced = 1;
  endtask

  task automatic force_high();
    forced = 2;
  endtask

endmodule
