# ECO ON A ROUTED DATABASE, AT EITHER LEVEL
# Threshold-voltage swaps on the routed database (flow/scripts/eco_vt.tcl): hold endpoints under
# OTORO_ECO_HOLD_MARGIN ps get a slower flavour on a cell that drives them, setup endpoints under
# OTORO_ECO_SETUP_MARGIN ps a faster one on their worst path, each where the other side keeps
# OTORO_ECO_GUARD ps. No wire moves, so the routes stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# PARASITICS AND MODE
# Sign-off's own extraction of this layout (SS.spef and FF.spef in OTORO_ECO_SPEF_DIR, from a
# sign-off run on the same database) when given, else the flow's, at both corners. The level's
# functional constraints (OTORO_ECO_SDC) are read again as the flow reads them. The slice's take
# SIGNOFF_MODE = func and hold scan_en and test_mode at 0. The top's see OTORO_SCAN_FREE, which
# flow/otoro_cgra/config.mk exports, and leave both pins free with setup false paths from them, so
# the round's hold view includes the shift paths, as the flow's own repairs do.
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty OTORO_ECO_SPEF_DIR]} {
  read_spef -corner slow $::env(OTORO_ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(OTORO_ECO_SPEF_DIR)/FF.spef
} else {
  foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(OTORO_ECO_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(OTORO_SCRIPTS)/eco_vt.tcl
otoro_eco_vt min $::env(OTORO_ECO_HOLD_MARGIN) $::env(OTORO_ECO_GUARD) 4
otoro_eco_vt max $::env(OTORO_ECO_SETUP_MARGIN) $::env(OTORO_ECO_GUARD) 12
otoro_eco_vt min $::env(OTORO_ECO_HOLD_MARGIN) $::env(OTORO_ECO_GUARD) 4
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_placement -verbose

# The round changes no constraint, so the flow's SDC goes on as it came: one written here would
# carry sign-off's functional mode (scan_en held low), and views written from it would lose the
# scan ports' arcs.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
