# HOLD-BUFFER ECO ON A ROUTED DATABASE, AT EITHER LEVEL
# For hold endpoints that the threshold-voltage round (flow/scripts/eco.tcl) leaves under
# OTORO_ECO_HOLD_MARGIN ps: a buffer (OTORO_ECO_HOLD_CELL) ahead of each such register or block
# pin, where its setup slack keeps OTORO_ECO_HOLD_SETUP_GUARD ps. Unlike a flavour swap this adds
# cells, so the round is an incremental one: fillers out, the buffers placed with every other cell
# locked, the changed nets' wires destroyed and routed again, fillers back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# PARASITICS AND MODE, as in flow/scripts/eco.tcl: sign-off's extraction when given, else the flow's.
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
set margin $::env(OTORO_ECO_HOLD_MARGIN)
set guard $::env(OTORO_ECO_HOLD_SETUP_GUARD)
set cell_name $::env(OTORO_ECO_HOLD_CELL)
set lib_cell [lindex [get_lib_cells */$cell_name] 0]
if {$lib_cell eq ""} { utl::error FLW 931 "eco hold: no library cell $cell_name" }

# ENDPOINTS
# Register and block data pins only: an output port's hold is its budget at the top, which a
# buffer ahead of the port would not move for the block's users in a known way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chosen {}
set seen [dict create]
foreach item [otoro_eco_short_endpoints min $margin] {
  lassign $item endpoint slack kind
  # A slice's data pin is listed both as a register data pin and as a block pin (release run 5
  # listed each twice); one buffer serves it.
  if {[dict exists $seen [get_full_name $endpoint]]} continue
  dict set seen [get_full_name $endpoint] 1
  if {$kind ne "pin"} {
    puts [format "eco hold: output port %s at %.1f ps left alone" [get_full_name $endpoint] $slack]
    continue
  }
  # An endpoint without a setup check (INF) has room for the buffer.
  set setup [get_property $endpoint slack_max]
  if {$setup eq "INF" || (![string is double -strict $setup] ? 0 : $setup > 1e6)} { set setup 1e30 }
  if {![string is double -strict $setup] || $setup < $guard} {
    puts [format "eco hold: %s at %.1f ps left alone, setup %s ps under the guard" [get_full_name $endpoint] $slack $setup]
    continue
  }
  lappend chosen [list $endpoint $slack $setup]
}
puts "eco hold: [llength $chosen] endpoints get a buffer"
# A round is for the last few endpoints. Hundreds point at a flow or parasitics that are off, which
# buffers would hide.
set limit [expr {[env_var_exists_and_non_empty OTORO_ECO_HOLD_LIMIT] ? $::env(OTORO_ECO_HOLD_LIMIT) : 200}]
if {[llength $chosen] > $limit} {
  utl::error FLW 934 "eco hold: [llength $chosen] endpoints under $margin ps, more than $limit; database unchanged"
}
# With nothing to do the routed database stands as it is, and the caller keeps its files.
if {![llength $chosen]} {
  utl::info FLW 13 "eco hold: no endpoint under $margin ps that a buffer can take; database unchanged"
  set marker [open $::env(RESULTS_DIR)/6_eco_hold.none w]
  puts $marker "no endpoint under $margin ps"
  close $marker
  exit
}
file delete -force $::env(RESULTS_DIR)/6_eco_hold.none

# EDITS
# The fillers go first: locked, they stayed, and in release run 5 the one buffer of the base top found
# no free site (DPL-0036). Every placed cell is then locked, so that legalisation moves only the new
# buffers.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}
set index 0
foreach item $chosen {
  lassign $item endpoint slack setup
  set db_pin [sta::sta_to_db_pin $endpoint]
  set net [$db_pin getNet]
  set inst [$db_pin getInst]
  # A slice's pin lies far from the slice's origin: the buffer goes to the pin itself (release run 7
  # placed those at the slices' south-west corners). A register's origin is next to its pin.
  if {[[$inst getMaster] isBlock]} {
    set box [$db_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    set location [$inst getLocation]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
  }
  insert_buffer -buffer_cell $cell_name -load_pins [list [get_full_name $endpoint]] \
    -location [list $x $y] -buffer_name otoro_eco_hold_$index -net_name otoro_eco_hold_net_$index
  # insert_buffer appends a number to the names that it is given, so the new net is read back from
  # the endpoint's pin (release run 5's base top: otoro_eco_hold_net_0 was not found by that name).
  set new_net [$db_pin getNet]
  if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
    utl::error FLW 935 "eco hold: no buffer went ahead of [get_full_name $endpoint]"
  }
  set buffer ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [[$iterm getInst] getName] }
  }
  puts [format "eco hold: %s (%s) on net %s ahead of %s, hold %.1f ps, setup %s ps" \
    $buffer $cell_name [$new_net getName] [get_full_name $endpoint] $slack \
    [expr {$setup > 1e29 ? "unchecked" : [format %.1f $setup]}]]
  lappend touched [$net getName] [$new_net getName]
  incr index
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
utl::info FLW 12 "Placement violations [check_placement -verbose]."

# ROUTES
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 932 "eco hold: net $name is gone" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_hold_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
# The router can stop with DRT-1231 at a pin without an access point on a net that no edit touched
# (release run 7's narrowed top: u_output_fifo/g_entry[17].stored[126]'s SE, ten minutes in). That
# net's wires are destroyed too, its guides kept, and the route run again, a few rounds at most.
proc otoro_route_eco {} { detailed_route {*}$::route_args }
set rounds [expr {[env_var_exists_and_non_empty OTORO_ECO_ROUTE_ROUNDS] ? $::env(OTORO_ECO_ROUTE_ROUNDS) : 6}]
for {set round 1} {1} {incr round} {
  set route_log ""
  if {![catch {tee -variable route_log otoro_route_eco} message]} break
  if {![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    utl::error FLW 936 "eco hold: detailed routing stopped ($message)"
  }
  if {$round >= $rounds} {
    utl::error FLW 937 "eco hold: detailed routing stopped at a pin without access in $round rounds, the last at $pin_name"
  }
  # The router prints the database's name, brackets escaped; the plain name is tried too.
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 938 "eco hold: no net found at $pin_name, where detailed routing found no access"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  utl::info FLW 14 "eco hold: round $round stopped at $pin_name without access; wires of net [$net getName] destroyed, routing again"
}
if {![design_is_routed]} { utl::error FLW 933 "eco hold: nets left unrouted" }
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 12 "Placement violations [check_placement -verbose]."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
