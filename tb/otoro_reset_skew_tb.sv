// Abort report of the Otoro-CGRA top when rst_n reaches the abort event flops one clk edge late.
`timescale 1ns/1ps
module otoro_reset_skew_tb;
  import otoro_pkg::REG_CTRL, otoro_pkg::REG_STATUS, otoro_pkg::REG_MX_SHAPE, otoro_pkg::REG_LOOP_CFG;
  import otoro_pkg::REG_LANE_DELAY;

  localparam real PERIOD = 1.06667;
  localparam longint WATCHDOG = 20000;    // clk cycles

  // CLOCKS
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;
  logic [63:0] cycle;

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

  initial cycle = '0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic [19:0] scan_out;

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

  tb_axil_master u_axil (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .cycle(cycle),
    .awaddr(s_axil_awaddr),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .bresp(s_axil_bresp),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .araddr(s_axil_araddr),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready)
  );

  // VERDICT
  // A trial without ABORTED is counted and the others still run. Any other failure ends the run.
  bit failed = 0;
  int missed = 0;

  task automatic fail(string what);
    if (!failed) begin
      $display("ERROR: %s", what);
      $display("RESET SKEW FAIL");
    end
    failed = 1;
    $finish;
  endtask

  always @(posedge clk)
    if (cycle > WATCHDOG)
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG));

  // LATE RESET AT THE ABORT EVENT FLOPS
  // A change of the control reset between two clk edges comes from the asynchronous assertion of the
  // synchronizer, and its arrival at the flops depends on the path delay. The abort event flops are
  // made to miss it at the next edge: after that edge they hold the values that they would have
  // taken without the reset. A change at a clk edge comes from a flop and is left alone.
  realtime clk_edge_time;
  bit changed_between_edges;
  int late_edges;
  logic [3:0] previous_before;
  logic [3:0] previous_late;
  logic [3:0] held_late;
  bit late_view;

  initial begin
    clk_edge_time = 0;
    changed_between_edges = 0;
    late_edges = 0;
    // +no_late_reset runs the same trials in zero delay
    late_view = !$test$plusargs("no_late_reset");
  end

  always @(posedge clk) clk_edge_time = $realtime;

  always @(dut.u_control.reset)
    if (late_view && $realtime != clk_edge_time)
      changed_between_edges = 1;

  always @(posedge clk) begin
    if (changed_between_edges) begin
      changed_between_edges = 0;
      previous_before = dut.u_control.event_previous;
      #(PERIOD / 10.0);
      previous_late = {dut.u_control.event_previous[3:1], 1'b0};
      held_late = {dut.u_control.event_held[3:1], previous_before[0]};
      force dut.u_control.event_previous = previous_late;
      force dut.u_control.event_held = held_late;
      late_edges++;
      @(negedge clk);
      release dut.u_control.event_previous;
      release dut.u_control.event_held;
      // the released flops keep the forced values until the next edge
      #0;
      if (dut.u_control.event_previous !== previous_late || dut.u_control.event_held !== held_late)
        fail("the simulator did not keep the forced values of the event flops after release");
    end
  end

  // REGISTERS
  task automatic write_reg(logic [7:0] addr, logic [31:0] data);
    logic [1:0] resp;
    u_axil.write(addr, data, 4'hF, resp);
    if (resp !== 2'b00)
      fail($sformatf("write of %h to 0x%02h: response %b", data, addr, resp));
  endtask

  task automatic read_reg(logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    u_axil.read(addr, data, resp);
    if (resp !== 2'b00)
      fail($sformatf("read of 0x%02h: response %b", addr, resp));
  endtask

  // STREAMS
  // The source offers a beat in every cycle, and its data do not matter here. Every beat ends a
  // one-vector job.
  always @(posedge clk) s_axis_tdata <= {cycle[31:0], ~cycle[31:0]};
  assign s_axis_tlast = 1'b1;

  // TRIALS
  real fractions [3] = '{0.1, 0.5, 0.9};
  int reset_changes;
  initial reset_changes = 0;
  always @(dut.u_control.reset) reset_changes++;

  // Scenario 0: matrix mode running. 1: matrix mode draining after ENABLE = 0, with its outputs held
  // by m_axis_tready low. 2: loop mode running.
  task automatic trial(int scenario, real fraction);
    string what;
    logic [31:0] value;
    int mode = scenario == 2 ? 1 : 0;
    int edges_before = late_edges;
    int reset_changes_before = reset_changes;
    case (scenario)
      0: what = "matrix run";
      1: what = "matrix drain after ENABLE = 0";
      default: what = "loop run";
    endcase
    what = $sformatf("%s, rst_n falling %0d%% into the cycle", what, int'(fraction * 100.0));

    write_reg(REG_STATUS, 32'h1E);
    s_axis_tvalid = 1'b1;
    m_axis_tready = scenario != 1;
    write_reg(REG_CTRL, 32'(1 | mode << 1));
    repeat (60) @(posedge clk);
    if (scenario == 1) begin
      write_reg(REG_CTRL, 32'h0);
      repeat (10) @(posedge clk);
    end
    read_reg(REG_STATUS, value);
    if (!value[0])
      fail($sformatf("%s: STATUS %h before the reset, expected BUSY", what, value));

    // RESET
    @(posedge clk);
    #(PERIOD * fraction);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    m_axis_tready = 1'b1;
    s_axis_tvalid = 1'b0;
    repeat (40) @(posedge clk);

    read_reg(REG_STATUS, value);
    $display("%s: STATUS %h, %0d edges with the late reset", what, value, late_edges - edges_before);
    if (reset_changes == reset_changes_before)
      fail($sformatf("%s: the control reset never changed", what));
    if (!value[2]) begin
      $display("ERROR: %s: STATUS %h, expected ABORTED", what, value);
      missed++;
    end
    read_reg(REG_CTRL, value);
    if (value[0])
      fail($sformatf("%s: CTRL %h after the abort, expected ENABLE = 0", what, value));
    write_reg(REG_STATUS, 32'h1E);
  endtask

  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    repeat (8) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // a one-vector job, and a loop program of II 2 and latency 8
    write_reg(REG_MX_SHAPE, 0);
    write_reg(REG_LOOP_CFG, 32'h0801);
    write_reg(REG_LANE_DELAY, 0);
    foreach (fractions[i])
      for (int scenario = 0; scenario < 3; scenario++)
        trial(scenario, fractions[i]);

    $display("%0d edges in all with the late reset at the abort event flops", late_edges);
    if (missed > 0)
      fail($sformatf("ABORTED missing after %0d of 9 resets", missed));
    $display("RESET SKEW PASS");
    $finish;
  end

endmodule
