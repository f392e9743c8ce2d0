// Accumulator memory: 128 words of two 32-bit sums, one read and one masked write port.
module otoro_acc_ram
  import otoro_pkg::*;
(
  input  logic                   clk,
  input  logic                   read_enable,
  input  logic [ACC_AW-1:0]      read_address,
  output logic [2*PSUM_W-1:0]    read_data,
  input  logic                   write_enable,
  input  logic [ACC_AW-1:0]      write_address,
  input  logic [2*PSUM_W-1:0]    write_mask,
  input  logic [2*PSUM_W-1:0]    write_data
);

  fakeregfile_128x64 macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wdata_in  (write_data)
  );

endmodule
