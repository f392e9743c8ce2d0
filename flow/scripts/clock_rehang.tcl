# Port budgets count from the mean clock arrival, and sign-off holds the registers on port paths
# within 30 ps of it. A port register whose leaf arrives far from the mean moves to the nearest leaf
# net of the same tree whose driver arrives close to the mean. Arrivals are the slow corner's.
# The clock of the port's name is the one that the port carries.
proc otoro_clock_rehang {clock_port tolerance radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_name $clock_port

  # MEAN OVER THE CLOCK'S REGISTERS
  set arrivals {}
  set registers {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$db_inst getMaster] isBlock]} continue
    dict set registers [$db_inst getName] $pin
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} continue
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} { error "clock rehang: no register of $clock_name has an arrival" }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

  # LEAVES NEAR THE MEAN
  set leaves {}
  foreach net [otoro_clock_leaves $clock_port] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set pin [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival - $mean) > $tolerance / 2.0} continue
      lassign [$driver getLocation] x y
      lappend leaves [list $net $x $y $arrival]
    }
  }

  # PORT REGISTERS FAR FROM IT
  set moved 0
  set kept 0
  foreach name [dict keys [otoro_port_registers]] {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    if {![dict exists $registers $name]} continue
    set pin [dict get $registers $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival - $mean) <= $tolerance} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$distance > $radius} continue
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { incr kept; continue }
    $clock_iterm disconnect
    $clock_iterm connect [lindex $best 1]
    incr moved
  }
  puts [format "clock rehang: %s mean %.1f ps, %d leaves within %.1f ps, %d port registers moved,\
    %d left with no leaf within %.0f um" $clock_name $mean [llength $leaves] [expr {$tolerance / 2.0}] \
    $moved $kept $radius]
}
