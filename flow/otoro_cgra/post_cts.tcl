# LONG CLOCK WIRES
# The tree builder left leaf wires of up to about 110 um in the north band. Buffered there by
# repair_clock_nets, they clocked the load bus's first stage up to 137 ps after the mean, so such
# leaves are cut into groups first. The repair still takes longer wires higher in the tree, and
# runs ahead of the trunk, which it would buffer too.
otoro_regions_bound 60.0
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# SLICE CLOCK TRUNK
otoro_trunk_build clk BUFx12_ASAP7_75t_L

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, which the SDC reads only once
# the tree is built. SDC_FILE is unset at this stage.
set ::clock_tree_built 1
source $::env(OTORO_TOP_SDC)

# SCAN OUTPUT GATES
# With scan_en free, the flow sees a port to port path through the scan_out gates that takes both
# budgets and can't be met. Both sign-off modes hold scan_en by case analysis, and the tester
# changes it only between shift and capture, never in a cycle that samples scan_out.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
estimate_parasitics -placement

# BALANCE
# The regions' trees, the slices' trunk and axil_clk's tree brought together on their means.
set slice_lib $::env(OTORO_SLICE_VIEWS)/otoro_slice_slow.lib
otoro_regions_balance BUFx12_ASAP7_75t_L $slice_lib

# EARLY LEAVES
# Within a clock, leaves more than 25 ps ahead of the mean get up to three buffers ahead of them:
# the clock gates' branches are built as trees of their own, and the free leaves beside them come
# out early. The roots are balanced once more after.
source $::env(OTORO_SCRIPTS)/sram_clock.tcl
source $::env(OTORO_SCRIPTS)/clock_report.tcl
source $::env(OTORO_SCRIPTS)/clock_level.tcl
for {set round 0} {$round < 3} {incr round} {
  otoro_clock_level clk 25.0 BUFx4_ASAP7_75t_L
  otoro_clock_level axil_clk 25.0 BUFx4_ASAP7_75t_L
  estimate_parasitics -placement
}
otoro_regions_balance BUFx12_ASAP7_75t_L $slice_lib
detailed_placement
estimate_parasitics -placement

# TRUNK SPACING
# The trunk's nets, delay buffers ahead of its root included, route with double spacing
# (flow/otoro_cgra/clock_trunk.tcl).
otoro_trunk_ndr

# CLOCK ARRIVALS
otoro_clock_figures
report_clock_min_period
report_checks -path_delay max -group_path_count 10 -format end

# LONG DATA NETS
# Placement's repair left buffers at the driver's end of nets that run from the south band up the
# east column to the output FIFO's entries, up to 146 um of wire behind a BUFx3, which read 327 ps
# of slew at SS once routed (limit 320). Such nets get repeaters along their length.
repair_design -max_wire_length 80 -slew_margin 30 -verbose
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, with scan_en and test_mode free.
repair_timing_helper -setup
repair_timing_helper -hold
repair_timing_helper -hold
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SUPPLY
source $::env(OTORO_SCRIPTS)/connect_supply.tcl
