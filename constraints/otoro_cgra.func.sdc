# CLOCKS
# 937.5 MHz, rounded down so that the divided clock also stays within the specification's period.
create_clock -name clk -period 1066.66 [get_ports clk]

# axil_clk is divided by two from clk outside the block with rising edges aligned, so
# every path between the two domains is timed as synchronous.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds scan and test off. The flow leaves both free (OTORO_SCAN_FREE)
# so that the shift paths get hold repair from the same constraints.
if {![info exists ::env(OTORO_SCAN_FREE)]} {
  # scan_en is 0 in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is 0 in functional mode
  set_case_analysis 0 [get_ports test_mode]
} else {
  # With scan free, the flow would time scan_en into every scan mux and clock gate, and the chains'
  # last stages to scan_out, against this mode's budgets. Neither path exists here, since scan_en
  # and test_mode are held at 0, and shift mode times them at 2.5 ns. Hold stays timed, so that
  # the shift paths still get hold repair.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# The inputs' hold budget is 0 ps after the mean arrival. The flow repairs hold on its own
# parasitics and the slice's timing views, and on the release run's routed top sign-off read hold
# on paths from scan and stream inputs down to -15.3 ps (-29.6 ps narrowed) where the flow had
# left at least +1.9 ps (record "Release run 1"). The flow and its ECO round therefore take the
# inputs' minimum delay OTORO_INPUT_HOLD_MARGIN ps earlier (flow/otoro_cgra/config.mk); without
# it, as in sign-off and the project's flat timing, the budget is 0.
set in_min 0
if {[info exists ::env(OTORO_INPUT_HOLD_MARGIN)]} { set in_min [expr {-$::env(OTORO_INPUT_HOLD_MARGIN)}] }

# The flow also takes the inputs' maximum delay OTORO_INPUT_SETUP_MARGIN ps later
# (flow/otoro_cgra/config.mk). The budgets count from the mean arrival of the registers that the
# timing sees: at the top, with the slices as hardened blocks, its own registers; in the project's
# flat timing, every register of the block, whose mean came 22.5 ps later at
# SS on release run 5's base top (573.3 against 595.8 ps), so that flat timing read m_axis_tready
# into the output FIFO at -16.4 ps where sign-off read +8.0 ps (record "Release run 5"). Without the
# variable, as in sign-off and flat timing, it is 0.
set in_late 0
if {[info exists ::env(OTORO_INPUT_SETUP_MARGIN)]} { set in_late $::env(OTORO_INPUT_SETUP_MARGIN) }

# s_axis, against clk
set s_axis_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_outside -max [expr {480 + $in_late}] $s_axis_in
set_input_delay {*}$clk_outside -min $in_min $s_axis_in
set_output_delay {*}$clk_outside -max 480 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# m_axis, against clk
set m_axis_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$clk_outside -max [expr {425 + $in_late}] [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min $in_min [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 425 $m_axis_out
set_output_delay {*}$clk_outside -min 0 $m_axis_out

# AXI4-Lite and interrupt, against axil_clk
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$axil_outside -max [expr {1000 + $in_late}] $axil_in
set_input_delay {*}$axil_outside -min $in_min $axil_in
set_output_delay {*}$axil_outside -max 1000 $axil_out
set_output_delay {*}$axil_outside -min 0 $axil_out

# scan, against clk
set scan_in_ports [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$clk_outside -max [expr {500 + $in_late}] $scan_in_ports
set_input_delay {*}$clk_outside -min $in_min $scan_in_ports
set_output_delay {*}$clk_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and axil_rst_n are asynchronous and each enters a two-flop synchronizer
# (otoro_reset_sync), so no clock relation exists. The bound keeps each wire from the
# port to its synchronizer within one clk period, and hold is not checked.
set async_resets [get_ports {rst_n axil_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
