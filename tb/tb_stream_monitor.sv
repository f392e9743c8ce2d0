// Stream checks of the testbench: credit rule, output rule, fixed latency and scoreboard.
module tb_stream_monitor
  import otoro_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [63:0]   cycle,
  input  logic          s_tvalid,
  input  logic          s_tready,
  input  logic          m_tvalid,
  input  logic          m_tready,
  input  logic          m_tlast,
  input  logic [127:0]  m_tdata,
  input  int            beat_index
);

  typedef struct {
    logic [127:0] data;
    logic last;
    longint taken;
    longint due;
    int index;
  } pending_t;

  localparam int PH_IDLE = 0;
  localparam int PH_STARTING = 1;
  localparam int PH_RUNNING = 2;
  localparam int PH_STOPPING = 3;

  // CONFIGURATION, written only by the tasks below
  int mode;
  int vectors;
  int passes;
  int latency;
  int credits;
  int ii;
  int load_beats;
  int phase;
  longint start_cycle;
  longint deadline;

  // STATE
  pending_t queue[$];
  int n;
  longint t0;
  int accepted_last;
  int out_total;
  int out_before_last;
  int loaded;
  longint last_out_cycle;
  logic ready_history [64];
  longint reset_fall;     // first edge after the latest fall of rst_n
  bit t0_known;

  // STATISTICS
  int lat_count;
  int lat_min;
  int lat_max;
  int any_min;
  int any_max;
  int beats_in;
  int emitting_in;
  longint first_in;
  longint last_in;
  int outputs;
  int total_outputs;
  int full_open_edges;    // matrix credits used up, next beat in an earlier pass, no beat taken at the last edge
  bit taken_before;

  initial begin
    mode = MODE_NONE;
    vectors = 1;
    passes = 1;
    latency = 19;
    credits = 21;
    ii = 1;
    load_beats = 0;
    phase = PH_IDLE;
    start_cycle = 0;
    deadline = 0;
    foreach (ready_history[i]) ready_history[i] = 1'b0;
    reset_fall = -100;
    t0_known = 0;
    total_outputs = 0;
    full_open_edges = 0;
    taken_before = 0;
    flush();
    clear_stats();
  end

  function automatic void flush();
    queue.delete();
    n = 0;
    t0 = 0;
    accepted_last = 0;
    out_total = 0;
    out_before_last = 0;
    loaded = 0;
    last_out_cycle = -1;
  endfunction

  function automatic void clear_stats();
    lat_count = 0;
    lat_min = 1 << 30;
    lat_max = -1;
    any_min = 1 << 30;
    any_max = -1;
    beats_in = 0;
    emitting_in = 0;
    first_in = -1;
    last_in = -1;
    outputs = 0;
  endfunction

  function automatic bit last_pass();
    return n / vectors == passes - 1;
  endfunction

  // s_axis_tready by the credit rule, or by the load rule
  function automatic bit ready_rule(longint edge_now);
    int queued = accepted_last - out_before_last;
    case (mode)
      MODE_MATRIX: return !last_pass() || queued < credits;
      MODE_LOOP: return (edge_now - t0) % ii == 0 && queued < credits;
      MODE_LOAD: return loaded < load_beats;
      default: return 0;
    endcase
  endfunction

  function automatic string where_credit();
    return $sformatf("A(t)=%0d D(t)=%0d credits=%0d", accepted_last, out_before_last, credits);
  endfunction

  // rst_n empties the pipeline and the output FIFO
  always @(negedge rst_n) begin
    reset_fall = longint'(cycle);
    flush();
    phase = PH_IDLE;
  end

  always @(posedge clk) begin
    longint now;
    bit in_hs;
    bit out_hs;
    bit rule;
    now = longint'(cycle);
    ready_history[now % 64] = m_tready;
    in_hs = s_tvalid && s_tready;
    out_hs = m_tvalid && m_tready;

    // The stream logic takes rst_n at the third edge after the fall, so the ports are judged from
    // the fourth edge on, whatever the level of rst_n by then. A beat taken at one of the first
    // three edges is lost with the traffic in flight.
    if (now - reset_fall < 3) begin
      taken_before = 0;
    end else if (!rst_n) begin
      if (now > 2 && s_tready)
        fail($sformatf("edge %0d: s_axis_tready high while rst_n is low (fall before edge %0d)", now, reset_fall));
      if (now > 2 && m_tvalid)
        fail($sformatf("edge %0d: m_axis_tvalid high while rst_n is low (fall before edge %0d)", now, reset_fall));
    end else begin
      // CREDIT RULE
      rule = ready_rule(now);
      case (phase)
        PH_STARTING: begin
          if (s_tready) begin
            if (mode != MODE_LOOP && !rule)
              fail($sformatf("edge %0d: s_axis_tready rose against the credit rule (%s)", now, where_credit()));
            phase = PH_RUNNING;
            t0 = now;
            t0_known = 1;
          end else if (now > deadline) begin
            fail($sformatf("edge %0d: s_axis_tready did not rise by edge %0d after the start at edge %0d",
                           now, deadline, start_cycle));
          end
        end
        PH_RUNNING: begin
          if (mode == MODE_MATRIX && !last_pass() && !taken_before && accepted_last - out_before_last >= credits)
            full_open_edges++;
          if (s_tready !== rule)
            fail($sformatf("edge %0d: s_axis_tready is %b, expected %b (%s, n=%0d, step offset %0d)", now,
                           s_tready, rule, where_credit(), n, mode == MODE_LOOP ? (now - t0) % ii : 0));
        end
        PH_STOPPING: begin
          // a stop written before the first step: step 0 is the first edge with s_axis_tready high
          if (s_tready && !t0_known) begin
            t0 = now;
            t0_known = 1;
            rule = ready_rule(now);
          end
          if (s_tready && !rule)
            fail($sformatf("edge %0d: s_axis_tready high against the credit rule while stopping (%s)",
                           now, where_credit()));
          if (s_tready && now > deadline)
            fail($sformatf("edge %0d: s_axis_tready still high after the stop, due low from edge %0d",
                           now, deadline + 1));
        end
        default: begin
          if (s_tready)
            fail($sformatf("edge %0d: s_axis_tready high while no operation runs", now));
        end
      endcase

      // OUTPUT RULE AND SCOREBOARD
      if (m_tvalid) begin
        if (queue.size() == 0)
          fail($sformatf("edge %0d: m_axis_tvalid high, but no output is expected (tdata %h)", now, m_tdata));
        if (queue[0].due > now)
          fail($sformatf("edge %0d: output of entry %0d shown before its due edge %0d (accepted at edge %0d)",
                         now, queue[0].index, queue[0].due, queue[0].taken));
        if (m_tdata !== queue[0].data || m_tlast !== queue[0].last)
          fail($sformatf("edge %0d: output of entry %0d (accepted at edge %0d):\n  expected tlast %b tdata %h\n  seen     tlast %b tdata %h",
                         now, queue[0].index, queue[0].taken, queue[0].last, queue[0].data, m_tlast, m_tdata));
      end else if (m_tready && queue.size() > 0 && queue[0].due <= now) begin
        fail($sformatf("edge %0d: output of entry %0d (accepted at edge %0d, due at edge %0d) did not leave with m_axis_tready high",
                       now, queue[0].index, queue[0].taken, queue[0].due));
      end
      if (out_hs) begin
        int lat;
        bit clean;
        lat = int'(now - queue[0].taken);
        clean = last_out_cycle < queue[0].due && ready_history[queue[0].due % 64];
        if (clean) begin
          if (lat != latency)
            fail($sformatf("edge %0d: latency %0d of entry %0d, expected %0d", now, lat, queue[0].index, latency));
          lat_count++;
          if (lat < lat_min)
            lat_min = lat;
          if (lat > lat_max)
            lat_max = lat;
        end
        if (lat < any_min)
          any_min = lat;
        if (lat > any_max)
          any_max = lat;
        void'(queue.pop_front());
        last_out_cycle = now;
        outputs++;
        total_outputs++;
      end

      // INPUT
      if (in_hs) begin
        bit emit;
        if (phase == PH_IDLE)
          fail($sformatf("edge %0d: beat accepted while no operation runs", now));
        emit = emits(beat_index);
        beats_in++;
        if (first_in < 0)
          first_in = now;
        last_in = now;
        case (mode)
          MODE_MATRIX: begin
            if (emit != last_pass())
              fail($sformatf("case table: entry %0d sends %b but job position %0d is %0sin the last pass",
                             beat_index, emit, n, last_pass() ? "" : "not "));
            if (emit) begin
              queue.push_back('{expected[beat_index][127:0], expected[beat_index][128], now, now + latency,
                                beat_index});
              accepted_last++;
              emitting_in++;
            end
            n = (n + 1) % (vectors * passes);
          end
          MODE_LOOP: begin
            if (!emit)
              fail($sformatf("case table: loop entry %0d has no expected output", beat_index));
            queue.push_back('{expected[beat_index][127:0], expected[beat_index][128], now, now + latency,
                              beat_index});
            accepted_last++;
            emitting_in++;
          end
          MODE_LOAD: loaded++;
          default: fail($sformatf("edge %0d: beat accepted in no mode", now));
        endcase
      end
      out_before_last = out_total;
      out_total += int'(out_hs);
      taken_before = in_hs;
    end
  end

  // TASKS
  // Call these away from the rising edge of clk.

  task automatic expect_matrix(int new_vectors, int new_passes);
    mode = MODE_MATRIX;
    vectors = new_vectors;
    passes = new_passes;
    latency = 19;
    credits = 21;
    ii = 1;
  endtask

  task automatic expect_loop(int new_ii, int new_latency);
    mode = MODE_LOOP;
    ii = new_ii;
    latency = new_latency;
    credits = new_latency + 2;
  endtask

  task automatic expect_load(int count);
    mode = MODE_LOAD;
    load_beats = count;
    loaded = 0;
  endtask

  // The start is the edge at which CTRL was written. Until it is known, the window stays open.
  task automatic starting(longint edge_of_start, int window);
    n = 0;
    loaded = 0;
    t0_known = 0;
    start_cycle = edge_of_start;
    deadline = edge_of_start + window;
    phase = PH_STARTING;
  endtask

  // Once the start edge is known, the first s_axis_tready must lie within the window.
  task automatic start_edge(longint edge_of_start, int window);
    start_cycle = edge_of_start;
    deadline = edge_of_start + window;
    if (phase == PH_RUNNING) begin
      if (t0 > deadline)
        fail($sformatf("s_axis_tready rose at edge %0d, more than %0d cycles after the start at edge %0d",
                       t0, window, edge_of_start));
    end
  endtask

  task automatic stopping(longint last_edge_high);
    deadline = last_edge_high;
    if (phase != PH_IDLE)
      phase = PH_STOPPING;
  endtask

  task automatic stopped();
    phase = PH_IDLE;
  endtask

  function automatic int pending();
    return queue.size();
  endfunction

endmodule
