// AXI4-Lite slave with the control, status and configuration registers.
module otoro_axil_regs
  import otoro_pkg::*;
(
  input  logic        clk,                 // axil_clk
  input  logic        reset,

  // AXI4-LITE
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // CLK DOMAIN (synchronous, rising edges aligned)
  input  logic        busy,
  input  logic        clk_ready,           // the clk domain is out of reset
  input  logic        event_aborted,
  input  logic        event_tlast_error,
  input  logic        event_done,
  input  logic        event_clear_enable,
  output logic        ctrl_enable,
  output mode_e       ctrl_mode,
  output logic [23:0] mx_shape,
  output logic [8:0]  mx_weight,
  output logic [4:0]  out_shift,
  output logic [5:0]  loop_ii_m1,
  output logic [4:0]  loop_latency,
  output logic [23:0] lane_delay,
  output logic [21:0] load_cfg             // {words minus 1, first address, target, all, slice}
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int REGISTER_COUNT = 10;

  logic [4:1] status_sticky;               // DONE, TLAST_ERROR, ABORTED, REFUSED
  logic [4:1] irq_enable;

  // REGISTER IMAGES
  logic [31:0] image_ctrl;
  logic [31:0] image_status;
  logic [31:0] image_irq_enable;
  logic [31:0] image_mx_shape;
  logic [31:0] image_mx_weight;
  logic [31:0] image_out_shift;
  logic [31:0] image_loop_cfg;
  logic [31:0] image_lane_delay;
  logic [31:0] image_load_cfg;

  assign image_ctrl = {29'd0, ctrl_mode, ctrl_enable};
  assign image_status = {27'd0, status_sticky, busy};
  assign image_irq_enable = {27'd0, irq_enable, 1'b0};
  assign image_mx_shape = {8'd0, mx_shape};
  assign image_mx_weight = {23'd0, mx_weight};
  assign image_out_shift = {27'd0, out_shift};
  assign image_loop_cfg = {19'd0, loop_latency, 2'd0, loop_ii_m1};
  assign image_lane_delay = {8'd0, lane_delay};
  assign image_load_cfg = {8'd0, load_cfg[21:6], 2'd0, load_cfg[5:0]};

  // START CHECKS
  logic [2:0] lane_delay_largest;
  logic loop_config_valid;
  logic load_config_valid;

  always_comb begin
    lane_delay_largest = '0;
    for (int lane = 0; lane < COLS; lane++) begin
      if (lane_delay[3*lane +: 3] > lane_delay_largest) begin
        lane_delay_largest = lane_delay[3*lane +: 3];
      end
    end
  end

  assign loop_config_valid = loop_latency <= 5'(LOOP_LATENCY_MAX)
                          && loop_latency >= 5'(LOOP_OUT_OFFSET) + 5'(lane_delay_largest);
  assign load_config_valid = load_cfg[5:4] != 2'd3;

  logic unused_address;
  assign unused_address = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // WRITE CHANNELS
  // AW and W are taken together one cycle after both are valid, with one write outstanding.
  logic write_ready;
  logic write_fire;
  logic [5:0] write_index;
  logic [31:0] write_mask;

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign write_index = s_axil_awaddr[7:2];
  assign write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && !s_axil_bvalid && s_axil_awvalid && s_axil_wvalid;
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      s_axil_bresp <= write_index < 6'(REGISTER_COUNT) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [31:0] mask);
    return (old_value & ~mask) | (data & mask);
  endfunction

  logic write_ctrl;
  logic write_status;
  logic write_irq_enable;
  logic write_mx_shape;
  logic write_mx_weight;
  logic write_out_shift;
  logic write_loop_cfg;
  logic write_lane_delay;
  logic write_load_cfg;

  assign write_ctrl = write_fire && write_index == 6'(REG_CTRL >> 2);
  assign write_status = write_fire && write_index == 6'(REG_STATUS >> 2);
  assign write_irq_enable = write_fire && write_index == 6'(REG_IRQ_EN >> 2);
  assign write_mx_shape = write_fire && write_index == 6'(REG_MX_SHAPE >> 2);
  assign write_mx_weight = write_fire && write_index == 6'(REG_MX_WEIGHT >> 2);
  assign write_out_shift = write_fire && write_index == 6'(REG_OUT_SHIFT >> 2);
  assign write_loop_cfg = write_fire && write_index == 6'(REG_LOOP_CFG >> 2);
  assign write_lane_delay = write_fire && write_index == 6'(REG_LANE_DELAY >> 2);
  assign write_load_cfg = write_fire && write_index == 6'(REG_LOAD_CFG >> 2);

  // COMMANDS
  // Every field of CTRL is in byte 0, so a write without wstrb[0] is ignored. A hardware
  // clear of ENABLE (end of a load, or the clk domain in reset) is applied first, and a
  // write of the same edge is judged against the cleared state.
  logic command_enable;
  mode_e command_mode;
  logic hardware_clear;
  logic enable_judged;
  logic command_refused;
  logic command_ignored;
  logic ctrl_update;

  assign command_enable = s_axil_wdata[0];
  assign command_mode = mode_e'(s_axil_wdata[2:1]);
  assign hardware_clear = event_clear_enable || !clk_ready;
  assign enable_judged = ctrl_enable && !hardware_clear;

  always_comb begin
    command_refused = 1'b0;
    command_ignored = !s_axil_wstrb[0];
    if (command_enable && s_axil_wstrb[0]) begin
      if (command_mode == MODE_RESERVED) begin
        command_refused = 1'b1;
      end else if (enable_judged) begin
        command_refused = command_mode != ctrl_mode || command_mode == MODE_LOAD;
        command_ignored = !command_refused;
      end else if (busy || !clk_ready) begin
        command_refused = 1'b1;
      end else if (command_mode == MODE_LOOP) begin
        command_refused = !loop_config_valid;
      end else if (command_mode == MODE_LOAD) begin
        command_refused = !load_config_valid;
      end
    end
  end

  assign ctrl_update = write_ctrl && !command_refused && !command_ignored;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      ctrl_mode <= MODE_MATRIX;
    end else if (ctrl_update) begin
      ctrl_enable <= command_enable;
      ctrl_mode <= command_mode;
    end else if (hardware_clear) begin
      ctrl_enable <= 1'b0;
    end
  end

  // STATUS AND INTERRUPT
  logic [4:1] status_clear;
  logic [4:1] status_set;
  logic [4:1] status_next;
  logic [4:1] irq_enable_next;

  assign status_clear = write_status && s_axil_wstrb[0] ? s_axil_wdata[4:1] : 4'd0;
  assign status_set = {event_done, event_tlast_error, event_aborted, write_ctrl && command_refused};
  assign status_next = (status_sticky & ~status_clear) | status_set;
  assign irq_enable_next = write_irq_enable ? 4'(merge(image_irq_enable, s_axil_wdata, write_mask) >> 1) : irq_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_sticky <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      status_sticky <= status_next;
      irq_enable <= irq_enable_next;
      irq <= |(status_next & irq_enable_next);
    end
  end

  // CONFIGURATION

  always_ff @(posedge clk) begin
    if (reset) begin
      mx_shape <= '0;
      mx_weight <= '0;
      out_shift <= '0;
      loop_ii_m1 <= '0;
      loop_latency <= '0;
      lane_delay <= '0;
      load_cfg <= '0;
    end else begin
      if (write_mx_shape) begin
        mx_shape <= 24'(merge(image_mx_shape, s_axil_wdata, write_mask));
      end
      if (write_mx_weight) begin
        mx_weight <= 9'(merge(image_mx_weight, s_axil_wdata, write_mask));
      end
      if (write_out_shift) begin
        out_shift <= 5'(merge(image_out_shift, s_axil_wdata, write_mask));
      end
      if (write_loop_cfg) begin
        loop_ii_m1 <= 6'(merge(image_loop_cfg, s_axil_wdata, write_mask));
        loop_latency <= 5'(merge(image_loop_cfg, s_axil_wdata, write_mask) >> 8);
      end
      if (write_lane_delay) begin
        lane_delay <= 24'(merge(image_lane_delay, s_axil_wdata, write_mask));
      end
      if (write_load_cfg) begin
        load_cfg <= {16'(merge(image_load_cfg, s_axil_wdata, write_mask) >> 8),
                     6'(merge(image_load_cfg, s_axil_wdata, write_mask))};
      end
    end
  end

  // READ CHANNELS
  logic read_ready;
  logic read_fire;
  logic [5:0] read_index;
  logic [31:0] read_value;

  assign s_axil_arready = read_ready;
  assign read_fire = read_ready && s_axil_arvalid;
  assign read_index = s_axil_araddr[7:2];

  always_comb begin
    case (read_index)
      6'(REG_CTRL >> 2): read_value = image_ctrl;
      6'(REG_STATUS >> 2): read_value = image_status;
      6'(REG_IRQ_EN >> 2): read_value = image_irq_enable;
      6'(REG_MX_SHAPE >> 2): read_value = image_mx_shape;
      6'(REG_MX_WEIGHT >> 2): read_value = image_mx_weight;
      6'(REG_OUT_SHIFT >> 2): read_value = image_out_shift;
      6'(REG_LOOP_CFG >> 2): read_value = image_loop_cfg;
      6'(REG_LANE_DELAY >> 2): read_value = image_lane_delay;
      6'(REG_LOAD_CFG >> 2): read_value = image_load_cfg;
      6'(REG_ID >> 2): read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_ready <= !read_ready && !s_axil_rvalid && s_axil_arvalid;
      if (read_fire) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      s_axil_rresp <= read_index < 6'(REGISTER_COUNT) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
