// Load sequencing and the north-band load bus from the input register to every slice.
module otoro_load_bus
  import otoro_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,           // stream reset
  input  logic                   active,
  input  logic                   beat_accept,
  input  logic                   beat_valid,
  input  logic [ROWS*LANE_W-1:0] beat_data,

  // CONFIGURATION COPY
  input  logic [2:0]             slice,
  input  logic                   all_slices,
  input  load_target_e           target,
  input  logic [7:0]             first_address,
  input  logic [7:0]             words_m1,

  // NEXT BEAT, for the credit counter
  output logic                   permit_hold,
  output logic                   permit_accept,
  output logic                   finished,        // the last beat has been taken, combinational

  // SLICE PORTS
  output logic [COLS-1:0]        load_en,
  output logic [1:0]             load_target,
  output logic [7:0]             load_addr,
  output logic [1:0]             load_quarter,
  output logic [63:0]            load_data
);

  // WORD COUNTERS
  // The registers count the beats before the one in the input register, which is added
  // from beat_valid, so the late s_axis_tvalid reaches no counter.
  logic [7:0] counted_word;
  logic [1:0] counted_quarter;
  logic counted_finished;
  logic [7:0] word;
  logic [1:0] quarter;
  logic context_load;
  logic current_last;

  assign context_load = target == LOAD_CONTEXT;

  always_comb begin
    word = counted_word;
    quarter = counted_quarter;
    finished = counted_finished;
    if (active && beat_valid) begin
      if (context_load) begin
        quarter = counted_quarter + 2'd1;
      end
      if (!context_load || counted_quarter == 2'd3) begin
        word = counted_word + 8'd1;
      end
      finished = counted_finished || (counted_word == words_m1 && (!context_load || counted_quarter == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counted_word <= '0;
      counted_quarter <= '0;
      counted_finished <= 1'b0;
    end else begin
      counted_word <= word;
      counted_quarter <= quarter;
      counted_finished <= finished;
    end
  end

  assign current_last = word == words_m1 && (!context_load || quarter == 2'd3);
  assign permit_hold = active && !finished;
  assign permit_accept = active && !finished && !current_last;

  // BEAT FIELDS, registered with the input register
  logic [COLS-1:0] beat_enable;
  logic [1:0] beat_target;
  logic [7:0] beat_address;
  logic [1:0] beat_quarter;

  always_ff @(posedge clk) begin
    if (reset || !(active && beat_accept)) begin
      beat_enable <= '0;
    end else if (all_slices) begin
      beat_enable <= '1;
    end else begin
      beat_enable <= COLS'(1) << slice;
    end
  end

  always_ff @(posedge clk) begin
    beat_target <= target;
    beat_address <= first_address + word;
    beat_quarter <= quarter;
  end

  // NORTH BAND STAGES
  logic [COLS-1:0] enable_stage [NORTH_DEPTH];
  logic [1:0] target_stage [NORTH_DEPTH];
  logic [7:0] address_stage [NORTH_DEPTH];
  logic [1:0] quarter_stage [NORTH_DEPTH];
  logic [63:0] data_stage [NORTH_DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < NORTH_DEPTH; stage++) begin
        enable_stage[stage] <= '0;
      end
    end else begin
      enable_stage[0] <= beat_enable;
      for (int stage = 1; stage < NORTH_DEPTH; stage++) begin
        enable_stage[stage] <= enable_stage[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    target_stage[0] <= beat_target;
    address_stage[0] <= beat_address;
    quarter_stage[0] <= beat_quarter;
    data_stage[0] <= beat_data;
    for (int stage = 1; stage < NORTH_DEPTH; stage++) begin
      target_stage[stage] <= target_stage[stage-1];
      address_stage[stage] <= address_stage[stage-1];
      quarter_stage[stage] <= quarter_stage[stage-1];
      data_stage[stage] <= data_stage[stage-1];
    end
  end

  assign load_en = enable_stage[NORTH_DEPTH-1];
  assign load_target = target_stage[NORTH_DEPTH-1];
  assign load_addr = address_stage[NORTH_DEPTH-1];
  assign load_quarter = quarter_stage[NORTH_DEPTH-1];
  assign load_data = data_stage[NORTH_DEPTH-1];

endmodule
