# MODE
# signoff gives SIGNOFF_MODE (func or shift). The flow gives none and leaves scan_en and test_mode
# free, so that repair sees shift paths too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "otoro_slice.sdc: unknown mode $mode"
}

# CLOCK
# Times in ps and loads in fF, as in the ASAP7 Liberty. 937.5 MHz in the mission modes, 100 MHz
# while shifting (the flow takes the first clk_period for synthesis).
set clk_period 1066.67
if {$mode eq "shift"} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
if {$mode eq "func"} {
  # Functional mode holds scan shift off and leaves every clock gate to its own enable.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode selects the scan inputs of every flop and forces every clock gate open.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# FANOUT
# The flow's repair keeps every net to 32 loads. Release run 4's slice, repaired for slew alone,
# left a scan-enable leaf of 92 register pins (about 90 fF of pin load on 94 um of M2 to M4) at
# 324.7 ps of slew after detailed routing, where the global route's estimate had stayed under 256.
# Sign-off judges slew and capacitance; this limit is the flow's means to them, not a sign-off limit.
if {$mode eq "flow"} {
  set_max_fanout 32 [current_design]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their arcs get twice the cell derate.
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# PORT ENVIRONMENT
# An output drives the channel (10 um) and up to 33 um of the neighbor's wire over its macro column
# before that side's port buffer: 43 um at about 0.18 fF/um plus 0.6 fF of buffer input.
set_load 8.5 [all_outputs]
# Every input, clk too, is driven by a port buffer of a neighbor or of the top. That buffer's delay
# into this slice's own pin also sits in the launching side's budget, which leaves a few ps of
# pessimism on each hop. The abstract is written without this line, or its arcs would carry it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold at every input assumes a neighbor's or the top's flop with no wire: the fastest scan flop's
# clock-to-output at FF (about 20 ps), less 15 ps of skew between slice clock pins, gives +5 ps.
# The derate on the unshared clock branches is not taken again here. Against a reference pin the
# slice's own analysis gets no reconvergence credit, so it already derates the whole tree on both
# sides, about 18 ps at FF, which covers the two slices' own trees. Flat timing checks the hop.
set input_min 5.0

# CLK: EAST-WEST HOP (loop mode) AND MATRIX LINKS
# One period T is split as: launching slice 0.68 T to its port, channel 0.04 T, receiving slice
# 0.22 T from its port to the register with setup, and 0.06 T (64 ps) for 32 ps of uncertainty,
# 15 ps of skew and 17 ps of branch derate. Each slice's own check already takes the 32 ps of
# uncertainty, so the port delays carry the other 32 ps.
#   input:  0.68 T + 0.04 T + 32 = 768.0 + 32 = 800.0 ps, leaving 0.22 T (234.7 ps)
#   output: 0.04 T + 0.22 T + 32 = 277.3 + 32 = 309.3 ps, leaving 0.68 T (725.3 ps)
# Westward (west_result_out into the west neighbor's east_result_in) the same split holds, with the
# crossing of the launching slice's macro column inside its 0.68 T.
set hop_inputs [get_ports {west_act_in[*] west_valid_in[*] west_tag_in[*] east_result_in[*]}]
set hop_outputs [get_ports {east_act_out[*] east_valid_out[*] east_tag_out[*] west_result_out[*]}]
set_input_delay {*}$outside -max 800.0 $hop_inputs
set_input_delay {*}$outside -min $input_min $hop_inputs
set_output_delay {*}$outside -max 309.3 $hop_outputs
# The receiving slice closes hold at its own inputs, so this side only keeps its data until the edge.
set_output_delay {*}$outside -min 0.0 $hop_outputs

# CLK: NORTH AND SOUTH PORTS
# Configuration, loop control, the load bus and reset come from top registers in the north band,
# and the result port goes to top registers in the south band. Each side holds a register, a wire
# across a band of at most 25 um and a few buffers (about 150 ps at SS), so neither is tight and
# the period is split evenly: T/2 = 533.3 ps each way.
set north_inputs [get_ports {rst cfg_* loop_start loop_run iter_valid load_*}]
set south_outputs [get_ports {result_*}]
set_input_delay {*}$outside -max 533.3 $north_inputs
set_input_delay {*}$outside -min $input_min $north_inputs
set_output_delay {*}$outside -max 533.3 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# CLK: SCAN PORTS
# In shift mode the top gives each scan port a quarter of the 10 ns shift period, 2.5 ns.
# Otherwise they are timed like the other top ports, at T/2, which also keeps the scan enable's
# buffer tree inside a cycle in the flow.
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_budget [expr {$mode eq "shift" ? 2500.0 : 533.3}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
