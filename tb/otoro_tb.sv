// Self-checking testbench of the Otoro-CGRA top, one run per +test= plusarg.
`timescale 1ns/1ps
module otoro_tb;
  import otoro_pkg::REG_CTRL, otoro_pkg::REG_STATUS, otoro_pkg::REG_IRQ_EN, otoro_pkg::REG_MX_SHAPE;
  import otoro_pkg::REG_MX_WEIGHT, otoro_pkg::REG_OUT_SHIFT, otoro_pkg::REG_LOOP_CFG;
  import otoro_pkg::REG_LANE_DELAY, otoro_pkg::REG_LOAD_CFG, otoro_pkg::REG_ID, otoro_pkg::ID_VALUE;
  import otoro_tb_pkg::*;

  localparam longint WATCHDOG = 60000;    // clk cycles of any run
  localparam int WAIT_LIMIT = 20000;      // clk cycles of any single wait

  localparam logic [7:0] REGS [10] = '{REG_CTRL, REG_STATUS, REG_IRQ_EN, REG_MX_SHAPE, REG_MX_WEIGHT,
                                       REG_OUT_SHIFT, REG_LOOP_CFG, REG_LANE_DELAY, REG_LOAD_CFG, REG_ID};
  localparam logic [31:0] MASKS [10] = '{32'h7, 32'h1F, 32'h1E, 32'hFF_FFFF, 32'h1FF, 32'h1F, 32'h1F3F,
                                         32'hFF_FFFF, 32'hFF_FF3F, 32'h0};

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;
  logic [63:0] cycle;

  initial begin
    period_ns = 1.06667;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial cycle = '0;
  always @(posedge clk) cycle <= cycle + 1;

  int axil_parity;
  initial axil_parity = 0;
  always @(posedge axil_clk) axil_parity = int'(cycle % 2);

  // DUT PORTS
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
  int source_index;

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

  tb_axis_source u_source (
    .clk(clk),
    .cycle(cycle),
    .tdata(s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tready(s_axis_tready),
    .tlast(s_axis_tlast),
    .index(source_index)
  );

  tb_axis_sink u_sink (
    .clk(clk),
    .tready(m_axis_tready)
  );

  tb_stream_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .s_tvalid(s_axis_tvalid),
    .s_tready(s_axis_tready),
    .m_tvalid(m_axis_tvalid),
    .m_tready(m_axis_tready),
    .m_tlast(m_axis_tlast),
    .m_tdata(m_axis_tdata),
    .beat_index(source_index)
  );

  // WATCHDOG AND RESET OUTPUTS
  // The register flip-flops take the synchronized reset at the first axil_clk edge after
  // axil_rst_n falls, so the outputs are judged from the following clk edge on.
  int axil_reset_edges;
  initial axil_reset_edges = 0;

  always @(posedge clk) begin
    if (cycle > WATCHDOG)
      fail($sformatf("watchdog: run %s still going after %0d cycles", case_name, WATCHDOG));
    if (!axil_rst_n && cycle > 2 && axil_reset_edges > 0 && (s_axil_awready || s_axil_wready || s_axil_bvalid
                                                            || s_axil_arready || s_axil_rvalid || irq))
      fail($sformatf("edge %0d: AXI4-Lite handshake output or irq high while axil_rst_n is low", cycle));
    if (axil_rst_n)
      axil_reset_edges = 0;
    else if (axil_clk)
      axil_reset_edges++;
    if (rst_n && axil_rst_n && cycle > 20 && scan_out !== '0)
      fail($sformatf("edge %0d: scan_out is %h in functional mode", cycle, scan_out));
  end

  // IRQ EDGES, as first edges sampled high and low
  longint irq_high_since;
  longint irq_low_since;
  logic irq_before;
  initial begin
    irq_high_since = 0;
    irq_low_since = 0;
    irq_before = 1'b0;
  end
  always @(posedge clk) begin
    if (irq === 1'b1 && irq_before !== 1'b1)
      irq_high_since = longint'(cycle);
    if (irq !== 1'b1 && irq_before === 1'b1)
      irq_low_since = longint'(cycle);
    irq_before = irq;
  end

  // TIME
  task automatic calm();
    @(negedge clk);
  endtask

  task automatic edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // Returns at the falling edge before edge number target, so that a control set now is seen there.
  task automatic before_edge(longint target);
    @(negedge clk);
    if (longint'(cycle) > target)
      fail($sformatf("bench timing: edge %0d already passed", target));
    while (longint'(cycle) < target)
      @(negedge clk);
  endtask

  function automatic bit is_axil_edge(longint number);
    return number % 2 == axil_parity;
  endfunction

  // REGISTERS
  task automatic write_reg(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    u_axil.write(addr, data, strb, resp);
    if (resp !== 2'b00)
      fail($sformatf("write of %h to 0x%02h: response %b, expected OKAY", data, addr, resp));
  endtask

  task automatic read_reg(logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    u_axil.read(addr, data, resp);
    if (resp !== 2'b00)
      fail($sformatf("read of 0x%02h: response %b, expected OKAY", addr, resp));
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] value, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%02h%s: read %h, expected %h (mask %h)", addr, what, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    read_reg(REG_STATUS, value);
  endtask

  task automatic clear_status(logic [31:0] bits);
    write_reg(REG_STATUS, bits);
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      read_status(value);
      if (++polls > 500)
        fail($sformatf("%s: STATUS.BUSY still 1 after %0d reads", what, polls));
    end while (value[0]);
  endtask

  // TIMED WRITES
  // Edges from a write started at the falling edge before an axil_clk edge to its acceptance,
  // measured with a write of 0 to STATUS, which changes nothing.
  int write_latency;
  initial write_latency = 0;

  task automatic measure_write_latency();
    longint called;
    calm();
    if (!is_axil_edge(longint'(cycle)))
      calm();
    called = longint'(cycle);
    write_reg(REG_STATUS, 0);
    write_latency = int'(u_axil.write_accept_cycle - called);
  endtask

  task automatic timed_write(logic [7:0] addr, logic [31:0] data, longint target, string what);
    if (write_latency == 0 || !is_axil_edge(target) || !is_axil_edge(target - write_latency))
      fail($sformatf("%s: no write can be timed to edge %0d (write latency %0d)", what, target, write_latency));
    before_edge(target - write_latency);
    write_reg(addr, data);
    if (u_axil.write_accept_cycle != target)
      fail($sformatf("%s: write of %h to 0x%02h accepted at edge %0d, expected %0d", what, data, addr,
                     u_axil.write_accept_cycle, target));
  endtask

  // Polls STATUS until the drain has ended, and fails on a DONE read at edge quiet_until or before.
  longint done_seen;

  task automatic wait_done_after(longint quiet_until, string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      read_status(value);
      done_seen = u_axil.read_accept_cycle;
      if (value[4] && u_axil.read_accept_cycle <= quiet_until)
        fail($sformatf("%s: STATUS.DONE read at edge %0d, expected 0 until edge %0d (STATUS %h)", what,
                       u_axil.read_accept_cycle, quiet_until, value));
      if (++polls > 500)
        fail($sformatf("%s: STATUS %h after %0d reads, expected DONE and not BUSY", what, value, polls));
    end while (!value[4] || value[0]);
  endtask

  // STREAM WAITS
  task automatic wait_accepted(int count, string what);
    int waited = 0;
    while (u_source.accepted < count) begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT)
        fail($sformatf("%s: %0d of %0d beats accepted after %0d cycles", what, u_source.accepted, count,
                       WAIT_LIMIT));
    end
  endtask

  task automatic wait_drained(string what);
    int waited = 0;
    while (u_monitor.pending() > 0) begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT)
        fail($sformatf("%s: %0d outputs still expected after %0d cycles", what, u_monitor.pending(),
                       WAIT_LIMIT));
    end
  endtask

  // COMMANDS
  task automatic configure(int s);
    case (int'(seg(s, SEG_MODE)))
      MODE_MATRIX: begin
        write_reg(REG_MX_SHAPE, seg(s, SEG_SHAPE));
        write_reg(REG_MX_WEIGHT, seg(s, SEG_WEIGHT));
        write_reg(REG_OUT_SHIFT, seg(s, SEG_SHIFT));
      end
      MODE_LOOP: begin
        write_reg(REG_LOOP_CFG, seg(s, SEG_LOOP));
        write_reg(REG_LANE_DELAY, seg(s, SEG_LANES));
      end
      default: write_reg(REG_LOAD_CFG, seg(s, SEG_LOAD));
    endcase
  endtask

  task automatic expect_mode(int s);
    logic [31:0] shape = seg(s, SEG_SHAPE);
    logic [31:0] loop = seg(s, SEG_LOOP);
    calm();
    case (int'(seg(s, SEG_MODE)))
      MODE_MATRIX: u_monitor.expect_matrix(int'(shape[7:0]) + 1, int'(shape[15:8]) + 1);
      MODE_LOOP: u_monitor.expect_loop(int'(loop[5:0]) + 1, int'(loop[12:8]));
      default: u_monitor.expect_load(int'(seg(s, SEG_COUNT)));
    endcase
  endtask

  task automatic start(int mode);
    calm();
    u_monitor.starting(longint'(cycle), 1 << 20);
    write_reg(REG_CTRL, 32'(1 | mode << 1));
    calm();
    u_monitor.start_edge(u_axil.write_accept_cycle, START_WINDOW);
  endtask

  task automatic stop(int mode);
    calm();
    u_monitor.stopping(longint'(1) << 40);
    write_reg(REG_CTRL, 32'(mode << 1));
    calm();
    u_monitor.stopping(u_axil.write_accept_cycle + STOP_WINDOW);
  endtask

  task automatic set_ready(int pattern);
    calm();
    if (pattern == READY_ALWAYS)
      u_sink.force_high();
    else
      u_sink.set_pattern(pattern);
  endtask

  task automatic offer(int s, int count);
    calm();
    u_source.start(int'(seg(s, SEG_FIRST)), count, int'(seg(s, SEG_GAP)), 32'(s * 7919 + 17));
  endtask

  // After a stop: every output leaves, BUSY falls and DONE is set.
  task automatic finish_stopped(int s, string what);
    logic [31:0] value;
    wait_drained(what);
    wait_not_busy(what);
    read_status(value);
    if (!value[4])
      fail($sformatf("%s: STATUS.DONE is 0 after the drain (STATUS %h)", what, value));
    if (value[3] !== |(seg(s, SEG_FLAGS) & FLAG_TLAST_ERROR))
      fail($sformatf("%s: STATUS.TLAST_ERROR is %b, expected %b", what, value[3],
                     |(seg(s, SEG_FLAGS) & FLAG_TLAST_ERROR)));
    clear_status(ST_DONE | ST_TLAST_ERROR);
    calm();
    u_monitor.stopped();
    if (u_monitor.outputs != int'(seg(s, SEG_OUTPUTS)))
      fail($sformatf("%s: %0d outputs, expected %0d", what, u_monitor.outputs, seg(s, SEG_OUTPUTS)));
  endtask

  // SEGMENTS
  task automatic run_stream(int s);
    int mode = int'(seg(s, SEG_MODE));
    string what = $sformatf("%s segment %0d", case_name, s);
    configure(s);
    expect_mode(s);
    set_ready(int'(seg(s, SEG_READY)));
    u_monitor.clear_stats();
    offer(s, int'(seg(s, SEG_COUNT)));
    start(mode);
    expect_reg(REG_CTRL, 32'(1 | mode << 1), '1, " while running");
    expect_reg(REG_STATUS, ST_BUSY, ST_BUSY | ST_REFUSED | ST_ABORTED | ST_DONE, " while running");
    wait_accepted(int'(seg(s, SEG_COUNT)), what);
    stop(mode);
    finish_stopped(s, what);
  endtask

  task automatic run_load(int s);
    string what = $sformatf("%s segment %0d (load)", case_name, s);
    int count = int'(seg(s, SEG_COUNT));
    int send = int'(seg(s, SEG_SEND));
    logic [31:0] value;
    configure(s);
    expect_mode(s);
    offer(s, send);
    start(MODE_LOAD);
    wait_accepted(send, what);
    if (send < count) begin
      // ENABLE = 0 ends the load; later beats must not be taken
      stop(MODE_LOAD);
      before_edge(u_axil.write_accept_cycle + STOP_WINDOW + 2);
      u_source.set_limit(int'(seg(s, SEG_FIRST)) + count);
      edges(30);
      calm();
      u_source.stop_offer();
      wait_not_busy(what);
      if (u_source.accepted != send)
        fail($sformatf("%s: %0d beats accepted after ENABLE was written 0, expected none", what,
                       u_source.accepted - send));
      clear_status(ST_DONE);
    end else begin
      wait_not_busy(what);
      read_status(value);
      if (value[4:0] !== 5'b10000)
        fail($sformatf("%s: STATUS %h after the load, expected DONE alone", what, value));
      clear_status(ST_DONE);
      expect_reg(REG_CTRL, 32'(MODE_LOAD << 1), '1, " (ENABLE cleared by the end of the load)");
    end
    calm();
    u_monitor.stopped();
  endtask

  task automatic run_segment(int s);
    if (int'(seg(s, SEG_MODE)) == MODE_LOAD)
      run_load(s);
    else
      run_stream(s);
  endtask

  task automatic run_all(int first, int last);
    for (int s = first; s <= last; s++)
      run_segment(s);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int s;
    real macs;
    load_case("workload");
    s = segment_count() - 1;
    run_all(0, s - 1);
    run_stream(s);
    if (u_monitor.lat_count == 0)
      fail("workload: no output met an empty queue and a ready port");
    macs = 32.0 * real'(u_monitor.emitting_in) / real'(u_monitor.last_in - u_monitor.first_in + 1);
    $display("FIGURE macs_per_cycle %.3f", macs);
    $display("FIGURE latency_cycles %0d", u_monitor.lat_max);
    $display("FIGURE latency_spread_cycles %0d", u_monitor.lat_max - u_monitor.lat_min);
    $display("FIGURE workload_start_ns %.3f", real'(u_monitor.first_in) * period_ns);
    $display("FIGURE workload_end_ns %.3f", real'(u_monitor.last_in + 19) * period_ns);
    if (macs < 32.0 || u_monitor.lat_max > 24 || u_monitor.lat_max != u_monitor.lat_min)
      fail($sformatf("workload: %.3f MAC per cycle, latency %0d to %0d cycles", macs, u_monitor.lat_min,
                     u_monitor.lat_max));
  endtask

  // RUN: BACK-PRESSURE
  // m_axis_tready drops for 1 cycle, twice for 1 cycle two apart, for 60 cycles and for 21 cycles.
  task automatic print_latency(string phase_name);
    $display("latency %s: %0d outputs, %0d at an empty queue (%0d to %0d cycles), all %0d to %0d cycles",
             phase_name, u_monitor.outputs, u_monitor.lat_count, u_monitor.lat_min, u_monitor.lat_max,
             u_monitor.any_min, u_monitor.any_max);
  endtask

  task automatic drop_ready(int length);
    calm();
    u_sink.force_low();
    edges(length);
    calm();
    u_sink.force_high();
  endtask

  task automatic run_backpressure();
    load_case("backpressure");
    for (int s = 0; s < segment_count(); s++) begin
      if (seg(s, SEG_TAG) != 1) begin
        run_segment(s);
        continue;
      end
      configure(s);
      expect_mode(s);
      set_ready(READY_ALWAYS);
      u_monitor.clear_stats();
      offer(s, int'(seg(s, SEG_COUNT)));
      start(MODE_MATRIX);
      wait_accepted(100, "back-pressure");
      edges(20);
      print_latency("before");
      u_monitor.clear_stats();
      drop_ready(1);
      edges(60);
      print_latency("after a 1-cycle drop");
      u_monitor.clear_stats();
      drop_ready(1);
      edges(1);
      drop_ready(1);
      edges(60);
      print_latency("after two 1-cycle drops");
      u_monitor.clear_stats();
      drop_ready(60);
      print_latency("during a 60-cycle drop");
      u_monitor.clear_stats();
      edges(80);
      print_latency("after a 60-cycle drop");
      u_monitor.clear_stats();
      drop_ready(21);
      edges(80);
      print_latency("after a 21-cycle drop");
      if (u_monitor.lat_count == 0 || u_monitor.lat_max != 19)
        fail("back-pressure: latency did not return to 19 cycles after the drops");
      u_monitor.clear_stats();
      wait_accepted(int'(seg(s, SEG_COUNT)), "back-pressure");
      stop(MODE_MATRIX);
      wait_drained("back-pressure");
      wait_not_busy("back-pressure");
      clear_status(ST_DONE);
      calm();
      u_monitor.stopped();
    end
    // the credit rule must have been checked with every credit taken and an earlier pass's beat waiting
    $display("back-pressure: %0d edges with the credits used up before a first-pass beat", u_monitor.full_open_edges);
    if (u_monitor.full_open_edges == 0)
      fail("back-pressure: the credits never ran out ahead of a beat of an earlier pass, the rule was not tested");
  endtask

  // RUN: LOOP FILTER
  // Tag 1: II = 1, 100 beats, then one more 50 cycles after the last. Every output leaves at latency 20.
  task automatic run_loop_filter();
    load_case("loop_filter");
    for (int s = 0; s < segment_count(); s++) begin
      int first = int'(seg(s, SEG_FIRST));
      if (seg(s, SEG_TAG) != 1) begin
        run_segment(s);
        continue;
      end
      configure(s);
      expect_mode(s);
      set_ready(READY_ALWAYS);
      u_monitor.clear_stats();
      offer(s, 100);
      start(MODE_LOOP);
      wait_accepted(100, "stranding");
      before_edge(u_source.last_cycle + 49);
      u_source.set_limit(first + 101);
      wait_accepted(101, "stranding");
      if (u_source.last_cycle != u_monitor.first_in + 149)
        fail($sformatf("stranding: the last beat was accepted at edge %0d, expected %0d", u_source.last_cycle,
                       u_monitor.first_in + 149));
      wait_drained("stranding");
      if (u_monitor.lat_count != 101 || u_monitor.lat_min != 20 || u_monitor.lat_max != 20)
        fail($sformatf("stranding: %0d of 101 outputs at latency 20 (range %0d to %0d)", u_monitor.lat_count,
                       u_monitor.lat_min, u_monitor.lat_max));
      $display("stranding: 101 outputs, each 20 cycles after its beat");
      stop(MODE_LOOP);
      finish_stopped(s, "stranding");
    end
  endtask

  // RUN: LOOP BANK
  // Tag 1: a loop start that must be refused, offered beats stay untaken.
  task automatic run_loop_bank();
    logic [31:0] value;
    load_case("loop_bank");
    for (int s = 0; s < segment_count(); s++) begin
      if (seg(s, SEG_TAG) != 1) begin
        run_segment(s);
        if (seg(s, SEG_MODE) == MODE_LOOP)
          $display("loop latency measured: %0d to %0d cycles (declared %0d)", u_monitor.lat_min,
                   u_monitor.lat_max, seg(s, SEG_LOOP) >> 8);
        continue;
      end
      configure(s);
      write_reg(REG_CTRL, 32'(MODE_LOOP << 1));
      offer(s, int'(seg(s, SEG_COUNT)));
      write_reg(REG_CTRL, 32'(1 | MODE_LOOP << 1));
      edges(40);
      expect_reg(REG_CTRL, 32'(MODE_LOOP << 1), '1, " after a refused loop start");
      read_status(value);
      if (value[1:0] !== 2'b10)
        fail($sformatf("refused loop start (LOOP_CFG %h): STATUS %h, expected REFUSED and not BUSY",
                       seg(s, SEG_LOOP), value));
      if (u_source.accepted != 0)
        fail("refused loop start: a beat was accepted");
      clear_status(ST_REFUSED);
      calm();
      u_source.stop_offer();
    end
  endtask

  // RUN: RST_N ALONE
  task automatic pulse_rst(int length, output longint fall);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    fall = longint'(cycle);
    repeat (length) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // Beats taken at the first three edges after rst_n falls are lost with the traffic in flight, so
  // the source offers the same entries again from the fourth edge on.
  task automatic offer_after_fall(longint fall, int first, int count);
    before_edge(fall + 3);
    u_source.restart(first, count);
  endtask

  // Tag 5: a start accepted at edge w with rst_n falling in the middle of the cycle that ends at
  // edge w + offset, for offsets from -4 to 4, held low 8 cycles.
  task automatic start_near_reset(int s);
    int mode = int'(seg(s, SEG_MODE));
    logic [31:0] load_cfg = seg(s, SEG_LOAD);
    string outcome = "";
    configure(s);
    if (mode == MODE_LOAD)
      u_monitor.expect_load(int'(load_cfg[23:16]) + 1);
    else
      expect_mode(s);
    set_ready(READY_ALWAYS);
    offer(s, 0);
    for (int offset = -4; offset <= 4; offset++) begin
      string what = $sformatf("start of mode %0d with rst_n falling before edge w%0d", mode, offset);
      longint accept_edge;
      logic [31:0] value;
      logic [31:0] ctrl;
      if (offset >= 0)
        what = $sformatf("start of mode %0d with rst_n falling before edge w+%0d", mode, offset);
      write_reg(REG_CTRL, 32'(mode << 1));
      clear_status(ST_REFUSED | ST_ABORTED | ST_TLAST_ERROR | ST_DONE);
      measure_write_latency();
      calm();
      accept_edge = longint'(cycle) + write_latency + 8;
      if (!is_axil_edge(accept_edge))
        accept_edge++;
      u_monitor.starting(longint'(cycle), 1 << 20);
      fork
        timed_write(REG_CTRL, 32'(1 | mode << 1), accept_edge, what);
        begin
          before_edge(accept_edge + offset);
          rst_n = 1'b0;
          edges(8);
          #(period_ns / 4.0);
          rst_n = 1'b1;
        end
      join
      edges(40);
      read_status(value);
      read_reg(REG_CTRL, ctrl);
      if (value[1] == value[2] || value[0])
        fail($sformatf("%s (w = %0d): STATUS %h, expected exactly one of REFUSED and ABORTED, and not BUSY", what,
                       accept_edge, value));
      if (ctrl !== 32'(mode << 1))
        fail($sformatf("%s (w = %0d): CTRL %h, expected %h", what, accept_edge, ctrl, mode << 1));
      if (value[1])
        outcome = {outcome, " R"};
      else
        outcome = {outcome, " A"};
      calm();
      u_monitor.stopped();
    end
    clear_status(ST_REFUSED | ST_ABORTED);
    $display("start near rst_n, mode %0d, falls before edges w-4 to w+4 (R refused, A aborted):%s", mode, outcome);
  endtask

  // Tag 5 in matrix mode: after a pulse of rst_n while idle, with edge 1 the first clk edge after the
  // rise, a start accepted at edge 6 is refused and one accepted at edge 7 is taken. Writes land only
  // on axil_clk edges, so the rise is placed once with edge 6 and once with edge 7 on an axil_clk edge,
  // and the other start goes to edge 5 or edge 8.
  task automatic start_after_rise(int s);
    string outcome = "";
    configure(s);
    expect_mode(s);
    set_ready(READY_ALWAYS);
    offer(s, 0);
    measure_write_latency();
    for (int trial = 0; trial < 4; trial++) begin
      bit taken = trial % 2 == 1;
      int axil_edge = trial < 2 ? 6 : 7;
      int position;
      int lead;
      longint fall;
      longint first;
      longint target;
      logic [31:0] value;
      string what;

      write_reg(REG_CTRL, 32'h0);
      clear_status(ST_REFUSED | ST_ABORTED | ST_TLAST_ERROR | ST_DONE);
      if (taken)
        position = axil_edge == 7 ? 7 : 8;
      else
        position = axil_edge == 6 ? 6 : 5;

      // EDGE PLAN
      // The start write is issued during the pulse when its latency needs it, since AXI4-Lite keeps
      // working while rst_n is low. The pulse is delayed only when the write would have to begin earlier.
      calm();
      lead = write_latency > position + 2 ? write_latency - position - 2 : 0;
      if (!is_axil_edge(longint'(cycle) + lead + 3 + axil_edge))
        lead++;
      first = longint'(cycle) + lead + 4;
      target = first + position - 1;
      what = $sformatf("matrix start accepted at edge %0d after rst_n rises (edge 1 = %0d)", position, first);
      if (!is_axil_edge(first + axil_edge - 1))
        fail($sformatf("%s: edge %0d is not an axil_clk edge", what, axil_edge));

      // PULSE AND START
      // The monitor allows s_axis_tready from edge 1 until STATUS is read, so that a start taken at
      // the wrong edge is reported by its STATUS.
      fork
        begin
          if (lead > 0)
            before_edge(first - 4);
          pulse_rst(3, fall);
          calm();
          if (fall != first - 3 || longint'(cycle) != first)
            fail($sformatf("%s: bench timing, rst_n fell before edge %0d and edge 1 is %0d", what, fall, cycle));
          u_monitor.starting(longint'(cycle), 1 << 20);
        end
        timed_write(REG_CTRL, 32'h1, target, what);
      join
      read_status(value);
      calm();
      if (taken)
        u_monitor.start_edge(target, START_WINDOW);
      else
        u_monitor.stopped();

      // OUTCOME
      if (taken) begin
        if (value[2:0] !== 3'b001)
          fail($sformatf("%s: STATUS %h, expected BUSY and neither REFUSED nor ABORTED", what, value));
        expect_reg(REG_CTRL, 32'h1, '1, " after a start taken after rst_n");
        stop(MODE_MATRIX);
        wait_not_busy(what);
        read_status(value);
        if (value[4:0] !== 5'b10000)
          fail($sformatf("%s: STATUS %h after the stop, expected DONE alone", what, value));
        clear_status(ST_DONE);
        calm();
        u_monitor.stopped();
        outcome = {outcome, $sformatf(" %0d taken", position)};
      end else begin
        if (value[2:0] !== 3'b010)
          fail($sformatf("%s: STATUS %h, expected REFUSED and neither BUSY nor ABORTED", what, value));
        expect_reg(REG_CTRL, 32'h0, '1, " after a start refused after rst_n");
        edges(START_WINDOW);
        expect_reg(REG_STATUS, ST_REFUSED, ST_BUSY | ST_REFUSED | ST_ABORTED, " after a start refused after rst_n");
        clear_status(ST_REFUSED);
        outcome = {outcome, $sformatf(" %0d refused", position)};
      end
    end
    $display("matrix start after a pulse of rst_n, edges counted from the rise:%s", outcome);
  endtask

  task automatic run_rst();
    logic [31:0] value;
    longint fall_idle;
    int s;
    load_case("rst");
    for (s = 0; s < segment_count(); s++) begin
      int tag = int'(seg(s, SEG_TAG));
      int first = int'(seg(s, SEG_FIRST));
      if (tag == 0) begin
        run_segment(s);
        continue;
      end
      if (tag == 2)
        continue;
      if (tag == 5) begin
        start_near_reset(s);
        if (int'(seg(s, SEG_MODE)) == MODE_MATRIX)
          start_after_rise(s);
        continue;
      end
      configure(s);
      expect_mode(s);
      set_ready(READY_ALWAYS);
      u_monitor.clear_stats();
      offer(s, int'(seg(s, SEG_COUNT)));
      start(int'(seg(s, SEG_MODE)));
      wait_accepted(tag == 1 ? 150 : tag == 3 ? 80 : 20, "rst_n");
      if (tag == 1) begin
        // matrix: a long reset with OUT_SHIFT and a refused start written during it
        longint fall;
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        fall = longint'(cycle);
        u_source.restart(int'(seg(s + 1, SEG_FIRST)), int'(seg(s + 1, SEG_COUNT)));
        fork
          offer_after_fall(fall, int'(seg(s + 1, SEG_FIRST)), int'(seg(s + 1, SEG_COUNT)));
        join_none
        write_reg(REG_OUT_SHIFT, seg(s + 1, SEG_SHIFT));
        read_status(value);
        if (value[0])
          fail($sformatf("STATUS.BUSY is 1 while rst_n is low (STATUS %h)", value));
        write_reg(REG_IRQ_EN, ST_REFUSED);
        refused_write(32'h1, 32'h0, "matrix start while rst_n is low");
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        // an AXI4-Lite write and an s_axis offer in the first cycle after the reset
        write_reg(REG_IRQ_EN, ST_ABORTED);
        edges(30);
        if (u_source.accepted != 0)
          fail("rst_n: a beat was accepted after the matrix run was aborted");
        if (!irq)
          fail("rst_n: irq low with STATUS.ABORTED enabled");
        read_status(value);
        if (value[2:0] !== 3'b100)
          fail($sformatf("rst_n during a matrix run: STATUS %h, expected ABORTED and not BUSY", value));
        clear_status(ST_ABORTED);
        write_reg(REG_IRQ_EN, 0);
        expect_reg(REG_CTRL, 32'h0, '1, " after rst_n in matrix mode");
        expect_reg(REG_MX_SHAPE, seg(s, SEG_SHAPE), '1, " kept through rst_n");
        expect_reg(REG_MX_WEIGHT, seg(s, SEG_WEIGHT), '1, " kept through rst_n");
        expect_reg(REG_OUT_SHIFT, seg(s + 1, SEG_SHIFT), '1, " written during rst_n");
        // the host starts again, and the job begins at n = 0 with the new OUT_SHIFT
        expect_mode(s + 1);
        u_monitor.clear_stats();
        start(MODE_MATRIX);
        wait_accepted(int'(seg(s + 1, SEG_COUNT)), "rst_n restart");
        stop(MODE_MATRIX);
        finish_stopped(s + 1, "rst_n restart");
      end else begin
        // loop program or load: a short pulse aborts it
        longint fall;
        pulse_rst(tag == 3 ? 2 : 3, fall);
        offer_after_fall(fall, source_index, first + int'(seg(s, SEG_COUNT)) - source_index);
        read_status(value);
        edges(60);
        if (u_source.accepted != 0)
          fail("rst_n: a beat was accepted after an aborted loop or load");
        expect_reg(REG_CTRL, 32'(int'(seg(s, SEG_MODE)) << 1), '1, " (ENABLE cleared by rst_n)");
        read_status(value);
        if (value[2:0] !== 3'b100)
          fail($sformatf("rst_n abort: STATUS %h, expected ABORTED and not BUSY", value));
        clear_status(ST_ABORTED | ST_DONE);
        calm();
        u_source.stop_offer();
        $display("rst_n: mode %0d aborted by a %0d-cycle pulse", seg(s, SEG_MODE), tag == 3 ? 2 : 3);
      end
    end
    // a reset while idle aborts nothing
    pulse_rst(2, fall_idle);
    edges(10);
    read_status(value);
    if (value[2])
      fail("rst_n while idle set STATUS.ABORTED");
  endtask

  // RUN: AXIL_RST_N ALONE
  task automatic run_axil_rst();
    logic [31:0] value;
    load_case("axil_rst");
    for (int s = 0; s < segment_count(); s++) begin
      int tag = int'(seg(s, SEG_TAG));
      int mode = int'(seg(s, SEG_MODE));
      longint asserted;
      if (tag == 0) begin
        run_segment(s);
        continue;
      end
      if (tag >= 3) begin
        stop_window(s);
        continue;
      end
      configure(s);
      write_reg(REG_IRQ_EN, ST_DONE);
      expect_mode(s);
      set_ready(READY_ALWAYS);
      u_monitor.clear_stats();
      offer(s, int'(seg(s, SEG_COUNT)));
      start(mode);
      wait_accepted(tag == 1 ? 100 : 60, "axil_rst_n");
      @(posedge axil_clk);
      #(period_ns / 4.0);
      axil_rst_n = 1'b0;
      asserted = longint'(cycle);
      u_axil.drop_all();
      u_monitor.stopping(asserted + STOP_WINDOW);
      repeat (3) @(posedge axil_clk);
      #(period_ns / 4.0);
      axil_rst_n = 1'b1;
      // an AXI4-Lite read in the first cycle after the reset
      expect_reg(REG_CTRL, 0, '1, " after axil_rst_n");
      // BUSY and DONE follow the drain, which goes on
      foreach (REGS[i])
        expect_reg(REGS[i], REGS[i] == REG_ID ? ID_VALUE : 0, REGS[i] == REG_STATUS ? 32'h0E : '1,
                   " after axil_rst_n");
      wait_drained("axil_rst_n");
      if (u_source.accepted == int'(seg(s, SEG_COUNT)))
        fail("axil_rst_n: every beat was accepted, the stop came too late to test");
      calm();
      u_source.stop_offer();
      wait_not_busy("axil_rst_n");
      read_status(value);
      if (!value[4])
        fail($sformatf("axil_rst_n: STATUS.DONE not set after the drain (STATUS %h)", value));
      if (irq)
        fail("axil_rst_n: irq high with IRQ_EN back at its reset value");
      clear_status(ST_DONE);
      calm();
      u_monitor.stopped();
      $display("axil_rst_n: %0d beats accepted before the stop, all given their outputs", u_source.accepted);
    end
  endtask

  // STOP WINDOW
  // Tags 3 to 6: the segment's only beat is accepted at edge e + 1, where e is the edge that accepts
  // the write of ENABLE = 0 (tags 3 and 5) or the first axil_clk edge after axil_rst_n falls (tags 4
  // and 6). Tags 3 and 4 stop after 100 cycles without a beat, and tags 5 and 6 meet loop step 0,
  // with the beat waiting from the start on. A start without beats gives the edge of step 0 first.
  localparam int STOP_IDLE = 100;

  task automatic stop_window(int s);
    int tag = int'(seg(s, SEG_TAG));
    int mode = int'(seg(s, SEG_MODE));
    int first = int'(seg(s, SEG_FIRST));
    bit by_reset = tag == 4 || tag == 6;
    bit at_step0 = tag >= 5;
    string how = "a write";
    string what;
    longint stop_edge;
    longint quiet_until;
    int waited = 0;
    if (by_reset)
      how = "axil_rst_n";
    if (at_step0)
      how = {how, " at step 0"};
    what = $sformatf("%s segment %0d (stop by %s)", case_name, s, how);
    configure(s);
    expect_mode(s);
    set_ready(READY_ALWAYS);
    u_monitor.clear_stats();
    measure_write_latency();

    // EDGE OF THE STOP
    offer(s, 0);
    start(mode);
    while (!u_monitor.t0_known) begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT)
        fail($sformatf("%s: s_axis_tready never rose", what));
    end
    if (at_step0) begin
      longint step0 = u_monitor.t0 - u_monitor.start_cycle;
      stop(mode);
      wait_not_busy(what);
      clear_status(ST_DONE);
      calm();
      u_monitor.stopped();
      offer(s, 1);
      start(mode);
      stop_edge = u_axil.write_accept_cycle + step0 - 1;
    end else begin
      stop_edge = u_monitor.t0 + STOP_IDLE;
      while (!is_axil_edge(stop_edge) || (stop_edge + 1 - u_monitor.t0) % u_monitor.ii != 0) begin
        if (++stop_edge > u_monitor.t0 + STOP_IDLE + 2 * u_monitor.ii)
          fail($sformatf("%s: no axil_clk edge comes right before a starting step", what));
      end
    end

    // STOP AND BEAT
    // A stop write at step 0 has few edges to spare after the start write, and start already
    // returns at a falling edge, so no further one is waited for.
    if (!at_step0)
      calm();
    if (!by_reset && stop_edge - write_latency <= longint'(cycle))
      fail($sformatf("%s: a write with latency %0d issued after edge %0d cannot be accepted at edge %0d", what,
                     write_latency, cycle, stop_edge));
    u_monitor.stopping(longint'(1) << 40);
    if (by_reset) begin
      before_edge(stop_edge);
      axil_rst_n = 1'b0;
      u_axil.drop_all();
      if (!at_step0)
        u_source.set_limit(first + 1);
      u_monitor.stopping(stop_edge + STOP_WINDOW);
      repeat (3) @(posedge axil_clk);
      #(period_ns / 4.0);
      axil_rst_n = 1'b1;
    end else begin
      fork
        timed_write(REG_CTRL, 32'(mode << 1), stop_edge, what);
        begin
          before_edge(stop_edge);
          if (!at_step0)
            u_source.set_limit(first + 1);
        end
      join
      calm();
      u_monitor.stopping(stop_edge + STOP_WINDOW);
    end
    while (longint'(cycle) <= stop_edge + 1)
      @(negedge clk);
    if (u_source.accepted != 1 || u_source.last_cycle != stop_edge + 1)
      fail($sformatf("%s: %0d beats, the last at edge %0d, expected one at edge %0d", what, u_source.accepted,
                     u_source.last_cycle, stop_edge + 1));
    if (at_step0 && u_monitor.t0 != stop_edge + 1)
      fail($sformatf("%s: step 0 at edge %0d, the beat at edge %0d", what, u_monitor.t0, stop_edge + 1));

    // DRAIN
    // A loop iteration drains until age 63, and a matrix beat until its output has left.
    quiet_until = stop_edge + 1 + (mode == MODE_LOOP ? 63 : u_monitor.latency);
    wait_done_after(quiet_until, what);
    finish_stopped(s, what);
    $display("%s: stop at edge %0d, beat at edge %0d, its output and then DONE (first read at edge %0d)", what,
             stop_edge, stop_edge + 1, done_seen);
  endtask

  // RUN: AXI4-LITE
  task automatic check_irq(logic [31:0] enables, string what);
    logic [31:0] value;
    read_status(value);
    edges(IRQ_WINDOW + 2);
    if (irq !== |(value & enables & 32'h1E))
      fail($sformatf("%s: irq %b with STATUS %h and IRQ_EN %h", what, irq, value, enables));
  endtask

  task automatic refused_write(logic [31:0] data, logic [31:0] ctrl_before, string what);
    logic [31:0] value;
    longint accepted;
    write_reg(REG_CTRL, data);
    accepted = u_axil.write_accept_cycle;
    edges(IRQ_WINDOW + 1);
    if (!irq || irq_high_since > accepted + IRQ_WINDOW + 1)
      fail($sformatf("%s: irq not high within two axil_clk cycles of the refused write at edge %0d", what,
                     accepted));
    expect_reg(REG_CTRL, ctrl_before, '1, $sformatf(" after a refused write (%s)", what));
    read_status(value);
    if (!value[1])
      fail($sformatf("%s: STATUS.REFUSED not set (STATUS %h)", what, value));
    clear_status(ST_REFUSED);
    accepted = u_axil.write_accept_cycle;
    edges(IRQ_WINDOW + 1);
    if (irq || irq_low_since > accepted + IRQ_WINDOW + 1)
      fail($sformatf("%s: irq not low within two axil_clk cycles of clearing REFUSED at edge %0d", what,
                     accepted));
  endtask

  task automatic run_axil();
    logic [31:0] value;
    logic [1:0] resp;
    int s;
    int seen_read [int];
    int seen_clear [int];
    bit read_low;
    bit read_high;
    load_case("axil");

    // RESET VALUES, MASKS AND BYTE STROBES
    foreach (REGS[i])
      expect_reg(REGS[i], REGS[i] == REG_ID ? ID_VALUE : 0, '1, " at reset");
    foreach (REGS[i]) begin
      if (REGS[i] == REG_STATUS || REGS[i] == REG_ID)
        continue;
      write_reg(REGS[i], REGS[i] == REG_CTRL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
      expect_reg(REGS[i], REGS[i] == REG_CTRL ? 32'h6 : MASKS[i], '1, " after writing ones");
      write_reg(REGS[i], 32'h5A5A_5A5A & ~32'h1);
      expect_reg(REGS[i], 32'h5A5A_5A5A & ~32'h1 & MASKS[i], '1, " after writing 5A5A5A5A");
      write_reg(REGS[i], 0);
      for (int lane = 0; lane < 4; lane++) begin
        write_reg(REGS[i], 32'hA5A5_A5A4, 4'(1 << lane));
        expect_reg(REGS[i], 32'hA5A5_A5A4 & MASKS[i] & (32'hFF << (8 * lane)), '1,
                   $sformatf(" after writing with wstrb %b", 4'(1 << lane)));
        write_reg(REGS[i], 0);
      end
    end
    // address bits [1:0] are ignored
    write_reg(REG_MX_WEIGHT | 8'h3, 32'h123);
    expect_reg(REG_MX_WEIGHT | 8'h2, 32'h123);
    write_reg(REG_MX_WEIGHT, 0);
    // SLVERR above the register file
    foreach (REGS[i])
      write_reg(REGS[i], REGS[i] == REG_CTRL ? 32'h4 : 32'h0101_0102 & MASKS[i]);
    for (int addr = 'h28; addr <= 'hFC; addr += 'h14) begin
      u_axil.read(8'(addr), value, resp);
      if (resp !== 2'b10 || value !== 0)
        fail($sformatf("read of 0x%02h: response %b data %h, expected SLVERR and 0", addr, resp, value));
      u_axil.write(8'(addr), 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== 2'b10)
        fail($sformatf("write to 0x%02h: response %b, expected SLVERR", addr, resp));
    end
    u_axil.read(8'hFC, value, resp);
    if (resp !== 2'b10 || value !== 0)
      fail($sformatf("read of 0xFC: response %b data %h, expected SLVERR and 0", resp, value));
    foreach (REGS[i])
      expect_reg(REGS[i], REGS[i] == REG_CTRL ? 32'h4 : REGS[i] == REG_ID ? ID_VALUE :
                 REGS[i] == REG_STATUS ? 0 : 32'h0101_0102 & MASKS[i], '1, " after SLVERR accesses");
    // writes to ID and BUSY are ignored with OKAY
    write_reg(REG_ID, 0);
    expect_reg(REG_ID, ID_VALUE);
    write_reg(REG_STATUS, ST_BUSY);
    expect_reg(REG_STATUS, 0);
    foreach (REGS[i])
      if (REGS[i] != REG_STATUS && REGS[i] != REG_ID)
        write_reg(REGS[i], 0);

    // A READ AND A WRITE ACCEPTED AT ONE EDGE
    write_reg(REG_OUT_SHIFT, 5);
    begin
      bit same = 0;
      for (int attempt = 0; attempt < 4 && !same; attempt++) begin
        logic [31:0] old_value;
        logic [1:0] read_resp;
        logic [1:0] write_resp;
        write_reg(REG_OUT_SHIFT, 5);
        edges(attempt);
        fork
          u_axil.write(REG_OUT_SHIFT, 32'h11, 4'hF, write_resp);
          u_axil.read(REG_OUT_SHIFT, old_value, read_resp);
        join
        same = u_axil.write_accept_cycle == u_axil.read_accept_cycle;
        if (read_resp !== 2'b00 || write_resp !== 2'b00)
          fail($sformatf("read and write of OUT_SHIFT at one time: responses %b and %b, expected OKAY",
                         read_resp, write_resp));
        if (same && old_value !== 5)
          fail($sformatf("read and write of OUT_SHIFT at edge %0d: read %h, expected the old value 5",
                         u_axil.read_accept_cycle, old_value));
      end
      if (!same)
        fail("no read and write were accepted at the same edge in four attempts, the rule cannot be checked");
      expect_reg(REG_OUT_SHIFT, 32'h11);
    end

    // W1C AND IRQ
    write_reg(REG_IRQ_EN, ST_REFUSED);
    refused_write(32'h7, 0, "MODE 3 while idle");
    write_reg(REG_CTRL, 32'h7);
    write_reg(REG_IRQ_EN, 0);
    check_irq(0, "REFUSED with its enable off");
    write_reg(REG_STATUS, 32'h1C);
    expect_reg(REG_STATUS, ST_REFUSED, '1, " after W1C of other bits");
    write_reg(REG_STATUS, 0);
    expect_reg(REG_STATUS, ST_REFUSED, '1, " after writing 0");
    write_reg(REG_IRQ_EN, ST_REFUSED);
    check_irq(ST_REFUSED, "REFUSED with its enable on");
    clear_status(ST_REFUSED);
    check_irq(ST_REFUSED, "after W1C of REFUSED");
    write_reg(REG_CTRL, 32'h6);
    expect_reg(REG_CTRL, 32'h6, '1, " after writing MODE 3 with ENABLE 0");
    write_reg(REG_CTRL, 0);
    write_reg(REG_LOAD_CFG, 32'h30);
    refused_write(32'h5, 0, "load with target 3");
    write_reg(REG_LOAD_CFG, 0);

    // LOADS OF THE WEIGHTS
    for (s = 0; s < segment_count() && seg(s, SEG_MODE) == MODE_LOAD; s++)
      run_load(s);

    // CONFIGURATION WRITES WHILE RUNNING
    // The source holds back in the middle of the second job while MX_SHAPE, MX_WEIGHT and OUT_SHIFT
    // take the values of the next segment. The outputs are still those of the values at the start.
    configure(s);
    expect_mode(s);
    set_ready(READY_ALWAYS);
    u_monitor.clear_stats();
    offer(s, 20);
    start(MODE_MATRIX);
    wait_accepted(20, "configuration writes while running");
    write_reg(REG_MX_SHAPE, seg(s + 1, SEG_SHAPE));
    write_reg(REG_MX_WEIGHT, seg(s + 1, SEG_WEIGHT));
    write_reg(REG_OUT_SHIFT, seg(s + 1, SEG_SHIFT));
    expect_reg(REG_MX_SHAPE, seg(s + 1, SEG_SHAPE), '1, " written while running");
    expect_reg(REG_MX_WEIGHT, seg(s + 1, SEG_WEIGHT), '1, " written while running");
    expect_reg(REG_OUT_SHIFT, seg(s + 1, SEG_SHIFT), '1, " written while running");
    edges(8);
    calm();
    u_source.set_limit(int'(seg(s, SEG_FIRST) + seg(s, SEG_COUNT)));
    wait_accepted(int'(seg(s, SEG_COUNT)), "configuration writes while running");
    stop(MODE_MATRIX);
    finish_stopped(s, "configuration writes while running");
    s++;

    // The next start takes the values written during the previous run.
    expect_mode(s);
    u_monitor.clear_stats();
    offer(s, int'(seg(s, SEG_COUNT)));
    start(MODE_MATRIX);
    wait_accepted(int'(seg(s, SEG_COUNT)), "start after configuration writes");
    stop(MODE_MATRIX);
    finish_stopped(s, "start after configuration writes");
    s++;

    // SET WINS OVER W1C: TLAST_ERROR from single beats, swept against a read and a W1C
    configure(s);
    expect_mode(s);
    set_ready(READY_ALWAYS);
    u_monitor.clear_stats();
    offer(s, 0);
    start(MODE_MATRIX);
    write_reg(REG_IRQ_EN, ST_TLAST_ERROR);
    for (int trial = 0; trial < 24; trial++) begin
      bit clear = trial % 2;
      int shift = trial / 2 - 4;
      longint beat_edge;
      longint op_edge;
      longint accept_edge;
      logic [31:0] seen;
      clear_status(ST_TLAST_ERROR);
      edges(IRQ_WINDOW + 2);
      if (irq)
        fail("TLAST_ERROR sweep: irq high after clearing");
      calm();
      beat_edge = longint'(cycle) + 12;
      if (!is_axil_edge(beat_edge))
        beat_edge++;
      op_edge = beat_edge + 2 * shift;
      fork
        begin
          before_edge(beat_edge - 1);
          u_source.set_limit(source_index + 1);
          before_edge(beat_edge);
          before_edge(beat_edge + 1);
          if (u_source.last_cycle != beat_edge)
            fail($sformatf("TLAST_ERROR sweep: beat accepted at edge %0d, expected %0d", u_source.last_cycle,
                           beat_edge));
          if (!clear) begin
            before_edge(beat_edge + IRQ_WINDOW + 1);
            if (!irq)
              fail($sformatf("TLAST_ERROR at edge %0d: irq not high by edge %0d", beat_edge,
                             beat_edge + IRQ_WINDOW));
          end
        end
        begin
          before_edge(op_edge - 2);
          if (clear) begin
            write_reg(REG_STATUS, ST_TLAST_ERROR);
            accept_edge = u_axil.write_accept_cycle;
          end else begin
            read_status(seen);
            accept_edge = u_axil.read_accept_cycle;
          end
        end
      join
      edges(IRQ_WINDOW + 4);
      if (clear) begin
        read_status(seen);
        seen_clear[int'(accept_edge - beat_edge)] = int'(seen[3]);
      end else begin
        seen_read[int'(accept_edge - beat_edge)] = int'(seen[3]);
        if (seen[3])
          read_high = 1;
        else
          read_low = 1;
      end
    end
    if (!(read_low && read_high))
      fail("TLAST_ERROR sweep: the reads did not straddle the setting of the bit, the rule cannot be checked");
    foreach (seen_clear[offset]) begin
      if (seen_read.exists(offset) && seen_clear[offset] == seen_read[offset])
        fail($sformatf("W1C of TLAST_ERROR accepted %0d edges after its event: bit ends %0d, a read there saw %0d",
                       offset, seen_clear[offset], seen_read[offset]));
    end
    foreach (seen_read[offset])
      $display("TLAST_ERROR sweep: edge %0d after the beat, read %0d, after W1C %0s", offset, seen_read[offset],
               seen_clear.exists(offset) ? $sformatf("%0d", seen_clear[offset]) : "-");
    stop(MODE_MATRIX);
    wait_drained("TLAST_ERROR sweep");
    wait_not_busy("TLAST_ERROR sweep");
    clear_status(ST_DONE | ST_TLAST_ERROR);
    calm();
    u_monitor.stopped();
    s++;

    // REFUSED COMMANDS WHILE RUNNING AND WHILE DRAINING
    configure(s);
    expect_mode(s);
    set_ready(READY_ALWAYS);
    u_monitor.clear_stats();
    offer(s, 16);
    write_reg(REG_IRQ_EN, ST_REFUSED | ST_DONE);
    start(MODE_MATRIX);
    wait_accepted(16, "refused commands");
    refused_write(32'h3, 32'h1, "loop start while the matrix runs");
    refused_write(32'h5, 32'h1, "load start while the matrix runs");
    write_reg(REG_CTRL, 32'h1);
    expect_reg(REG_CTRL, 32'h1);
    read_status(value);
    if (value[1])
      fail("ENABLE = 1 with the running MODE set STATUS.REFUSED");
    calm();
    u_sink.force_low();
    u_source.set_limit(int'(seg(s, SEG_FIRST)) + 48);
    wait_accepted(30, "refused commands");
    stop(MODE_MATRIX);
    read_status(value);
    if (!value[0])
      fail($sformatf("draining with m_axis_tready low: STATUS.BUSY is 0 (STATUS %h)", value));
    refused_write(32'h1, 32'h0, "matrix start while draining");
    refused_write(32'h5, 32'h0, "load start while draining");
    calm();
    u_sink.force_high();
    wait_drained("refused commands");
    wait_not_busy("refused commands");
    check_irq(ST_REFUSED | ST_DONE, "DONE after the drain");
    read_status(value);
    if (!value[4])
      fail("STATUS.DONE not set after the drain");
    clear_status(ST_DONE);
    check_irq(ST_REFUSED | ST_DONE, "after W1C of DONE");
    calm();
    u_monitor.stopped();
    if (u_monitor.outputs != u_source.accepted)
      fail($sformatf("refused commands: %0d outputs for %0d beats", u_monitor.outputs, u_source.accepted));
  endtask

  // RUN: LOAD MODE
  // Tag 2: the last beat is accepted at the edge after the one that accepts the write of ENABLE = 0.
  // rst_n then falls in the middle of the cycle that ends 1 to 6 edges after that beat, and in the
  // last trial not at all. A load that sets DONE has written its last word, so the next segment
  // reads every word back after each DONE. A load that is aborted instead is loaded again.
  task automatic load_stop_window(int s);
    int first = int'(seg(s, SEG_FIRST));
    int count = int'(seg(s, SEG_COUNT));
    string outcome = "";
    for (int delay = 1; delay <= 7; delay++) begin
      string what;
      bit with_reset = delay < 7;
      longint stop_edge;
      logic [31:0] value;
      what = $sformatf("%s segment %0d (load, last beat after the stop, rst_n %0d edges later)", case_name, s, delay);
      if (!with_reset)
        what = $sformatf("%s segment %0d (load, last beat after the stop)", case_name, s);
      configure(s);
      expect_mode(s);
      measure_write_latency();
      offer(s, count - 1);
      start(MODE_LOAD);
      wait_accepted(count - 1, what);

      // STOP, LAST BEAT AND RESET
      calm();
      stop_edge = longint'(cycle) + write_latency + 4;
      if (!is_axil_edge(stop_edge))
        stop_edge++;
      u_monitor.stopping(longint'(1) << 40);
      fork
        timed_write(REG_CTRL, 32'(MODE_LOAD << 1), stop_edge, what);
        begin
          before_edge(stop_edge);
          u_source.set_limit(first + count);
          if (with_reset) begin
            before_edge(stop_edge + 1 + delay);
            rst_n = 1'b0;
            edges(3);
            #(period_ns / 4.0);
            rst_n = 1'b1;
          end
        end
      join
      calm();
      u_monitor.stopping(stop_edge + STOP_WINDOW);
      while (longint'(cycle) <= stop_edge + 1)
        @(negedge clk);
      if (u_source.accepted != count || u_source.last_cycle != stop_edge + 1)
        fail($sformatf("%s: %0d of %0d beats, the last at edge %0d, expected it at edge %0d", what,
                       u_source.accepted, count, u_source.last_cycle, stop_edge + 1));

      // OUTCOME
      wait_not_busy(what);
      edges(10);
      read_status(value);
      if (value[3] || value[1] || !(value[4] || with_reset && value[2]) || !with_reset && value[2])
        fail($sformatf("%s: STATUS %h, expected DONE, or ABORTED after rst_n", what, value));
      clear_status(ST_DONE | ST_ABORTED);
      expect_reg(REG_CTRL, 32'(MODE_LOAD << 1), '1, " after the load");
      calm();
      u_monitor.stopped();
      outcome = {outcome, " "};
      if (!with_reset)
        outcome = {outcome, "-"};
      if (value[4])
        outcome = {outcome, "D"};
      if (value[2])
        outcome = {outcome, "A"};
      if (value[4]) begin
        $display("%s: STATUS %h, every word read back", what, value);
        run_segment(s + 1);
      end
    end
    $display("load stopped with its last beat after the stop, rst_n 1 to 6 edges later and not at all (D DONE, A ABORTED):%s",
             outcome);
  endtask

  // Tag 1: a long load, during which starts of other modes are refused.
  task automatic run_load_mode();
    logic [31:0] value;
    load_case("load");
    for (int s = 0; s < segment_count(); s++) begin
      if (seg(s, SEG_TAG) == 2) begin
        load_stop_window(s);
        continue;
      end
      if (seg(s, SEG_TAG) != 1) begin
        run_segment(s);
        continue;
      end
      configure(s);
      expect_mode(s);
      offer(s, int'(seg(s, SEG_COUNT)));
      write_reg(REG_IRQ_EN, ST_REFUSED);
      start(MODE_LOAD);
      wait_accepted(20, "load");
      refused_write(32'h1, 32'h5, "matrix start during a load");
      refused_write(32'h3, 32'h5, "loop start during a load");
      refused_write(32'h5, 32'h5, "load start during a load");
      write_reg(REG_IRQ_EN, 0);
      wait_accepted(int'(seg(s, SEG_COUNT)), "load");
      wait_not_busy("load");
      read_status(value);
      if (!value[4])
        fail($sformatf("load: STATUS.DONE not set (STATUS %h)", value));
      clear_status(ST_DONE);
      expect_reg(REG_CTRL, 32'h4, '1, " after the load");
      calm();
      u_monitor.stopped();
    end
  endtask

  // MAIN
  initial begin
    string test;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test))
      fail("no +test=NAME given");
    repeat (8) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "loop_filter": run_loop_filter();
      "loop_bank": run_loop_bank();
      "rst": run_rst();
      "axil_rst": run_axil_rst();
      "axil": run_axil();
      "load": run_load_mode();
      // every other run is its case table in order, and an unknown name finds no table and fails
      default: begin
        load_case(test);
        run_all(0, segment_count() - 1);
      end
    endcase
    edges(20);
    if (!failed) begin
      $display("run %s: %0d outputs checked, %0d cycles", test, u_monitor.total_outputs, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
