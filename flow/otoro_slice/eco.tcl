source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The routed slice's extraction, at both corners (the kit has one set of rules). Nets that the
# ECO changes are estimated from their global route.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef }
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FIXED CELLS
# Only cells that the ECO adds or changes may move.
remove_fillers
set before {}
set unchanged {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK LEAVES WITH SLOW EDGES
# Sign-off holds clock-pin slew to 60 ps at TT, and a few sinks at the far end of long leaves
# read 63. Such a leaf gets a second buffer of the same kind on the same input, next to its far
# sinks, and the half of its sinks farther from the first buffer.
set touched {}
set split 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew < $::env(OTORO_ECO_SLEW)} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[dict exists $touched [$net getName]]} continue
  set driver ""
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set leaf [$driver getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  set sinks {}
  foreach term [$net getITerms] {
    if {$term eq $driver} continue
    lassign [[$term getInst] getLocation] x y
    lappend sinks [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $term $x $y]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set far_x [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 3 }]] / [llength $far]}]
  set twin [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_eco"]
  $twin setLocation [expr {int($far_x)}] [expr {int($far_y)}]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block "[$net getName]_eco"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach sink $far {
    set term [lindex $sink 1]
    $term disconnect
    $term connect $twin_net
  }
  dict set touched [$net getName] 1
  dict set touched [$twin_net getName] 1
  dict set touched [[[$leaf findITerm A] getNet] getName] 1
  incr split
  puts [format "eco: %s (%.1f ps at %s) split, %d of %d sinks to %s" [$net getName] $slew \
    [get_full_name $pin] [llength $far] [llength $sinks] [$twin getName]]
}

# HOLD
# The last few endpoints short of the margin at FF get delay before their D pins.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(OTORO_ECO_HOLD_MARGIN) -verbose
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }

# REROUTE
# Nets on a new or resized cell lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  set changed [dict exists $touched [$net getName]]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { set changed 1 }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 12 "eco: wires of $rerouted nets removed"
global_route -end_incremental
set route_args {}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 20 -verbose 1 {*}$route_args

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
source $::env(OTORO_SCRIPTS)/connect_supply.tcl
check_placement -verbose
utl::info FLW 12 "eco: $split leaves split"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
