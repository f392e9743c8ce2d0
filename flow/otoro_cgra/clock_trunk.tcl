# The slices' clock pins hang on a trunk of our own, an H-tree along the north band, and the
# tree builder sees only the top's own registers and clock gates. The slice pins come off clk before
# the tree is built and go onto the trunk after it. The roots are then delayed so that the slices'
# registers, the top's clk registers and its axil_clk registers arrive together on average.

proc otoro_trunk_detach {clock_port} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set ::otoro_trunk_pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::otoro_trunk_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  if {[llength $::otoro_trunk_pins] != 8} {
    error "clock trunk: [llength $::otoro_trunk_pins] slice clock pins on $clock_port, expected 8"
  }
  puts "clock trunk: [llength $::otoro_trunk_pins] slice clock pins taken off $clock_port"
}

proc otoro_trunk_cell {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clock trunk: $master_name is not loaded" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "clock trunk: instance $name is taken" }
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {int(round($x * $dbu / [$site getWidth])) * [$site getWidth]}]
  set y [expr {int(round($y * $dbu / [$site getHeight])) * [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc otoro_trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "clock trunk: net $name is taken" }
  $net setSigType CLOCK
  return $net
}

proc otoro_trunk_center {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer at the middle of its loads, driving them from a net of its own.
proc otoro_trunk_stage {name master_name loads y} {
  set xs [lmap load $loads { lindex [otoro_trunk_center $load] 0 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set buffer [otoro_trunk_cell $name $master_name $x $y]
  set net [otoro_trunk_net ${name}_out]
  [$buffer findITerm Y] connect $net
  foreach load $loads { $load connect $net }
  return [$buffer findITerm A]
}

# Four levels of BUFx12 over the eight pins: one beside each pin, then pairs, quads and the whole
# row, each buffer at the middle of what it drives and all at one height in the north band, so that
# every pin sees the same wire and load. Without the buffers beside the pins, a pair's 70 um of
# wire gave 103 ps of slew at the pins at SS.
proc otoro_trunk_build {clock_port master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach pin $::otoro_trunk_pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lappend pins [list [lindex [otoro_trunk_center $iterm] 0] $iterm]
  }
  set pins [lmap item [lsort -real -index 0 $pins] { lindex $item 1 }]
  set pin_y [lindex [otoro_trunk_center [lindex $pins 0]] 1]
  set y [expr {$pin_y + 6.0}]

  set leaves {}
  for {set k 0} {$k < 8} {incr k} {
    lappend leaves [otoro_trunk_stage clk_trunk_leaf_$k $master_name [list [lindex $pins $k]] $y]
  }
  set pairs {}
  for {set k 0} {$k < 8} {incr k 2} {
    lappend pairs [otoro_trunk_stage clk_trunk_pair_[expr {$k / 2}] $master_name [lrange $leaves $k [expr {$k + 1}]] $y]
  }
  set quads {}
  for {set k 0} {$k < 4} {incr k 2} {
    lappend quads [otoro_trunk_stage clk_trunk_quad_[expr {$k / 2}] $master_name [lrange $pairs $k [expr {$k + 1}]] $y]
  }
  set root [otoro_trunk_stage clk_trunk_root $master_name $quads $y]
  $root connect [[$block findBTerm $clock_port] getNet]
  puts "clock trunk: 15 $master_name from $clock_port to the slice pins at y [format %.2f $y] um"
}

# Mean arrival at the slow corner over register clock pins. A slice's registers are its clock pin
# plus the mean of the insertion delays that its Liberty view gives.
proc otoro_trunk_mean {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} continue
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} { error "clock trunk: no arrival on [llength $pins] clock pins" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc otoro_trunk_insertion {liberty} {
  set file [open $liberty]
  set kind ""
  set values {}
  while {[gets $file line] >= 0} {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} { set kind $side }
    if {$kind ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      dict set values $kind $value
      set kind ""
    }
  }
  close $file
  if {![dict exists $values min] || ![dict exists $values max]} {
    error "clock trunk: no clock tree path arcs on the clock pin in $liberty"
  }
  return [expr {([dict get $values min] + [dict get $values max]) / 2.0}]
}

# One buffer ahead of the given input pin, on a net of its own, next to the pin's driver.
proc otoro_trunk_delay {iterm name master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  lassign [otoro_trunk_center $iterm] x y
  set buffer [otoro_trunk_cell $name $master_name $x $y]
  set out [otoro_trunk_net ${name}_out]
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm Y] connect $out
  [$buffer findITerm A] connect $net
  return [$buffer findITerm A]
}

proc otoro_trunk_balance {master_name liberty} {
  set insertion [otoro_trunk_insertion $liberty]
  set block [ord::get_db_block]
  set roots [dict create \
    slices [[$block findInst clk_trunk_root] findITerm A] \
    clk [otoro_trunk_root_of clk] \
    axil_clk [otoro_trunk_root_of axil_clk]]
  set count 0
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set slice_pins [lmap pin $::otoro_trunk_pins { get_pins [join $pin /] }]
    set means [dict create \
      slices [expr {[otoro_trunk_mean $slice_pins] + $insertion}] \
      clk [otoro_trunk_mean [otoro_trunk_register_pins clk]] \
      axil_clk [otoro_trunk_mean [otoro_trunk_register_pins axil_clk]]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest ""
    dict for {name mean} $means {
      if {$earliest eq "" || $mean < [dict get $means $earliest]} { set earliest $name }
    }
    puts [format "clock trunk: round %d, mean arrival at SS slices %.1f, clk %.1f, axil_clk %.1f ps" $round \
      [dict get $means slices] [dict get $means clk] [dict get $means axil_clk]]
    # A BUFx12 ahead of a root adds about 23 ps at SS, so a spread below that is the best it can do.
    if {$latest - [dict get $means $earliest] < 20.0} break
    set root [otoro_trunk_delay [dict get $roots $earliest] clk_trunk_delay_[incr count] $master_name]
    dict set roots $earliest $root
  }
  puts "clock trunk: $count delay buffers ahead of the roots"
}

# The input of the first cell on a clock port's net that is not the trunk.
proc otoro_trunk_root_of {clock_port} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "clk_trunk_root"} continue
    lappend found $iterm
  }
  if {[llength $found] != 1} {
    error "clock trunk: $clock_port drives [llength $found] cells besides the trunk, expected its tree's root"
  }
  return [lindex $found 0]
}

