source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# GLOBAL ROUTE
# Any overflow stops the stage. The hop pins of slices 2 and 6 cross a gcell edge, so the router
# places them one gcell inside the slice's M6 obstruction, where it still reaches them on M6
# (record "Top global route at the slice edges").
source $::env(FASTROUTE_TCL)
set access_args {}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The first routed top read its clock nets far slower once routed than the tree builder's estimate,
# so setup and hold are repaired again here, on the routes' own parasitics, and so are slew and
# capacitance on the nets that the scan chains and the tree changed.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
# Slew is repaired here to 30% under the limit: on the release run's top, nets of the output FIFO's
# write data that fan out along the east column read up to 431.6 ps at sign-off (limit 320) once
# detailed-routed (record "Release run 1").
set ::env(SLEW_MARGIN) 30
repair_design_helper
repair_timing_helper -setup
# Hold into the slices is repaired with a margin for what these parasitics read kinder than the
# routed top's extraction (flow/scripts/slice_hold_margin.tcl).
source $::env(OTORO_SCRIPTS)/slice_hold_margin.tcl
otoro_slice_hold_margin on
repair_timing_helper -hold
otoro_slice_hold_margin off
# Slew and capacitance once more: on the trial top the timing repair left input-path nets at up to
# 359 ps of slew (limit 320).
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -global_routing
# The repairs read the routes from before them: on release run 10's base top, the nets that the
# incremental route laid again after 434 hold buffers read up to 569.7 ps of slew (place5597/A, a
# write-data net of the output FIFO, limit 320) and -93.7 ps of setup behind it, where the repair
# had left no slew violation and +0.1 ps. Slew and capacitance are therefore repaired again on the
# new routes, and routed again, until none is left, at most three times.
for {set round 1} {$round <= 3} {incr round} {
  set slew_violations [sta::max_slew_violation_count]
  set cap_violations [sta::max_capacitance_violation_count]
  utl::info FLW 12 "Slew repair on the new routes, round $round: $slew_violations slew and $cap_violations capacitance violations."
  if {$slew_violations == 0 && $cap_violations == 0} break
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -verbose
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
