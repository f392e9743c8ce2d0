# CLOCKS
# Both clock ports run at 100 MHz from the tester, edges aligned, so paths between them are timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# scan_en is 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 in every test mode
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# AXI4-Lite and interrupt, against axil_clk
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$axil_outside -max 2500 $axil_in
set_input_delay {*}$axil_outside -min 0 $axil_in
set_output_delay {*}$axil_outside -max 2500 $axil_out
set_output_delay {*}$axil_outside -min 0 $axil_out

# streams and scan, against clk
set clk_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_in[*] scan_en test_mode}]
set clk_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[*]}]
set_input_delay {*}$clk_outside -max 2500 $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set_output_delay {*}$clk_outside -max 2500 $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out

# RESETS
# rst_n and axil_rst_n are asynchronous and each enters a two-flop synchronizer
# (otoro_reset_sync), so no clock relation exists. The bound keeps each wire from the
# port to its synchronizer within one functional clk period, and hold is not checked.
set async_resets [get_ports {rst_n axil_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
