// Weight prefetch queue and the shadow registers that carry a tile's word down the column.
module otoro_weight_queue
  import otoro_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          flush,
  input  logic                          cfg_weight_bank,
  input  logic                          fetch_request,
  input  logic [ROWS*LANE_W-1:0]        bank_a_data,
  input  logic [ROWS*LANE_W-1:0]        bank_b_data,
  input  logic [ROWS-2:0]               weight_take,
  output logic [ROWS-1:0][LANE_W-1:0]   weight_next
);

  localparam int POINTER_W = $clog2(PREFETCH_DEPTH);

  logic fetch_issued;
  logic fetch_landing;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [PREFETCH_DEPTH-1:0][ROWS*LANE_W-1:0] queue;
  logic [ROWS*LANE_W-1:0] fetched;
  logic [ROWS*LANE_W-1:0] head;

  // QUEUE
  // A flush drops the words already read and the reads in flight, but keeps
  // a request that reaches the slice port in the same cycle. The request comes
  // from the row 0 link register, a cycle after the port, so one that stands
  // here during the flush is from the cycle before it and is dropped as well.
  assign fetched = cfg_weight_bank ? bank_b_data : bank_a_data;
  assign head = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_issued <= 1'b0;
      fetch_landing <= 1'b0;
    end else begin
      fetch_issued <= fetch_request && !flush;
      fetch_landing <= fetch_issued && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      write_pointer <= '0;
    else if (fetch_landing)
      write_pointer <= write_pointer + POINTER_W'(1);
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      read_pointer <= '0;
    else if (weight_take[0])
      read_pointer <= read_pointer + POINTER_W'(1);
  end

  always_ff @(posedge clk) begin
    if (fetch_landing)
      queue[write_pointer] <= fetched;
  end

  // SHADOW REGISTERS
  // The head word moves one row per cycle with the tile's first vector, one
  // cycle behind its tag, and each shadow keeps the lanes of its own row and
  // the rows below. Row 0 takes its lane from the head before the pop.
  logic [3*LANE_W-1:0] shadow_1;
  logic [2*LANE_W-1:0] shadow_2;
  logic [LANE_W-1:0] shadow_3;

  always_ff @(posedge clk) begin
    if (weight_take[0])
      shadow_1 <= head[4*LANE_W-1:LANE_W];
    if (weight_take[1])
      shadow_2 <= shadow_1[3*LANE_W-1:LANE_W];
    if (weight_take[2])
      shadow_3 <= shadow_2[2*LANE_W-1:LANE_W];
  end

  assign weight_next[0] = head[LANE_W-1:0];
  assign weight_next[1] = shadow_1[LANE_W-1:0];
  assign weight_next[2] = shadow_2[LANE_W-1:0];
  assign weight_next[3] = shadow_3;

endmodule
