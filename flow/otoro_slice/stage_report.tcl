source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(OTORO_REPORT_STAGE)
load_design $stage.odb $stage.sdc

# PARASITICS
# Extracted for the final database, estimated from placement before that.
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage eq "6_final"} {
  if {![file exists $spef]} { error "stage report: no $spef" }
  foreach corner {slow fast} { read_spef -corner $corner $spef }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# TIMING
# Setup binds at the slow corner and hold at the fast one; the worst endpoints of each are listed.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "\n$stage setup at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 1
  puts "\n$stage hold at $corner"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK
source $::env(OTORO_SCRIPTS)/clock_report.tcl

# AREA AND VT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set standard 0.0
set macros 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} { set macros [expr {$macros + $area}]; continue }
  if {[$master getType] in {CORE_SPACER ENDCAP CORE_WELLTAP} || [string match FILLER* [$master getName]] \
      || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set standard [expr {$standard + $area}]
  set vt other
  regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt
  dict incr counts $vt
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "area: standard cells without taps and fill %.1f um2 (%d), macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $standard $cells $macros $core_area [expr {100.0 * ($standard + $macros) / $core_area}]]
dict for {vt count} $counts {
  puts [format "vt %s: %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
