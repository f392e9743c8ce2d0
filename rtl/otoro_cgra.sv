// Otoro-CGRA top: eight slices, stream paths, loop sequencer and AXI4-Lite registers.
module otoro_cgra
  import otoro_pkg::*;
(
  // NORTH
  input  logic          clk,
  input  logic          axil_clk,
  input  logic          rst_n,
  input  logic          axil_rst_n,
  input  logic [7:0]    s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [7:0]    s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq,

  // WEST
  input  logic [63:0]   s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,

  // EAST
  output logic [127:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,

  // SOUTH
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  // RESETS
  logic clk_reset_sync;
  logic axil_reset;
  logic restart;
  logic slice_reset;
  logic stream_reset;
  logic control_reset;

  otoro_reset_sync u_clk_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (clk_reset_sync)
  );

  otoro_reset_sync u_axil_reset_sync (
    .clk     (axil_clk),
    .reset_n (axil_rst_n),
    .reset   (axil_reset)
  );

  otoro_reset_pipeline u_reset_pipeline (
    .clk           (clk),
    .reset_sync    (clk_reset_sync),
    .restart       (restart),
    .slice_reset   (slice_reset),
    .stream_reset  (stream_reset),
    .control_reset (control_reset)
  );

  // REGISTERS (axil_clk)
  logic busy;
  logic clk_ready;
  logic event_aborted;
  logic event_tlast_error;
  logic event_done;
  logic event_clear_enable;
  logic ctrl_enable;
  mode_e ctrl_mode;
  logic [23:0] mx_shape;
  logic [8:0] mx_weight;
  logic [4:0] out_shift;
  logic [5:0] loop_ii_m1;
  logic [4:0] loop_latency;
  logic [23:0] lane_delay;
  logic [21:0] load_cfg;

  otoro_axil_regs u_axil_regs (
    .clk                (axil_clk),
    .reset              (axil_reset),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .busy               (busy),
    .clk_ready          (clk_ready),
    .event_aborted      (event_aborted),
    .event_tlast_error  (event_tlast_error),
    .event_done         (event_done),
    .event_clear_enable (event_clear_enable),
    .ctrl_enable        (ctrl_enable),
    .ctrl_mode          (ctrl_mode),
    .mx_shape           (mx_shape),
    .mx_weight          (mx_weight),
    .out_shift          (out_shift),
    .loop_ii_m1         (loop_ii_m1),
    .loop_latency       (loop_latency),
    .lane_delay         (lane_delay),
    .load_cfg           (load_cfg)
  );

  // CONTROL (clk)
  logic beat_accept;
  logic beat_valid;
  logic load_finished;
  logic output_empty;
  logic tlast_error;
  logic accept_enable;
  logic matrix_active;
  logic loop_active;
  logic load_active;
  mode_e run_mode;
  logic [23:0] run_mx_shape;
  logic [8:0] run_mx_weight;
  logic [COLS-1:0][4:0] run_out_shift;
  logic [5:0] run_loop_ii_m1;
  logic [4:0] run_loop_latency;
  logic [23:0] run_lane_delay;
  logic [21:0] run_load_cfg;

  otoro_control u_control (
    .clk                (clk),
    .reset              (control_reset),
    .stream_reset       (stream_reset),
    .ctrl_enable        (ctrl_enable),
    .ctrl_mode          (ctrl_mode),
    .mx_shape           (mx_shape),
    .mx_weight          (mx_weight),
    .out_shift          (out_shift),
    .loop_ii_m1         (loop_ii_m1),
    .loop_latency       (loop_latency),
    .lane_delay         (lane_delay),
    .load_cfg           (load_cfg),
    .beat_valid         (beat_valid),
    .load_finished      (load_finished),
    .output_empty       (output_empty),
    .tlast_error        (tlast_error),
    .busy               (busy),
    .clk_ready          (clk_ready),
    .restart            (restart),
    .accept_enable      (accept_enable),
    .matrix_active      (matrix_active),
    .loop_active        (loop_active),
    .load_active        (load_active),
    .run_mode           (run_mode),
    .run_mx_shape       (run_mx_shape),
    .run_mx_weight      (run_mx_weight),
    .run_out_shift      (run_out_shift),
    .run_loop_ii_m1     (run_loop_ii_m1),
    .run_loop_latency   (run_loop_latency),
    .run_lane_delay     (run_lane_delay),
    .run_load_cfg       (run_load_cfg),
    .event_aborted      (event_aborted),
    .event_tlast_error  (event_tlast_error),
    .event_done         (event_done),
    .event_clear_enable (event_clear_enable)
  );

  logic loop_mode;
  logic cfg_loop;
  logic [5:0] cfg_ii_m1;
  logic cfg_weight_bank;

  assign loop_mode = run_mode == MODE_LOOP;
  assign cfg_loop = loop_mode;
  assign cfg_ii_m1 = run_loop_ii_m1;
  assign cfg_weight_bank = run_mx_weight[8];

  // INPUT PATH
  logic [ROWS*LANE_W-1:0] beat_data;
  logic beat_last;

  otoro_input_path u_input_path (
    .clk           (clk),
    .reset         (stream_reset),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .beat_accept   (beat_accept),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last)
  );

  // MATRIX SEQUENCER
  logic matrix_permit_hold;
  logic matrix_permit_accept;
  logic matrix_counted_current;
  logic matrix_counted_hold;
  logic matrix_counted_accept;
  logic [ROWS*TAG_W-1:0] beat_tag;

  otoro_matrix_sequencer u_matrix_sequencer (
    .clk             (clk),
    .reset           (stream_reset),
    .active          (matrix_active),
    .accept_enable   (accept_enable),
    .beat_accept     (beat_accept),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .vectors_m1      (run_mx_shape[7:0]),
    .passes_m1       (run_mx_shape[15:8]),
    .tile_m1         (run_mx_shape[23:16]),
    .weight_base     (run_mx_weight[7:0]),
    .permit_hold     (matrix_permit_hold),
    .permit_accept   (matrix_permit_accept),
    .counted_current (matrix_counted_current),
    .counted_hold    (matrix_counted_hold),
    .counted_accept  (matrix_counted_accept),
    .tag             (beat_tag),
    .tlast_error     (tlast_error)
  );

  // LOOP SEQUENCER
  logic loop_permit;
  logic loop_start;
  logic loop_run;
  logic iter_valid;
  logic loop_output_valid;
  logic loop_output_last;

  otoro_loop_sequencer u_loop_sequencer (
    .clk           (clk),
    .reset         (stream_reset),
    .active        (loop_active),
    .ii_m1         (run_loop_ii_m1),
    .latency       (run_loop_latency),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .permit        (loop_permit),
    .loop_start    (loop_start),
    .loop_run      (loop_run),
    .iter_valid    (iter_valid),
    .output_valid  (loop_output_valid),
    .output_last   (loop_output_last)
  );

  // LOAD BUS
  logic load_permit_hold;
  logic load_permit_accept;
  logic [COLS-1:0] load_en;
  logic [1:0] load_target;
  logic [7:0] load_addr;
  logic [1:0] load_quarter;
  logic [63:0] load_data;

  otoro_load_bus u_load_bus (
    .clk           (clk),
    .reset         (stream_reset),
    .active        (load_active),
    .beat_accept   (beat_accept),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .slice         (run_load_cfg[2:0]),
    .all_slices    (run_load_cfg[3]),
    .target        (load_target_e'(run_load_cfg[5:4])),
    .first_address (run_load_cfg[13:6]),
    .words_m1      (run_load_cfg[21:14]),
    .permit_hold   (load_permit_hold),
    .permit_accept (load_permit_accept),
    .finished      (load_finished),
    .load_en       (load_en),
    .load_target   (load_target),
    .load_addr     (load_addr),
    .load_quarter  (load_quarter),
    .load_data     (load_data)
  );

  // CREDITS
  logic output_handshake;
  logic permit_hold;
  logic permit_accept;
  logic counted_current;
  logic counted_hold;
  logic counted_accept;
  logic [4:0] credit_limit;

  always_comb begin
    case (run_mode)
      MODE_LOOP: begin
        permit_hold = loop_permit;
        permit_accept = loop_permit;
        counted_current = 1'b1;
        counted_hold = 1'b1;
        counted_accept = 1'b1;
      end
      MODE_LOAD: begin
        permit_hold = load_permit_hold;
        permit_accept = load_permit_accept;
        counted_current = 1'b0;
        counted_hold = 1'b0;
        counted_accept = 1'b0;
      end
      default: begin
        permit_hold = matrix_permit_hold;
        permit_accept = matrix_permit_accept;
        counted_current = matrix_counted_current;
        counted_hold = matrix_counted_hold;
        counted_accept = matrix_counted_accept;
      end
    endcase
  end

  assign credit_limit = loop_mode ? run_loop_latency + 5'(CREDIT_RETURN) : 5'(CREDITS);

  otoro_credit_counter u_credit_counter (
    .clk              (clk),
    .reset            (stream_reset),
    .accept_enable    (accept_enable),
    .beat_accept      (beat_accept),
    .output_handshake (output_handshake),
    .limit            (credit_limit),
    .permit_hold      (permit_hold),
    .permit_accept    (permit_accept),
    .counted_current  (counted_current),
    .counted_hold     (counted_hold),
    .counted_accept   (counted_accept),
    .s_axis_tready    (s_axis_tready)
  );

  // SKEW INTO SLICE 0
  logic [ROWS*LANE_W-1:0] west_act;
  logic [ROWS-1:0] west_valid;
  logic [ROWS*TAG_W-1:0] west_tag;

  otoro_skew u_skew (
    .clk         (clk),
    .reset       (stream_reset),
    .matrix_mode (matrix_active),
    .loop_mode   (loop_mode),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .beat_tag    (beat_tag),
    .west_act    (west_act),
    .west_valid  (west_valid),
    .west_tag    (west_tag)
  );

  // SLICES
  logic [ROWS*LANE_W-1:0] link_act [COLS-1];
  logic [ROWS-1:0] link_valid [COLS-1];
  logic [ROWS*TAG_W-1:0] link_tag [COLS-1];
  logic [ROWS*LANE_W-1:0] link_result [COLS-1];
  logic [COLS-1:0] result_valid;
  logic [COLS-1:0] result_last;
  logic [COLS*PSUM_W-1:0] result_data;
  logic [ROWS*LANE_W-1:0] slice_0_west_result;
  logic [ROWS*LANE_W-1:0] slice_7_east_act;
  logic [ROWS-1:0] slice_7_east_valid;
  logic [ROWS*TAG_W-1:0] slice_7_east_tag;

  otoro_slice u_slice_0 (
    .clk             (clk),
    .rst             (slice_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .cfg_loop        (cfg_loop),
    .cfg_ii_m1       (cfg_ii_m1),
    .cfg_weight_bank (cfg_weight_bank),
    .loop_start      (loop_start),
    .loop_run        (loop_run),
    .iter_valid      (iter_valid),
    .load_en         (load_en[0]),
    .load_target     (load_target),
    .load_addr       (load_addr),
    .load_quarter    (load_quarter),
    .load_data       (load_data),
    .west_act_in     (west_act),
    .west_valid_in   (west_valid),
    .west_tag_in     (west_tag),
    .west_result_out (slice_0_west_result),
    .east_act_out    (link_act[0]),
    .east_valid_out  (link_valid[0]),
    .east_tag_out    (link_tag[0]),
    .east_result_in  (link_result[0]),
    .result_valid    (result_valid[0]),
    .result_last     (result_last[0]),
    .result_data     (result_data[0*PSUM_W +: PSUM_W])
  );

  otoro_slice u_slice_1 (
    .clk             (clk),
    .rst             (slice_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .cfg_loop        (cfg_loop),
    .cfg_ii_m1       (cfg_ii_m1),
    .cfg_weight_bank (cfg_weight_bank),
    .loop_start      (loop_start),
    .loop_run        (loop_run),
    .iter_valid      (iter_valid),
    .load_en         (load_en[1]),
    .load_target     (load_target),
    .load_addr       (load_addr),
    .load_quarter    (load_quarter),
    .load_data       (load_data),
    .west_act_in     (link_act[0]),
    .west_valid_in   (link_valid[0]),
    .west_tag_in     (link_tag[0]),
    .west_result_out (link_result[0]),
    .east_act_out    (link_act[1]),
    .east_valid_out  (link_valid[1]),
    .east_tag_out    (link_tag[1]),
    .east_result_in  (link_result[1]),
    .result_valid    (result_valid[1]),
    .result_last     (result_last[1]),
    .result_data     (result_data[1*PSUM_W +: PSUM_W])
  );

  otoro_slice u_slice_2 (
    .clk             (clk),
    .rst             (slice_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .cfg_loop        (cfg_loop),
    .cfg_ii_m1       (cfg_ii_m1),
    .cfg_weight_bank (cfg_weight_bank),
    .loop_start      (loop_start),
    .loop_run        (loop_run),
    .iter_valid      (iter_valid),
    .load_en         (load_en[2]),
    .load_target     (load_target),
    .load_addr       (load_addr),
    .load_quarter    (load_quarter),
    .load_data       (load_data),
    .west_act_in     (link_act[1]),
    .west_valid_in   (link_valid[1]),
    .west_tag_in     (link_tag[1]),
    .west_result_out (link_result[1]),
    .east_act_out    (link_act[2]),
    .east_valid_out  (link_valid[2]),
    .east_tag_out    (link_tag[2]),
    .east_result_in  (link_result[2]),
    .result_valid    (result_valid[2]),
    .result_last     (result_last[2]),
    .result_data     (result_data[2*PSUM_W +: PSUM_W])
  );

  otoro_slice u_slice_3 (
    .clk             (clk),
    .rst             (slice_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .cfg_loop        (cfg_loop),
    .cfg_ii_m1       (cfg_ii_m1),
    .cfg_weight_bank (cfg_weight_bank),
    .loop_start      (loop_start),
    .loop_run        (loop_run),
    .iter_valid      (iter_valid),
    .load_en         (load_en[3]),
    .load_target     (load_target),
    .load_addr       (load_addr),
    .load_quarter    (load_quarter),
    .load_data       (load_data),
    .west_act_in     (link_act[2]),
    .west_valid_in   (link_valid[2]),
    .west_tag_in     (link_tag[2]),
    .west_result_out (link_result[2]),
    .east_act_out    (link_act[3]),
    .east_valid_out  (link_valid[3]),
    .east_tag_out    (link_tag[3]),
    .east_result_in  (link_result[3]),
    .result_valid    (result_valid[3]),
    .result_last     (result_last[3]),
    .result_data     (result_data[3*PSUM_W +: PSUM_W])
  );

  otoro_slice u_slice_4 (
    .clk             (clk),
    .rst             (slice_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .cfg_loop        (cfg_loop),
    .cfg_ii_m1       (cfg_ii_m1),
    .cfg_weight_bank (cfg_weight_bank),
    .loop_start      (loop_start),
    .loop_run        (loop_run),
    .iter_valid      (iter_valid),
    .load_en         (load_en[4]),
    .load_target     (load_target),
    .load_addr       (load_addr),
    .load_quarter    (load_quarter),
    .load_data       (load_data),
    .west_act_in     (link_act[3]),
    .west_valid_in   (link_valid[3]),
    .west_tag_in     (link_tag[3]),
    .west_result_out (link_result[3]),
    .east_act_out    (link_act[4]),
    .east_valid_out  (link_valid[4]),
    .east_tag_out    (link_tag[4]),
    .east_result_in  (link_result[4]),
    .result_valid    (result_valid[4]),
    .result_last     (result_last[4]),
    .result_data     (result_data[4*PSUM_W +: PSUM_W])
  );

  otoro_slice u_slice_5 (
    .clk             (clk),
    .rst             (slice_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .cfg_loop        (cfg_loop),
    .cfg_ii_m1       (cfg_ii_m1),
    .cfg_weight_bank (cfg_weight_bank),
    .loop_start      (loop_start),
    .loop_run        (loop_run),
    .iter_valid      (iter_valid),
    .load_en         (load_en[5]),
    .load_target     (load_target),
    .load_addr       (load_addr),
    .load_quarter    (load_quarter),
    .load_data       (load_data),
    .west_act_in     (link_act[4]),
    .west_valid_in   (link_valid[4]),
    .west_tag_in     (link_tag[4]),
    .west_result_out (link_result[4]),
    .east_act_out    (link_act[5]),
    .east_valid_out  (link_valid[5]),
    .east_tag_out    (link_tag[5]),
    .east_result_in  (link_result[5]),
    .result_valid    (result_valid[5]),
    .result_last     (result_last[5]),
    .result_data     (result_data[5*PSUM_W +: PSUM_W])
  );

  otoro_slice u_slice_6 (
    .clk             (clk),
    .rst             (slice_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .cfg_loop        (cfg_loop),
    .cfg_ii_m1       (cfg_ii_m1),
    .cfg_weight_bank (cfg_weight_bank),
    .loop_start      (loop_start),
    .loop_run        (loop_run),
    .iter_valid      (iter_valid),
    .load_en         (load_en[6]),
    .load_target     (load_target),
    .load_addr       (load_addr),
    .load_quarter    (load_quarter),
    .load_data       (load_data),
    .west_act_in     (link_act[5]),
    .west_valid_in   (link_valid[5]),
    .west_tag_in     (link_tag[5]),
    .west_result_out (link_result[5]),
    .east_act_out    (link_act[6]),
    .east_valid_out  (link_valid[6]),
    .east_tag_out    (link_tag[6]),
    .east_result_in  (link_result[6]),
    .result_valid    (result_valid[6]),
    .result_last     (result_last[6]),
    .result_data     (result_data[6*PSUM_W +: PSUM_W])
  );

  otoro_slice u_slice_7 (
    .clk             (clk),
    .rst             (slice_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .cfg_loop        (cfg_loop),
    .cfg_ii_m1       (cfg_ii_m1),
    .cfg_weight_bank (cfg_weight_bank),
    .loop_start      (loop_start),
    .loop_run        (loop_run),
    .iter_valid      (iter_valid),
    .load_en         (load_en[7]),
    .load_target     (load_target),
    .load_addr       (load_addr),
    .load_quarter    (load_quarter),
    .load_data       (load_data),
    .west_act_in     (link_act[6]),
    .west_valid_in   (link_valid[6]),
    .west_tag_in     (link_tag[6]),
    .west_result_out (link_result[6]),
    .east_act_out    (slice_7_east_act),
    .east_valid_out  (slice_7_east_valid),
    .east_tag_out    (slice_7_east_tag),
    .east_result_in  ('0),
    .result_valid    (result_valid[7]),
    .result_last     (result_last[7]),
    .result_data     (result_data[7*PSUM_W +: PSUM_W])
  );

  // The top's own chains are stitched in the layout flow.
  assign scan_out[19:16] = '0;

  // Slice 0 has no west neighbour and slice 7 no east neighbour.
  logic unused_links;
  assign unused_links = ^{scan_in[19:16], slice_0_west_result, slice_7_east_act, slice_7_east_valid, slice_7_east_tag,
                          result_valid[COLS-2:0], result_last[COLS-2:0]};

  // DESKEW
  logic [COLS*PSUM_W-1:0] aligned;
  logic aligned_valid;
  logic aligned_last;

  otoro_deskew u_deskew (
    .clk         (clk),
    .loop_mode   (loop_mode),
    .lane_delay  (run_lane_delay),
    .result_data (result_data),
    .aligned     (aligned)
  );

  // Slice COLS - 1 has no deskew stage, so its valid and last mark the aligned vector.
  assign aligned_valid = loop_mode ? loop_output_valid : matrix_active && result_valid[COLS-1];
  assign aligned_last = loop_mode ? loop_output_last : result_last[COLS-1];

  // ROUNDING
  logic push;
  logic push_last;
  logic [COLS*LANE_W-1:0] push_data;

  otoro_round_saturate u_round_saturate (
    .clk           (clk),
    .reset         (stream_reset),
    .loop_mode     (loop_mode),
    .shift         (run_out_shift),
    .aligned       (aligned),
    .aligned_valid (aligned_valid),
    .aligned_last  (aligned_last),
    .push          (push),
    .push_last     (push_last),
    .push_data     (push_data)
  );

  // OUTPUT FIFO AND M_AXIS REGISTER
  otoro_output_fifo u_output_fifo (
    .clk              (clk),
    .reset            (stream_reset),
    .test_mode        (test_mode),
    .push             (push),
    .push_last        (push_last),
    .push_data        (push_data),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .output_handshake (output_handshake),
    .empty            (output_empty)
  );

endmodule
