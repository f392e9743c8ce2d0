// Four-state run of the Otoro-CGRA top: no control output may be X or Z once both resets are released.
`timescale 1ns/1ps
module otoro_fourstate_tb;

  localparam real PERIOD = 1.06667;
  localparam integer SETTLE = 4;        // clk cycles after both resets are released

  // CLOCKS AND RESETS
  reg clk;
  reg axil_clk;
  reg rst_n;
  reg axil_rst_n;

  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // DUT PORTS
  reg  [7:0]   s_axil_awaddr;
  reg          s_axil_awvalid;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata;
  reg  [3:0]   s_axil_wstrb;
  reg          s_axil_wvalid;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready;
  reg  [7:0]   s_axil_araddr;
  reg          s_axil_arvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready;
  wire         irq;
  reg  [63:0]  s_axis_tdata;
  reg          s_axis_tvalid;
  wire         s_axis_tready;
  reg          s_axis_tlast;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tvalid;
  reg          m_axis_tready;
  wire         m_axis_tlast;
  wire [19:0]  scan_out;

  otoro_cgra dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // X AND Z CHECK
  reg checking;
  integer unknowns;
  integer cycles;
  integer outputs;
  integer counts [0:11];
  integer index;
  wire [11:0] unknown = {^s_axis_tready === 1'bx, ^m_axis_tvalid === 1'bx, ^m_axis_tlast === 1'bx,
                         ^s_axil_awready === 1'bx, ^s_axil_wready === 1'bx, ^s_axil_bvalid === 1'bx,
                         ^s_axil_bresp === 1'bx, ^s_axil_arready === 1'bx, ^s_axil_rvalid === 1'bx,
                         ^s_axil_rresp === 1'bx, ^irq === 1'bx, ^scan_out === 1'bx};

  always @(posedge clk) begin
    cycles = cycles + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      outputs = outputs + 1;
    if (checking && unknown != 0) begin
      unknowns = unknowns + 1;
      for (index = 0; index < 12; index = index + 1)
        if (unknown[index])
          counts[index] = counts[index] + 1;
      if (unknowns <= 5)
        $display("X/Z at cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b scan_out %h",
                 cycles, s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                 s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq, scan_out);
    end
  end

  task report;
    begin
      $display("cycles with X or Z: s_axis_tready %0d, m_axis_tvalid %0d, m_axis_tlast %0d, awready %0d, wready %0d, bvalid %0d, bresp %0d, arready %0d, rvalid %0d, rresp %0d, irq %0d, scan_out %0d",
               counts[11], counts[10], counts[9], counts[8], counts[7], counts[6], counts[5], counts[4],
               counts[3], counts[2], counts[1], counts[0]);
    end
  endtask

  // AXI4-LITE
  task write_reg(input [7:0] addr, input [31:0] data);
    integer waited;
    begin
      @(posedge axil_clk);
      s_axil_awaddr <= addr;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata <= data;
      s_axil_wstrb <= 4'hF;
      s_axil_wvalid <= 1'b1;
      s_axil_bready <= 1'b1;
      waited = 0;
      while ((s_axil_awvalid || s_axil_wvalid || !(s_axil_bvalid === 1'b1)) && waited < 100) begin
        @(posedge axil_clk);
        if (s_axil_awready === 1'b1)
          s_axil_awvalid <= 1'b0;
        if (s_axil_wready === 1'b1)
          s_axil_wvalid <= 1'b0;
        waited = waited + 1;
      end
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
    end
  endtask

  task read_reg(input [7:0] addr);
    integer waited;
    begin
      @(posedge axil_clk);
      s_axil_araddr <= addr;
      s_axil_arvalid <= 1'b1;
      s_axil_rready <= 1'b1;
      waited = 0;
      while ((s_axil_arvalid || !(s_axil_rvalid === 1'b1)) && waited < 100) begin
        @(posedge axil_clk);
        if (s_axil_arready === 1'b1)
          s_axil_arvalid <= 1'b0;
        waited = waited + 1;
      end
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
    end
  endtask

  // STREAMS
  reg [31:0] seed;
  integer sent;
  integer offered;
  reg random_ready;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1)
      sent = sent + 1;
    if (!(s_axis_tvalid && s_axis_tready !== 1'b1)) begin
      s_axis_tvalid <= sent + (s_axis_tvalid && s_axis_tready === 1'b1) < offered;
      s_axis_tdata <= {$random(seed), $random(seed)};
      s_axis_tlast <= $random(seed);
    end
    m_axis_tready <= random_ready ? $random(seed) : 1'b1;
  end

  task send(input integer count);
    integer waited;
    begin
      offered = sent + count;
      waited = 0;
      while (sent < offered && waited < 2000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      offered = sent;
    end
  endtask

  task run_mode(input [1:0] mode, input integer count);
    begin
      write_reg(8'h00, {29'd0, mode, 1'b1});
      send(count);
      write_reg(8'h00, {29'd0, mode, 1'b0});
      repeat (100) @(posedge clk);
      read_reg(8'h04);
      write_reg(8'h04, 32'h1E);
    end
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    checking = 1'b0;
    unknowns = 0;
    cycles = 0;
    outputs = 0;
    for (index = 0; index < 12; index = index + 1)
      counts[index] = 0;
    seed = 32'd1;
    sent = 0;
    offered = 0;
    random_ready = 1'b0;
    s_axil_awaddr = 8'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 8'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    repeat (8) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (SETTLE) @(posedge clk);
    checking = 1'b1;

    // load: weights into bank A of every slice, then a one-context program
    write_reg(8'h20, 32'h0007_0008);
    run_mode(2'd2, 8);
    write_reg(8'h20, 32'h0000_0028);
    run_mode(2'd2, 4);
    // matrix mode with back-pressure
    write_reg(8'h14, 32'd16);
    write_reg(8'h0C, 32'h0001_0103);
    random_ready = 1'b1;
    run_mode(2'd0, 64);
    // loop mode
    write_reg(8'h1C, 32'd0);
    write_reg(8'h18, 32'h0000_0A00);
    run_mode(2'd1, 40);
    // each reset alone in mid-traffic
    write_reg(8'h00, 32'h1);
    offered = sent + 1000;
    repeat (30) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    write_reg(8'h00, 32'h1);
    repeat (30) @(posedge clk);
    @(posedge axil_clk);
    #(PERIOD / 4.0);
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (3) @(posedge axil_clk);
    #(PERIOD / 4.0);
    axil_rst_n = 1'b1;
    offered = sent;
    repeat (60) @(posedge clk);
    read_reg(8'h24);
    repeat (20) @(posedge clk);

    $display("%0d cycles, %0d beats accepted, %0d outputs", cycles, sent, outputs);
    report;
    if (unknowns == 0 && sent > 100 && outputs > 50) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("%0d cycles with a control output X or Z", unknowns);
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
