source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Placed timing is judged at the slow corner alone
if {$::env(CORNERS) ne "slow"} {
  error "report_groups: CORNERS must be slow, not '$::env(CORNERS)'"
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

# Functional mode, with scan_en and test_mode held as the SDC holds them outside the flow
unset -nocomplain ::env(OTORO_SCAN_FREE) ::env(OTORO_INPUT_HOLD_MARGIN) ::env(OTORO_INPUT_SETUP_MARGIN)
read_sdc $::env(OTORO_ROOT)/constraints/otoro_cgra.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# PATH GROUPS
# A group is the paths from its ports or through its module's cells; a pattern that matches
# nothing stops the report.
set groups {
  {s_axis_input     -from    ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}}
  {credit           -through cells {u_credit_counter/*}}
  {skew_crossbar    -through cells {u_skew/*}}
  {load_bus         -through cells {u_load_bus/*}}
  {deskew           -through cells {u_deskew/*}}
  {round_saturate   -through cells {u_round_saturate/*}}
  {output_fifo      -through cells {u_output_fifo/*}}
  {axi4_lite        -through cells {u_axil_regs/*}}
}

set report [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_groups.rpt w]
set period [get_property [get_clocks clk] period]
puts $report "otoro_cgra $::env(FLOW_VARIANT) $::env(REPORT_STAGE), slow corner, func mode, clk period $period ps"
puts $report ""
puts $report [format "%-16s %9s  %-50s %s" group "WNS (ps)" startpoint endpoint]
set details {}
foreach group $groups {
  lassign $group name direction kind patterns
  switch $kind {
    ports { set objects [get_ports $patterns] }
    cells { set objects [get_cells $patterns] }
    pins  { set objects [get_pins $patterns] }
    clock { set objects [get_clocks $patterns] }
  }
  if {![llength $objects]} {
    error "report_groups: $name matches nothing ($patterns)"
  }
  set ends [find_timing_paths -path_delay max -group_path_count 1 $direction $objects]
  if {![llength $ends]} {
    error "report_groups: $name has no constrained path"
  }
  set end [lindex $ends 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  puts $report [format "%-16s %9.1f  %-50s %s" $name [sta::time_sta_ui [$end slack]] $start \
    [get_full_name [$end pin]]]
  lappend details $name $direction $objects
}

set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts $report [format "%-16s %9.1f  %-50s %s" all [sta::time_sta_ui [$worst slack]] \
  [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
puts $report ""
puts $report "worst setup slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"

# Cell mix
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  switch -glob $master {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set mix ""
dict for {vt count} $counts {
  append mix [format "  %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report "standard cells without taps: $cells,$mix"
close $report

# Worst path of each group, to the log
puts "\n==== all"
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}
foreach {name direction objects} $details {
  puts "\n==== $name"
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} $direction $objects
}
puts [exec cat $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_groups.rpt]
