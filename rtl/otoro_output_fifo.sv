// Output FIFO and the m_axis register, without a bubble between queued results.
module otoro_output_fifo
  import otoro_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,          // stream reset
  input  logic                   test_mode,
  input  logic                   push,
  input  logic                   push_last,
  input  logic [COLS*LANE_W-1:0] push_data,
  output logic [COLS*LANE_W-1:0] m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,
  output logic                   output_handshake,
  output logic                   empty            // no result queued or offered
);

  localparam int DEPTH = OUTPUT_FIFO_DEPTH;
  localparam int WIDTH = COLS*LANE_W + 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] head;
  logic [DEPTH-1:0] write_select;      // one-hot pointers
  logic [DEPTH-1:0] read_select;
  logic [4:0] count;
  logic take;
  logic bypass;
  logic pop;
  logic queue;

  // The register takes a result whenever it is empty or its result leaves at this edge.
  // It takes the oldest queued result, or the pushed one straight when nothing is queued.
  assign output_handshake = m_axis_tvalid && m_axis_tready;
  assign take = !m_axis_tvalid || m_axis_tready;
  assign pop = take && count != '0;
  assign bypass = take && count == '0 && push;
  assign queue = push && !bypass;

  // STORAGE
  // The entry at the write pointer is free, so it is written on every push, and the
  // pointer moves only when the result is queued. This keeps m_axis_tready off the
  // clock gates. Each entry has its own gate in place of an enable on every bit.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] stored;

    otoro_clock_gate entry_gate (
      .clk       (clk),
      .enable    (push && write_select[index]),
      .test_mode (test_mode),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {push_last, push_data};
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (queue) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 5'(queue) - 5'(pop);
    end
  end

  // The one-hot read select keeps the fanout of each select bit to one entry.
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entry[index] & {WIDTH{read_select[index]}});
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (take) begin
      m_axis_tvalid <= pop || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= head[COLS*LANE_W-1:0];
    end else if (bypass) begin
      m_axis_tdata <= push_data;
    end
  end

  // Framing is a control output, so it is reset and never unknown.
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tlast <= 1'b0;
    end else if (pop) begin
      m_axis_tlast <= head[COLS*LANE_W];
    end else if (bypass) begin
      m_axis_tlast <= push_last;
    end
  end

  assign empty = count == '0 && !m_axis_tvalid;

endmodule
