// AXI4-Lite master of the testbench, one transfer at a time per channel.
module tb_axil_master
  import otoro_tb_pkg::*;
(
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic [63:0]  cycle,
  output logic [7:0]   awaddr,
  output logic         awvalid,
  input  logic         awready,
  output logic [31:0]  wdata,
  output logic [3:0]   wstrb,
  output logic         wvalid,
  input  logic         wready,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,
  output logic [7:0]   araddr,
  output logic         arvalid,
  input  logic         arready,
  input  logic [31:0]  rdata,
  input  logic [1:0]   rresp,
  input  logic         rvalid,
  output logic         rready
);

  localparam int TIMEOUT = 200;   // axil_clk cycles for any transfer

  // clk edge numbers of the last transfers
  longint write_accept_cycle;
  longint read_accept_cycle;

  // HANDSHAKES, as seen at the edge
  bit aw_done;
  bit w_done;
  bit b_done;
  bit ar_done;
  bit r_done;
  longint aw_cycle;
  longint w_cycle;
  logic [1:0] b_resp;
  logic [1:0] r_resp;
  logic [31:0] r_data;
  int aw_count;
  int b_count;
  int ar_count;
  int r_count;
  logic [31:0] noise;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    ar_done = 0;
    r_done = 0;
    aw_cycle = 0;
    w_cycle = 0;
    b_resp = '0;
    r_resp = '0;
    r_data = '0;
    aw_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    noise = 32'h6C8E_9CF5;
  end

  // Sampling and the end of each valid stay in this block, which sees the values of the edge itself.
  // Address, data and strobes carry noise while their valid is low, which a slave must ignore.
  always @(posedge axil_clk) begin
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    if (!axil_rst_n) begin
      aw_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end else begin
      if (bvalid && b_count >= aw_count)
        fail("AXI4-Lite: s_axil_bvalid high with no write outstanding");
      if (rvalid && r_count >= ar_count)
        fail("AXI4-Lite: s_axil_rvalid high with no read outstanding");
      if (awvalid && awready) begin
        awvalid <= 1'b0;
        awaddr <= noise[7:0];
        aw_done = 1;
        aw_cycle = longint'(cycle);
        aw_count++;
      end
      if (wvalid && wready) begin
        wvalid <= 1'b0;
        wdata <= noise;
        wstrb <= noise[11:8];
        w_done = 1;
        w_cycle = longint'(cycle);
      end
      if (bvalid && bready) begin
        bready <= 1'b0;
        b_done = 1;
        b_resp = bresp;
        b_count++;
      end
      if (arvalid && arready) begin
        arvalid <= 1'b0;
        araddr <= noise[23:16];
        ar_done = 1;
        read_accept_cycle = longint'(cycle);
        ar_count++;
      end
      if (rvalid && rready) begin
        rready <= 1'b0;
        r_done = 1;
        r_data = rdata;
        r_resp = rresp;
        r_count++;
      end
    end
  end

  // WRITE
  task automatic write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp);
    int waited = 0;
    @(posedge axil_clk);
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    awaddr <= addr;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= strb;
    wvalid <= 1'b1;
    bready <= 1'b1;
    while (!b_done) begin
      @(posedge axil_clk);
      if (++waited > TIMEOUT)
        fail($sformatf("AXI4-Lite: write to 0x%02h not completed within %0d cycles (AW %0d, W %0d)", addr,
                       TIMEOUT, aw_done, w_done));
    end
    write_accept_cycle = aw_cycle > w_cycle ? aw_cycle : w_cycle;
    resp = b_resp;
  endtask

  // READ
  task automatic read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited = 0;
    @(posedge axil_clk);
    ar_done = 0;
    r_done = 0;
    araddr <= addr;
    arvalid <= 1'b1;
    rready <= 1'b1;
    while (!r_done) begin
      @(posedge axil_clk);
      if (++waited > TIMEOUT)
        fail($sformatf("AXI4-Lite: read of 0x%02h not completed within %0d cycles (AR %0d)", addr, TIMEOUT,
                       ar_done));
    end
    data = r_data;
    resp = r_resp;
  endtask

  // RESET
  // Valid outputs drop while axil_rst_n is low, as a master must.
  task automatic drop_all();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

endmodule
