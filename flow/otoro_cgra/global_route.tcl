source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# GLOBAL ROUTE
# The flow's own step reroutes incrementally after its repairs without -allow_congestion, which
# stops it at the slice edges' overflow (see config.mk), so this stage routes once and writes the
# guides. Timing was repaired after the tree.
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

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
