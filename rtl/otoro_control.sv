// Clock-domain control: start and stop of the operations, configuration copies and status events.
module otoro_control
  import otoro_pkg::*;
(
  input  logic        clk,
  input  logic        reset,              // control reset
  input  logic        stream_reset,

  // REGISTERS (axil_clk, synchronous)
  input  logic        ctrl_enable,
  input  mode_e       ctrl_mode,
  input  logic [23:0] mx_shape,
  input  logic [8:0]  mx_weight,
  input  logic [4:0]  out_shift,
  input  logic [5:0]  loop_ii_m1,
  input  logic [4:0]  loop_latency,
  input  logic [23:0] lane_delay,
  input  logic [21:0] load_cfg,

  // STREAMS
  input  logic        beat_valid,         // a beat was taken at the last edge
  input  logic        load_finished,
  input  logic        output_empty,
  input  logic        tlast_error,

  // RUNNING OPERATION
  output logic        busy,
  output logic        clk_ready,
  output logic        restart,
  output logic        accept_enable,
  output logic        matrix_active,
  output logic        loop_active,
  output logic        load_active,
  output mode_e       run_mode,
  output logic [23:0] run_mx_shape,
  output logic [8:0]  run_mx_weight,
  output logic [COLS-1:0][4:0] run_out_shift, // one copy for each output lane
  output logic [5:0]  run_loop_ii_m1,
  output logic [4:0]  run_loop_latency,
  output logic [23:0] run_lane_delay,
  output logic [21:0] run_load_cfg,

  // EVENTS, each high for two clk cycles so that exactly one axil_clk edge takes it
  output logic        event_aborted,
  output logic        event_tlast_error,
  output logic        event_done,
  output logic        event_clear_enable
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN
  } state_e;

  state_e state;
  state_e state_next;
  logic [6:0] flight_timer;
  logic load_complete;
  logic drained;
  logic done;

  // STATE
  // ENABLE is 1 in the idle state only after a start that the register block accepted.
  // The load bus still shows the last load as finished until the restart reaches it.
  assign load_complete = load_finished && !stream_reset;
  // The input register's beat is in flight too: the timer takes it only at the next edge.
  assign drained = flight_timer == '0 && output_empty && !beat_valid;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (ctrl_enable) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (!ctrl_enable || load_complete) begin
          state_next = STATE_DRAIN;
        end
      end
      default: begin
        if (drained) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      clk_ready <= 1'b0;
      restart <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != STATE_IDLE;
      clk_ready <= 1'b1;
      restart <= state == STATE_IDLE && ctrl_enable;
    end
  end

  assign accept_enable = state == STATE_RUN && ctrl_enable;
  assign matrix_active = busy && run_mode == MODE_MATRIX;
  assign loop_active = busy && run_mode == MODE_LOOP;
  assign load_active = busy && run_mode == MODE_LOAD;

  // CONFIGURATION COPIES
  // Taken in every idle cycle, so the copy in use is the one of the start edge.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      run_mode <= ctrl_mode;
      run_mx_shape <= mx_shape;
      run_mx_weight <= mx_weight;
      run_loop_ii_m1 <= loop_ii_m1;
      run_loop_latency <= loop_latency;
      run_lane_delay <= lane_delay;
      run_load_cfg <= load_cfg;
    end
  end

  // OUTPUT SHIFT, ONE COPY A LANE
  // The shift amount selects every stage of each lane's shifter (otoro_round_saturate), so one
  // register drove about 100 loads spread over the eight lanes: the routed top's worst slew and its
  // worst setup path both sat on that net (sign-off electrical report of the narrowed top, rebuild
  // of release 1.3). Each lane gets a copy, taken on the same edges; keep stops synthesis from
  // merging the copies back into one register.
  for (genvar lane = 0; lane < COLS; lane++) begin : g_out_shift
    (* keep *) always_ff @(posedge clk) begin
      if (state == STATE_IDLE) begin
        run_out_shift[lane] <= out_shift;
      end
    end
  end

  // BEATS IN FLIGHT
  // A stopped loop program steps on until its last valid iteration has reached the
  // largest age, so that every write of that iteration is done before BUSY falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_timer <= '0;
    end else if (beat_valid) begin
      case (run_mode)
        MODE_LOOP: flight_timer <= 7'(LOOP_DRAIN);
        MODE_LOAD: flight_timer <= 7'(LOAD_DRAIN);
        default: flight_timer <= 7'(MATRIX_LATENCY);
      endcase
    end else if (flight_timer != '0) begin
      flight_timer <= flight_timer - 7'd1;
    end
  end

  // A load stopped by the host writes no last word, so it gives no DONE.
  assign done = state == STATE_DRAIN && drained && (run_mode != MODE_LOAD || load_complete);

  // EVENTS
  // These flops take no reset, because the abort is reported from inside the reset. A start that
  // the register block accepted before it saw the reset, and that the reset caught before BUSY
  // rose, is aborted too: ENABLE is still 1 while the reset lasts, until the hardware clears it.
  logic [3:0] event_pulse;
  logic [3:0] event_previous;
  logic [3:0] event_held;

  assign event_pulse = {state == STATE_RUN && load_complete,
                        done,
                        tlast_error,
                        reset && (busy || ctrl_enable)};

  always_ff @(posedge clk) begin
    event_previous <= event_pulse;
    event_held <= event_pulse | event_previous;
  end

  assign event_aborted = event_held[0];
  assign event_tlast_error = event_held[1];
  assign event_done = event_held[2];
  assign event_clear_enable = event_held[3];

endmodule
