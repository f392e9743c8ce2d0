# The arrival at a slice's clock pin is read at the pin's first loads inside the slice, which
# are the same cells in every slice, so neighbors are compared load by load.
proc clock_pin_loads {slice} {
  set loads {}
  set pins [[get_pins $slice/clk] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && [string match $slice/* [get_full_name $pin]]} { lappend loads $pin }
  }
  $pins finish
  if {![llength $loads]} { error "clock levels: no load of $slice/clk inside $slice" }
  return $loads
}

proc arrival_of {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {$time eq "" || abs($time) > 1e6} { return "" }
  return $time
}

proc clock_statistics {times} {
  if {![llength $times]} { error "clock levels: a level has no register with an arrival" }
  set sum [tcl::mathop::+ {*}$times]
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc clock_levels {slices macros limit estimate} {
  set misses 0

  # REGISTERS BY LEVEL
  set levels [concat $slices top]
  foreach level $levels { foreach side {max min} { set times($level,$side) {} } }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    set level top
    regexp {^(u_slice_\d+)/} [get_full_name $pin] -> level
    foreach side {max min} {
      set time [arrival_of $pin $side]
      if {$time ne ""} { lappend times($level,$side) $time }
    }
  }

  # SLICE CLOCK PINS
  foreach slice $slices {
    foreach pin [clock_pin_loads $slice] {
      set load [string range [get_full_name $pin] [string length $slice/] end]
      foreach side {max min} {
        set time [arrival_of $pin $side]
        if {$time eq ""} { error "clock levels: no arrival at [get_full_name $pin]" }
        dict set pin_times $slice $load $side $time
      }
    }
  }

  set note [expr {$estimate ? " (estimate: slice pins set, top registers at the slices' mean)" : ""}]
  puts ""
  puts "clock arrivals at the rising edge, ps$note"
  puts [format "%-14s %9s %8s %8s %8s   %9s %8s %8s %8s" level "late pin" min mean max "early pin" min mean max]
  set all_times(max) {}
  set all_times(min) {}
  foreach level $levels {
    set fields [list $level]
    foreach side {max min} {
      if {$level eq "top"} {
        lappend fields -
      } else {
        set pin_side [lmap {load sides} [dict get $pin_times $level] {dict get $sides $side}]
        lappend fields [format %.1f [expr {$side eq "max" ? [tcl::mathfunc::max {*}$pin_side] : [tcl::mathfunc::min {*}$pin_side]}]]
      }
      set level_times $times($level,$side)
      lappend fields {*}[lmap value [clock_statistics $level_times] {format %.1f $value}]
      lappend all_times($side) {*}$level_times
    }
    puts [format "%-14s %9s %8s %8s %8s   %9s %8s %8s %8s" {*}$fields]
  }
  set spread {}
  foreach side {max min} {
    lassign [clock_statistics $all_times($side)] low mean high
    lappend spread [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]
  }
  puts [format "all registers: late min %s mean %s max %s, spread %s; early min %s mean %s max %s, spread %s" {*}$spread]

  # NEIGHBOR SKEW
  puts ""
  puts [format "%-24s %8s %8s %8s  %s" "slice clock pins" late early limit result]
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set skew {max 0.0 min 0.0}
    dict for {load sides} [dict get $pin_times $west] {
      if {![dict exists $pin_times $east $load]} { error "clock levels: $east/$load missing, the slices differ" }
      foreach side {max min} {
        set difference [expr {abs([dict get $sides $side] - [dict get $pin_times $east $load $side])}]
        if {$difference > [dict get $skew $side]} { dict set skew $side $difference }
      }
    }
    set worst [tcl::mathfunc::max {*}[dict values $skew]]
    set result [expr {$worst > $limit ? "MISS" : "ok"}]
    if {$worst > $limit} { incr misses }
    puts [format "%-24s %8.1f %8.1f %8.1f  %s" "$west - $east" [dict get $skew max] [dict get $skew min] $limit $result]
  }
  return $misses
}
