// Behavioural model of the 128x64 accumulator macro: one read and one masked write port, read-first.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input      [63:0] wdata_in
);

  reg [63:0] mem [0:127];
  integer i;

  // READ
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= ^raddr_in === 1'bx ? 64'bx : mem[raddr_in];
    else
      rdata_out <= 64'bx;
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (i = 0; i < 128; i = i + 1)
        mem[i] <= 64'bx;
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