proc otoro_trunk_register_pins {clock_name} {
  set found {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend found $pin
  }
  return $found
}

# The trunk's nets take the double spacing that the tree builder gives its own root nets (its
# non-default rule, CTS_NDR_*, the same width). In release run 7's narrowed top, whose north band
# is 12.96 um shorter, the root's net read 54.7 fF once extracted against 36.0 fF in the base top
# (279.8 against 290.1 um of wire), its quads 102.8 and 86.8 ps at SS against 67.3 and 69.1, so that
# slices 3 and 4 were clocked 16.5 ps apart (limit 15), and the slices' clock came out up to 15 ps
# later than the global route's parasitics had read (record "Hold at the slices' inputs").
proc otoro_trunk_ndr {} {
  set block [ord::get_db_block]
  set rule ""
  foreach candidate [$block getNonDefaultRules] {
    if {[string match CTS_NDR_* [$candidate getName]]} { set rule $candidate; break }
  }
  if {$rule eq ""} { error "clock trunk: the tree builder left no non-default rule to copy" }
  set count 0
  foreach net [$block getNets] {
    if {![string match clk_trunk_*_out [$net getName]]} continue
    $net setNonDefaultRule $rule
    incr count
  }
  if {$count < 15} { error "clock trunk: $count trunk nets found, expected at least 15" }
  puts "clock trunk: rule [$rule getName] on $count trunk nets"
}
