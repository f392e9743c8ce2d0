// Matrix job counters, link tags, weight prefetch requests and the tlast check.
module otoro_matrix_sequencer
  import otoro_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,             // stream reset
  input  logic                  active,
  input  logic                  accept_enable,
  input  logic                  beat_accept,
  input  logic                  beat_valid,
  input  logic                  beat_last,

  // CONFIGURATION COPY
  input  logic [7:0]            vectors_m1,
  input  logic [7:0]            passes_m1,
  input  logic [7:0]            tile_m1,
  input  logic [7:0]            weight_base,

  // NEXT BEAT, for the credit counter
  output logic                  permit_hold,
  output logic                  permit_accept,
  output logic                  counted_current,
  output logic                  counted_hold,
  output logic                  counted_accept,

  output logic [ROWS*TAG_W-1:0] tag,               // one tag a row, with the beat register
  output logic                  tlast_error
);

  // BEAT COUNTERS
  // The registers count the beats before the one in the input register, which is added
  // from beat_valid. So the late s_axis_tvalid reaches no counter, and only picks
  // between two prepared values of s_axis_tready.
  logic [7:0] counted_position;
  logic [7:0] counted_pass;
  logic [7:0] counted_tile_position;
  logic [2:0] counted_tiles;
  logic held_last_position;
  logic held_job_last;

  assign held_last_position = counted_position == vectors_m1;
  assign held_job_last = held_last_position && counted_pass == passes_m1;

  // BEAT AT THE PORT
  logic [7:0] position;
  logic [7:0] pass;
  logic [7:0] tile_position;
  logic [2:0] tiles_started;
  logic current_first;
  logic current_last_position;
  logic current_last_pass;
  logic current_job_last;
  logic next_first;
  logic next_last_pass;

  always_comb begin
    position = counted_position;
    pass = counted_pass;
    tile_position = counted_tile_position;
    tiles_started = counted_tiles;
    if (active && beat_valid) begin
      if (held_job_last) begin
        position = '0;
        pass = '0;
        tile_position = '0;
      end else begin
        position = held_last_position ? 8'd0 : counted_position + 8'd1;
        pass = counted_pass + 8'(held_last_position);
        tile_position = counted_tile_position == tile_m1 ? 8'd0 : counted_tile_position + 8'd1;
      end
      tiles_started = counted_tiles + 3'(counted_tile_position == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counted_position <= '0;
      counted_pass <= '0;
      counted_tile_position <= '0;
      counted_tiles <= '0;
    end else begin
      counted_position <= position;
      counted_pass <= pass;
      counted_tile_position <= tile_position;
      counted_tiles <= tiles_started;
    end
  end

  assign current_first = tile_position == '0;
  assign current_last_position = position == vectors_m1;
  assign current_last_pass = pass == passes_m1;
  assign current_job_last = current_last_position && current_last_pass;
  assign next_first = current_job_last || tile_position == tile_m1;

  always_comb begin
    if (current_job_last) begin
      next_last_pass = passes_m1 == '0;
    end else if (current_last_position) begin
      next_last_pass = pass + 8'd1 == passes_m1;
    end else begin
      next_last_pass = current_last_pass;
    end
  end

  // PREFETCH REQUESTS
  // A second set of counters walks ahead of the port, one beat a cycle, and asks for
  // the weight word of each tile it enters while the slice queue has room.
  logic [7:0] ahead_position;
  logic [7:0] ahead_pass;
  logic [7:0] ahead_tile_position;
  logic [7:0] ahead_address;
  logic [2:0] requests_issued;
  logic [2:0] requests_ripe;
  logic ahead_first;
  logic ahead_job_last;
  logic request;
  logic walk;

  assign ahead_first = ahead_tile_position == '0;
  assign ahead_job_last = ahead_position == vectors_m1 && ahead_pass == passes_m1;
  assign request = active && accept_enable && ahead_first
                && 3'(requests_issued - tiles_started) < 3'(PREFETCH_DEPTH);
  assign walk = active && accept_enable && (!ahead_first || request);

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_position <= '0;
      ahead_pass <= '0;
      ahead_tile_position <= '0;
      ahead_address <= weight_base;
    end else if (walk) begin
      if (ahead_job_last) begin
        ahead_position <= '0;
        ahead_pass <= '0;
        ahead_tile_position <= '0;
        ahead_address <= weight_base;
      end else begin
        ahead_position <= ahead_position == vectors_m1 ? 8'd0 : ahead_position + 8'd1;
        ahead_pass <= ahead_pass + 8'(ahead_position == vectors_m1);
        if (ahead_tile_position == tile_m1) begin
          ahead_tile_position <= '0;
          ahead_address <= ahead_address + 8'd1;
        end else begin
          ahead_tile_position <= ahead_tile_position + 8'd1;
        end
      end
    end
  end

  // The beat taken at edge x stands at the slice in cycle x, and its request must have
  // stood there by cycle x - PREFETCH_LEAD. At edge x - 1, requests_ripe counts those.
  localparam int RIPE_DELAY = PREFETCH_LEAD - 2;

  logic [2:0] issued_history [RIPE_DELAY];

  always_ff @(posedge clk) begin
    if (reset) begin
      requests_issued <= '0;
      for (int stage = 0; stage < RIPE_DELAY; stage++) begin
        issued_history[stage] <= '0;
      end
    end else begin
      requests_issued <= requests_issued + 3'(request);
      issued_history[0] <= requests_issued;
      for (int stage = 1; stage < RIPE_DELAY; stage++) begin
        issued_history[stage] <= issued_history[stage-1];
      end
    end
  end

  assign requests_ripe = issued_history[RIPE_DELAY-1];
  logic [2:0] ripe_waiting;

  assign ripe_waiting = requests_ripe - tiles_started;
  assign permit_hold = active && (!current_first || ripe_waiting != '0);
  assign permit_accept = active && (!next_first || ripe_waiting > 3'(current_first));
  assign counted_current = current_last_pass;
  assign counted_hold = current_last_pass;
  assign counted_accept = next_last_pass;

  // TAGS
  // The tile and request bits are reset, so that no request leaves while the counters
  // are held and the slices leave reset with an empty prefetch queue.
  logic tile_start;
  logic tag_tile;
  logic tag_request;
  logic [7:0] tag_address;
  logic [7:0] tag_position;
  logic tag_job_last;
  logic tag_add;
  logic tag_emit;

  assign tile_start = active && beat_accept && current_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_tile <= 1'b0;
      tag_request <= 1'b0;
    end else begin
      tag_tile <= tile_start;
      tag_request <= request;
    end
  end

  always_ff @(posedge clk) begin
    tag_address <= ahead_address;
    tag_position <= position;
    tag_job_last <= current_job_last;
    tag_add <= pass != '0;
    tag_emit <= current_last_pass;
  end

  always_comb begin
    tag = '0;
    for (int row = 0; row < ROWS; row++) begin
      tag[row*TAG_W + T_TILE] = tag_tile;
    end
    tag[0*TAG_W + T_WREQ] = tag_request;
    tag[0*TAG_W + T_WADDR +: BANK_AW] = tag_address;
    tag[3*TAG_W + T_LAST] = tag_job_last;
    tag[3*TAG_W + T_VEC +: 8] = tag_position;
    tag[3*TAG_W + T_ADD] = tag_add;
    tag[3*TAG_W + T_EMIT] = tag_emit;
  end

  // TLAST CHECK
  always_ff @(posedge clk) begin
    if (reset) begin
      tlast_error <= 1'b0;
    end else begin
      tlast_error <= active && beat_valid && beat_last != tag_job_last;
    end
  end

endmodule
