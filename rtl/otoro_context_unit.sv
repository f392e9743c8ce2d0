// Context memory, step counter, instruction fetch and decode, and the history of valid iterations.
module otoro_context_unit
  import otoro_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,
  input  logic                          cfg_loop,
  input  logic [CTX_AW-1:0]             cfg_ii_m1,
  input  logic                          loop_start,
  input  logic                          loop_run,
  input  logic                          iter_valid,

  // LOAD
  input  logic                          load_write,
  input  logic [CTX_AW-1:0]             load_address,
  input  logic [ROWS*INSN_W-1:0]        load_word,

  // DECODED INSTRUCTIONS, ONE STEP AHEAD OF EXECUTION
  output logic [ROWS-1:0][7:0]          source_a,
  output logic [ROWS-1:0][7:0]          source_b,
  output logic [ROWS-1:0][3:0]          register_a,
  output logic [ROWS-1:0][3:0]          register_b,
  output logic [ROWS-1:0][LANE_W-1:0]   immediate,
  output logic [ROWS-1:0][3:0]          operation,
  output logic [ROWS-1:0][1:0]          result_select,
  output logic [ROWS-1:0]               write_enable,
  output logic [ROWS-1:0][3:0]          write_register,
  output logic                          loop_clear,

  // BANK CONTROL (bank A from row 0, bank B from row 1)
  output logic [1:0]                    bank_read,        // two steps ahead
  output logic [1:0]                    bank_relative,
  output logic [1:0][BANK_AW-1:0]       bank_offset,
  output logic [1:0]                    bank_increment,   // one step ahead
  output logic [1:0]                    bank_write
);

  localparam int HISTORY = (1 << AGE_W) - AGE_MIN - 2;
  localparam int BANK_FIELD_W = B_AGE + AGE_W;

  // AGE ENABLE
  // An instruction is decoded two cycles before it executes. Ages above
  // AGE_MIN are settled then, from the iteration flag at the port and the
  // history, and age AGE_MIN waits for the port flag of the next cycle.
  function automatic logic age_settled(
    input logic [AGE_W-1:0]   age,
    input logic               iteration_now,
    input logic [HISTORY-1:0] history
  );
    if (age == AGE_W'(AGE_MIN + 1))
      return iteration_now;
    if (age > AGE_W'(AGE_MIN + 1))
      return history[age - AGE_W'(AGE_MIN + 2)];
    return 1'b0;
  endfunction

  // STEP COUNTER AND CONTEXT PORT
  logic step_request;
  logic [CTX_AW-1:0] context_address;
  logic context_enable;
  logic context_write_enable;
  logic fetch_issued;
  logic fetch_landing;
  logic [ROWS*INSN_W-1:0] context_data;

  assign step_request = cfg_loop && (loop_start || loop_run);

  always_ff @(posedge clk) begin
    if (rst) begin
      context_enable <= 1'b0;
      context_write_enable <= 1'b0;
      fetch_issued <= 1'b0;
      fetch_landing <= 1'b0;
    end else begin
      context_enable <= load_write || step_request;
      context_write_enable <= load_write;
      fetch_issued <= step_request && !load_write;
      fetch_landing <= fetch_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      context_address <= '0;
    else if (load_write)
      context_address <= load_address;
    else if (loop_start)
      context_address <= '0;
    else if (loop_run)
      context_address <= (context_address == cfg_ii_m1) ? '0 : context_address + CTX_AW'(1);
  end

  otoro_context_ram memory (
    .clk          (clk),
    .chip_enable  (context_enable),
    .write_enable (context_write_enable),
    .address      (context_address),
    .write_data   (load_word),
    .read_data    (context_data)
  );

  // FETCH REGISTER
  logic fetch_clock;
  logic fetch_valid;
  logic [ROWS-1:0][I_SLICE-1:0] fetch_instruction;
  logic [1:0][BANK_FIELD_W-1:0] fetch_bank;

  otoro_clock_gate fetch_gate (
    .clk       (clk),
    .enable    (fetch_landing),
    .test_mode (test_mode),
    .gated_clk (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    for (int row = 0; row < ROWS; row++)
      fetch_instruction[row] <= context_data[row*INSN_W +: I_SLICE];
    for (int bank = 0; bank < 2; bank++)
      fetch_bank[bank] <= context_data[bank*INSN_W + I_SLICE +: BANK_FIELD_W];
  end

  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= fetch_landing;
  end

  // Rows 2 and 3 carry no bank field.
  logic unused_context_data;
  assign unused_context_data = ^{context_data[3*INSN_W-1:2*INSN_W+I_SLICE],
                                 context_data[4*INSN_W-1:3*INSN_W+I_SLICE]};

  // BANK CONTROL, TWO STEPS AHEAD
  for (genvar bank = 0; bank < 2; bank++) begin : bank_fetch
    assign bank_read[bank] = fetch_valid && fetch_bank[bank][B_MODE +: 2] == BANK_READ;
    assign bank_relative[bank] = fetch_bank[bank][B_REL];
    assign bank_offset[bank] = fetch_bank[bank][B_OFF +: BANK_AW];
  end

  // VALID-ITERATION HISTORY
  // Bit i holds iter_valid of i + 1 cycles ago, and the history is cleared
  // with the rest of the loop state, because steps before 0 start nothing.
  logic [1:0] start_delay;
  logic [HISTORY-1:0] valid_history;

  always_ff @(posedge clk) begin
    if (rst)
      start_delay <= '0;
    else
      start_delay <= {start_delay[0], loop_start};
  end

  assign loop_clear = start_delay[1];

  always_ff @(posedge clk) begin
    if (rst || loop_clear)
      valid_history <= '0;
    else
      valid_history <= {valid_history[HISTORY-2:0], iter_valid};
  end

  // DECODE REGISTER
  // An invalid step decodes to no source and no write, so operands and results
  // are 0 before step 0 and the PEs write nothing between runs.
  logic [ROWS-1:0] write_settled;
  logic [ROWS-1:0] write_late;
  logic [1:0] increment_settled;
  logic [1:0] increment_late;
  logic [1:0] bank_write_settled;
  logic [1:0] bank_write_late;

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      source_a[row] <= fetch_valid ? 8'(1) << fetch_instruction[row][I_SRCA +: 3] : '0;
      source_b[row] <= fetch_valid ? 8'(1) << fetch_instruction[row][I_SRCB +: 3] : '0;
      register_a[row] <= fetch_instruction[row][I_RA +: 4];
      register_b[row] <= fetch_instruction[row][I_RB +: 4];
      immediate[row] <= fetch_instruction[row][I_IMM +: LANE_W];
      operation[row] <= fetch_valid ? fetch_instruction[row][I_OP +: 4] : '0;
      result_select[row] <= fetch_valid ? fetch_instruction[row][I_RSEL +: 2] : '0;
      write_register[row] <= fetch_instruction[row][I_WD +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_settled <= '0;
      write_late <= '0;
      increment_settled <= '0;
      increment_late <= '0;
      bank_write_settled <= '0;
      bank_write_late <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        write_settled[row] <= fetch_valid && age_settled(fetch_instruction[row][I_AGE +: AGE_W], iter_valid, valid_history);
        write_late[row] <= fetch_valid && fetch_instruction[row][I_AGE +: AGE_W] == AGE_W'(AGE_MIN);
      end
      for (int bank = 0; bank < 2; bank++) begin
        logic settled;
        logic late;
        settled = fetch_valid && age_settled(fetch_bank[bank][B_AGE +: AGE_W], iter_valid, valid_history);
        late = fetch_valid && fetch_bank[bank][B_AGE +: AGE_W] == AGE_W'(AGE_MIN);
        increment_settled[bank] <= settled && fetch_bank[bank][B_INC];
        increment_late[bank] <= late && fetch_bank[bank][B_INC];
        bank_write_settled[bank] <= settled && fetch_bank[bank][B_MODE +: 2] == BANK_WRITE;
        bank_write_late[bank] <= late && fetch_bank[bank][B_MODE +: 2] == BANK_WRITE;
      end
    end
  end

  // WRITE ENABLES BY AGE
  for (genvar row = 0; row < ROWS; row++) begin : row_enable
    assign write_enable[row] = write_settled[row] || (write_late[row] && iter_valid);
  end

  for (genvar bank = 0; bank < 2; bank++) begin : bank_enable
    assign bank_increment[bank] = increment_settled[bank] || (increment_late[bank] && iter_valid);
    assign bank_write[bank] = bank_write_settled[bank] || (bank_write_late[bank] && iter_valid);
  end

endmodule
