// Otoro-CGRA top: eight slices, stream paths, loop sequencer and AXI4-Lite registers.
module otoro_cgra
  import otoro_pkg::*;
(
  // NORTH
  input  logic          clk,
  input  logic          axil_clk,
  input  logic          rst_n,
  input  logic          axil_rst_n,
  input  logic [7:0]    s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [7:0]    s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq,

  // WEST
  input  logic [63:0]   s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,

  // EAST
  output logic [127:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,

  // SOUTH
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

endmodule
