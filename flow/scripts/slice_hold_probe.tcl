# SLICE INPUT HOLD PROBE
# Writes the hold slack (worst over the loaded corners, which is the fast one here) at every data
# input pin of the eight slices, one line a pin, into PROBE_OUT, and the fast-corner hold paths of
# the pins named in PROBE_PATHS into PROBE_OUT.NAME.rpt, either
#   PROBE_STAGE=grt:   on a top's 5_1_grt.odb, routed globally again here, with the flow's
#                      global-route parasitics (as the flow's repair reads them), or
#   PROBE_STAGE=final: on a routed database (PROBE_ODB, PROBE_SDC) with the SPEF of each corner
#                      (PROBE_SPEF_SLOW, PROBE_SPEF_FAST), such as sign-off's extraction.
# Both read the flow's SDC of the stage, so that the two compare like for like. Run in the top's
# ORFS settings (make -C $FLOW_HOME ... run RUN_SCRIPT=this). Used for the record "Hold at the
# slices' inputs"; a probe, not a check.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {PROBE_STAGE PROBE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "slice hold probe: $name is not set" }
}
if {$::env(PROBE_STAGE) eq "grt"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {$::env(PROBE_STAGE) eq "final"} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(PROBE_ODB)
  read_sdc $::env(PROBE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(PROBE_SPEF_SLOW)
  read_spef -corner fast $::env(PROBE_SPEF_FAST)
} else {
  error "slice hold probe: PROBE_STAGE must be grt or final, not '$::env(PROBE_STAGE)'"
}

set slices [get_cells -filter "ref_name == otoro_slice" *]
if {[llength $slices] != 8} { error "slice hold probe: [llength $slices] slices found, not 8" }
set out [open $::env(PROBE_OUT) w]
set count 0
foreach pin [get_pins -of_objects $slices] {
  if {[get_property $pin direction] ne "input"} continue
  set name [get_full_name $pin]
  if {[string match */clk $name]} continue
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} { error "slice hold probe: no hold slack at $name: '$slack'" }
  puts $out "pin $name $slack"
  incr count
}
close $out
puts "slice hold probe: $count pins written to $::env(PROBE_OUT)"
if {[info exists ::env(PROBE_PATHS)]} {
  foreach name $::env(PROBE_PATHS) {
    report_checks -path_delay min -to [get_pins $name] -corner fast -format full_clock_expanded \
      -fields {cap slew} -digits 1 > $::env(PROBE_OUT).[string map {/ _ [ _ ] _} $name].rpt
  }
}
