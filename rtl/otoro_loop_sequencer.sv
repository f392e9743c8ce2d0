// Loop sequencing: program start, step phase, iteration marks and output framing.
module otoro_loop_sequencer
  import otoro_pkg::*;
(
  input  logic       clk,
  input  logic       reset,            // stream reset
  input  logic       active,
  input  logic [5:0] ii_m1,
  input  logic [4:0] latency,
  input  logic       beat_valid,       // input register: a beat taken at the last edge
  input  logic       beat_last,

  output logic       permit,           // the next cycle executes a starting step

  // SLICE PORTS
  output logic       loop_start,
  output logic       loop_run,
  output logic       iter_valid,

  // ALIGNED OUTPUT LANES
  output logic       output_valid,
  output logic       output_last
);

  localparam int FETCH_WAIT = NORTH_DEPTH + SLICE_FETCH;
  localparam int OUTPUT_LINE = LOOP_LATENCY_MAX - OUTPUT_STAGES;

  // PROGRAM START
  logic launched;
  logic launch;
  logic start_request;
  logic run_request;
  logic iteration_valid;

  assign launch = active && !launched;
  assign iteration_valid = active && beat_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      launched <= 1'b0;
      start_request <= 1'b0;
      run_request <= 1'b0;
    end else begin
      launched <= launched || active;
      start_request <= launch;
      run_request <= active;
    end
  end

  // NORTH BAND STAGES
  // The input register holds the handshake in the cycle after the execute cycle of the
  // starting step, so iter_valid takes ITER_VALID_DELAY - 1 more stages to the slice port.
  localparam int ITERATION_STAGES = ITER_VALID_DELAY - 1;

  logic [NORTH_DEPTH-1:0] start_stage;
  logic [NORTH_DEPTH-1:0] run_stage;
  logic [ITERATION_STAGES-1:0] iteration_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_stage <= '0;
      run_stage <= '0;
      iteration_stage <= '0;
    end else begin
      start_stage <= {start_stage[NORTH_DEPTH-2:0], start_request};
      run_stage <= {run_stage[NORTH_DEPTH-2:0], run_request};
      iteration_stage <= {iteration_stage[ITERATION_STAGES-2:0], iteration_valid};
    end
  end

  assign loop_start = start_stage[NORTH_DEPTH-1];
  assign loop_run = run_stage[NORTH_DEPTH-1];
  assign iter_valid = iteration_stage[ITERATION_STAGES-1];

  // STEP PHASE
  // Step 0 executes FETCH_WAIT cycles after start_request rises. The execute cycle of a
  // step is also the cycle in which s_axis_tready offers the beat of that step.
  logic [3:0] fetch_countdown;
  logic stepping;
  logic stepping_next;
  logic [5:0] phase;
  logic [5:0] phase_next;

  assign stepping_next = stepping || fetch_countdown == 4'd1;
  assign phase_next = (!stepping || phase == ii_m1) ? 6'd0 : phase + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_countdown <= '0;
      stepping <= 1'b0;
      phase <= '0;
    end else begin
      if (launch) begin
        fetch_countdown <= 4'(FETCH_WAIT);
      end else if (fetch_countdown != '0) begin
        fetch_countdown <= fetch_countdown - 4'd1;
      end
      stepping <= stepping_next;
      phase <= phase_next;
    end
  end

  assign permit = active && stepping_next && phase_next == '0;

  // OUTPUT FRAMING
  // A valid iteration taken at edge t reaches the aligned lanes at edge t + latency - OUTPUT_STAGES.
  logic [OUTPUT_LINE-1:0] valid_line;
  logic [OUTPUT_LINE-1:0] last_line;
  logic [4:0] tap;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[OUTPUT_LINE-2:0], iteration_valid};
    end
  end

  always_ff @(posedge clk) begin
    last_line <= {last_line[OUTPUT_LINE-2:0], beat_last};
  end

  assign tap = latency - 5'(OUTPUT_STAGES + 1);

  always_comb begin
    output_valid = 1'b0;
    output_last = 1'b0;
    for (int index = 0; index < OUTPUT_LINE; index++) begin
      if (5'(index) == tap) begin
        output_valid = valid_line[index];
        output_last = last_line[index];
      end
    end
  end

endmodule
