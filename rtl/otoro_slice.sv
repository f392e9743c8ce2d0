// One column of four PEs with its operand banks, accumulator and context memory.
module otoro_slice
  import otoro_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,               // synchronous, active high
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out,

  // STATIC CONFIGURATION
  input  logic                       cfg_loop,
  input  logic [5:0]                 cfg_ii_m1,
  input  logic                       cfg_weight_bank,

  // LOOP SEQUENCING
  input  logic                       loop_start,
  input  logic                       loop_run,
  input  logic                       iter_valid,

  // LOAD BUS
  input  logic                       load_en,
  input  logic [1:0]                 load_target,
  input  logic [7:0]                 load_addr,
  input  logic [1:0]                 load_quarter,
  input  logic [63:0]                load_data,

  // WEST LINKS
  input  logic [ROWS*LANE_W-1:0]     west_act_in,
  input  logic [ROWS-1:0]            west_valid_in,
  input  logic [ROWS*TAG_W-1:0]      west_tag_in,
  output logic [ROWS*LANE_W-1:0]     west_result_out,

  // EAST LINKS
  output logic [ROWS*LANE_W-1:0]     east_act_out,
  output logic [ROWS-1:0]            east_valid_out,
  output logic [ROWS*TAG_W-1:0]      east_tag_out,
  input  logic [ROWS*LANE_W-1:0]     east_result_in,

  // RESULT PORT
  output logic                       result_valid,
  output logic                       result_last,
  output logic [PSUM_W-1:0]          result_data
);

  // CONFIGURATION REGISTERS
  logic loop_mode;
  logic weight_bank;

  always_ff @(posedge clk) begin
    loop_mode <= cfg_loop;
    weight_bank <= cfg_weight_bank;
  end

  // ROW SIGNALS
  logic [ROWS-1:0][LANE_W-1:0] result;
  logic [ROWS+1:0][LANE_W-1:0] column_result;      // rows padded with 0 above and below
  logic [ROWS:0][PSUM_W-1:0] psum_chain;
  logic [ROWS-1:0] link_valid;
  logic [ROWS-1:0][TAG_W-1:0] link_tag;
  logic [ROWS-1:0] weight_take;
  logic [ROWS-1:0][LANE_W-1:0] weight_next;
  logic [ROWS-1:0][LANE_W-1:0] west_lane;
  logic [ROWS-1:0][LANE_W-1:0] east_lane;
  logic [ROWS-1:0][TAG_W-1:0] west_lane_tag;

  assign west_lane = west_act_in;
  assign east_lane = east_result_in;
  assign west_lane_tag = west_tag_in;
  assign column_result = {LANE_W'(0), result, LANE_W'(0)};
  assign psum_chain[0] = '0;

  // DECODED INSTRUCTIONS
  logic [ROWS-1:0][7:0] source_a;
  logic [ROWS-1:0][7:0] source_b;
  logic [ROWS-1:0][3:0] register_a;
  logic [ROWS-1:0][3:0] register_b;
  logic [ROWS-1:0][LANE_W-1:0] immediate;
  logic [ROWS-1:0][3:0] operation;
  logic [ROWS-1:0][1:0] result_select;
  logic [ROWS-1:0] write_enable;
  logic [ROWS-1:0][3:0] write_register;
  logic loop_clear;
  logic [1:0] bank_read;
  logic [1:0] bank_relative;
  logic [1:0][BANK_AW-1:0] bank_offset;
  logic [1:0] bank_increment;
  logic [1:0] bank_write;

  // LOAD PORT
  logic bank_a_load;
  logic bank_b_load;
  logic context_load;
  logic [ROWS*INSN_W-1:0] context_word;

  otoro_load_port load_port (
    .clk           (clk),
    .test_mode     (test_mode),
    .load_en       (load_en),
    .load_target   (load_target),
    .load_quarter  (load_quarter),
    .load_data     (load_data),
    .bank_a_write  (bank_a_load),
    .bank_b_write  (bank_b_load),
    .context_write (context_load),
    .context_word  (context_word)
  );

  // CONTEXT MEMORY AND INSTRUCTION PATH
  otoro_context_unit context_unit (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .cfg_loop       (loop_mode),
    .cfg_ii_m1      (cfg_ii_m1),
    .loop_start     (loop_start),
    .loop_run       (loop_run),
    .iter_valid     (iter_valid),
    .load_write     (context_load),
    .load_address   (load_addr[CTX_AW-1:0]),
    .load_word      (context_word),
    .source_a       (source_a),
    .source_b       (source_b),
    .register_a     (register_a),
    .register_b     (register_b),
    .immediate      (immediate),
    .operation      (operation),
    .result_select  (result_select),
    .write_enable   (write_enable),
    .write_register (write_register),
    .loop_clear     (loop_clear),
    .bank_read      (bank_read),
    .bank_relative  (bank_relative),
    .bank_offset    (bank_offset),
    .bank_increment (bank_increment),
    .bank_write     (bank_write)
  );

  // OPERAND BANKS
  logic fetch_request;
  logic [BANK_AW-1:0] fetch_address;
  logic [ROWS*LANE_W-1:0] bank_a_data;
  logic [ROWS*LANE_W-1:0] bank_b_data;
  logic [ROWS-1:0][LANE_W-1:0] bank_a_register;
  logic [ROWS-1:0][LANE_W-1:0] bank_b_register;

  // Requests are taken from the row 0 link register, a cycle after the port,
  // so the bank address does not wait for the west hop. A request at the port
  // in cycle x is read from the bank at the edge ending x + 2, and its word
  // enters the queue at the edge ending x + 3. A first vector at the port in
  // cycle x + 3 uses that word in cycle x + 4, so PREFETCH_LEAD is met with no
  // cycle to spare.
  assign fetch_request = !loop_mode && link_tag[0][T_WREQ];
  assign fetch_address = link_tag[0][T_WADDR +: BANK_AW];

  otoro_bank_unit bank_a (
    .clk           (clk),
    .rst           (rst),
    .loop_clear    (loop_clear),
    .load_write    (bank_a_load),
    .load_address  (load_addr),
    .load_data     (load_data),
    .read_request  (bank_read[0]),
    .relative      (bank_relative[0]),
    .offset        (bank_offset[0]),
    .increment     (bank_increment[0]),
    .write_request (bank_write[0]),
    .results       (result),
    .fetch_request (fetch_request && !weight_bank),
    .fetch_address (fetch_address),
    .memory_data   (bank_a_data),
    .read_register (bank_a_register)
  );

  otoro_bank_unit bank_b (
    .clk           (clk),
    .rst           (rst),
    .loop_clear    (loop_clear),
    .load_write    (bank_b_load),
    .load_address  (load_addr),
    .load_data     (load_data),
    .read_request  (bank_read[1]),
    .relative      (bank_relative[1]),
    .offset        (bank_offset[1]),
    .increment     (bank_increment[1]),
    .write_request (bank_write[1]),
    .results       (result),
    .fetch_request (fetch_request && weight_bank),
    .fetch_address (fetch_address),
    .memory_data   (bank_b_data),
    .read_register (bank_b_register)
  );

  // WEIGHT PREFETCH
  // In matrix mode a pulse on loop_start empties the queue ahead of a new start.
  otoro_weight_queue weight_queue (
    .clk             (clk),
    .rst             (rst),
    .flush           (loop_start),
    .cfg_weight_bank (weight_bank),
    .fetch_request   (fetch_request),
    .bank_a_data     (bank_a_data),
    .bank_b_data     (bank_b_data),
    .weight_take     (weight_take[ROWS-2:0]),
    .weight_next     (weight_next)
  );

  // PROCESSING ELEMENTS
  for (genvar row = 0; row < ROWS; row++) begin : pe_row
    otoro_pe pe (
      .clk            (clk),
      .rst            (rst),
      .test_mode      (test_mode),
      .cfg_loop       (cfg_loop),
      .west_act       (west_lane[row]),
      .west_valid     (west_valid_in[row]),
      .west_tag       (west_lane_tag[row]),
      .link_valid     (link_valid[row]),
      .link_tag       (link_tag[row]),
      .weight_take    (weight_take[row]),
      .north_result   (column_result[row]),
      .south_result   (column_result[row+2]),
      .east_result    (east_lane[row]),
      .result         (result[row]),
      .bank_a_lane    (bank_a_register[row]),
      .bank_b_lane    (bank_b_register[row]),
      .weight_next    (weight_next[row]),
      .psum_north     (psum_chain[row]),
      .psum           (psum_chain[row+1]),
      .source_a       (source_a[row]),
      .source_b       (source_b[row]),
      .register_a     (register_a[row]),
      .register_b     (register_b[row]),
      .immediate      (immediate[row]),
      .operation      (operation[row]),
      .result_select  (result_select[row]),
      .write_enable   (write_enable[row]),
      .write_register (write_register[row]),
      .register_clear (loop_clear)
    );
  end

  // ACCUMULATOR
  otoro_accumulator accumulator (
    .clk          (clk),
    .rst          (rst),
    .cfg_loop     (loop_mode),
    .row_valid    (link_valid[ROWS-1]),
    .row_tag      (link_tag[ROWS-1]),
    .psum         (psum_chain[ROWS]),
    .loop_result  (result[ROWS-1]),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data)
  );

  // LINKS LEAVING THE SLICE
  assign east_act_out = result;
  assign west_result_out = result;
  assign east_valid_out = link_valid;
  assign east_tag_out = link_tag;

  // SCAN
  // Chains are stitched in the layout flow, so the RTL ties the outputs low.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_in, scan_en, load_addr[BANK_AW-1:CTX_AW], weight_take[ROWS-1]};

endmodule
