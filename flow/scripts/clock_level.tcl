# Leaves whose registers arrive more than tolerance ahead of their clock's mean get a buffer ahead of
# the leaf's own, once for each call, so that the early side of the spread closes up. Arrivals are
# the slow corner's.
set ::otoro_clock_level_count 0

proc otoro_clock_level {clock_port tolerance master_name} {
  set block [ord::get_db_block]
  set arrivals {}
  set by_name {}
  foreach pin [all_registers -clock $clock_port -edge_triggered -clock_pins] {
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$db_inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    dict set by_name [$db_inst getName] $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

  set delayed 0
  foreach net [otoro_clock_leaves $clock_port] {
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set name [[$iterm getInst] getName]
      if {[dict exists $by_name $name]} { lappend sinks [dict get $by_name $name] }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    set leaf_mean [expr {[tcl::mathop::+ {*}$sinks] / double([llength $sinks])}]
    if {$leaf_mean >= $mean - $tolerance} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} continue
    set parent [$input getNet]
    lassign [[$driver getInst] getLocation] x y
    set suffix level_[incr ::otoro_clock_level_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "[[$driver getInst] getName]_$suffix"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net_out [odb::dbNet_create $block "[$net getName]_$suffix"]
    $net_out setSigType CLOCK
    $input disconnect
    $input connect $net_out
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net_out
    incr delayed
  }
  puts [format "clock level: %s mean %.1f ps, %d leaves more than %.0f ps early got a buffer ahead" \
    $clock_port $mean $delayed $tolerance]
}
