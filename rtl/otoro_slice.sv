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

endmodule
