// Context memory: 64 contexts of four 64-bit PE instructions, one port.
module otoro_context_ram
  import otoro_pkg::*;
(
  input  logic                      clk,
  input  logic                      chip_enable,
  input  logic                      write_enable,
  input  logic [CTX_AW-1:0]         address,
  input  logic [ROWS*INSN_W-1:0]    write_data,
  output logic [ROWS*INSN_W-1:0]    read_data
);

  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
