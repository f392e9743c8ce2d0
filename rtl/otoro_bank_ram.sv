// Operand bank memory: 256 words of 64 bits, one port.
module otoro_bank_ram
  import otoro_pkg::*;
(
  input  logic                      clk,
  input  logic                      chip_enable,
  input  logic                      write_enable,
  input  logic [BANK_AW-1:0]        address,
  input  logic [ROWS*LANE_W-1:0]    write_data,
  output logic [ROWS*LANE_W-1:0]    read_data
);

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
