# OUTPUT ARCS AT THE PORT
# A load set on an output port after the design has been timed takes the port's net off its
# parasitics, so write_timing_model's output arcs leave out the wire to the pin, and it gives each
# output its latest delay alone. These procedures time every output again at each load of the
# model's tables, latest and earliest, with the parasitics read again after each set_load. Paths
# from an input delay are left out, as the model sets port delays aside.
set port_arcs_label "port arcs"

proc output_loads {text} {
  set loads {}
  # The output arcs' tables are the model's only delay and transition tables with an index; their
  # template's name depends on the model (template_2 from a routed slice, template_1 from a placed one).
  foreach {match values} [regexp -all -inline {(?:cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{\s*index_1\("([^"]*)"\)} $text] {
    foreach value [split $values ,] { lappend loads [format %.5f [string trim $value]] }
  }
  set loads [lsort -unique -real $loads]
  if {![llength $loads]} { error "$::port_arcs_label: no load index in the model's output arcs" }
  return $loads
}

# The clock port and edge that launch a path, from its tag (index, corner, edge and side, clock,
# clock edge)
proc path_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark]} {
    error "$::port_arcs_label: no clock in the path tag '[$path tag]'"
  }
  set source [lindex [get_property [get_clocks $name] sources] 0]
  return [list [get_full_name $source] [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]]
}

# {port edge load side} -> {arrival slew clock_port clock_edge}, side max for the latest and min
# for the earliest. reread is run after each set_load, to read the parasitics again.
proc port_timing {loads reread} {
  set timing {}
  foreach load $loads {
    set_load $load [all_outputs]
    uplevel #0 $reread
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach edge {rise fall} {
        foreach side {max min} {
          set bound ""
          set clock ""
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[string match *unclocked* [$path tag]]} continue
            set start [[$path start_path] pin]
            if {[$start is_top_level_port] && ![sta::is_clock_src $start]} continue
            set launch [path_clock $path]
            if {$clock ne "" && $launch ne $clock} {
              error "$::port_arcs_label: $name is reached from $clock and from $launch, and an output is timed for one clock"
            }
            set clock $launch
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$bound eq "" || ($side eq "max" ? $arrival > $bound : $arrival < $bound)} { set bound $arrival }
          }
          $paths finish
          if {$bound eq ""} continue
          set slew [get_property $port slew_${side}_$edge]
          if {![string is double -strict $slew]} { error "$::port_arcs_label: no $side $edge slew at $name" }
          dict set timing [list $name $edge $load $side] [list $bound $slew {*}$clock]
        }
      }
    }
  }
  return $timing
}

# The model's group of an output with each delay and slew replaced by the port's latest (max) or
# earliest (min), from the caller's port_timing.
proc port_group {pin block side} {
  set lines {}
  set kind ""
  set index {}
  set replaced 0
  set related ""
  set type ""
  regexp {related_pin : "([^"]+)";} [join $block \n] -> related
  regexp {timing_type : (\w+);} [join $block \n] -> type
  foreach line $block {
    if {[regexp {^\s*(cell|rise|fall)_?(rise|fall|transition)\(} $line]} {
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> kind
    }
    if {[regexp {index_1\("([^"]*)"\)} $line -> values]} {
      set index [lmap value [split $values ,] { format %.5f [string trim $value] }]
    }
    if {$kind ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set edge [expr {$kind in {cell_rise rise_transition} ? "rise" : "fall"}]
      set column [expr {[string match cell_* $kind] ? 0 : 1}]
      set numbers {}
      foreach load $index {
        set key [list $pin $edge $load $side]
        if {![dict exists $::port_timing $key]} { error "$::port_arcs_label: $pin has no $side $edge timing at $load" }
        lassign [dict get $::port_timing $key] arrival slew clock clock_edge
        if {$clock ne $related || $clock_edge ne $type} {
          error "$::port_arcs_label: $pin is timed from $clock ($clock_edge) at the port, and its arc is $type of $related"
        }
        lappend numbers [format %.5f [expr {$column ? $slew : $arrival}]]
      }
      set line $head[join $numbers ,]$tail
      incr replaced
      set kind ""
    }
    lappend lines $line
  }
  if {$replaced != 4} { error "$::port_arcs_label: $replaced of 4 tables replaced at $pin" }
  return $lines
}

# The earliest group. The reader keeps only one of two groups that agree in pins, role and
# conditions, so this one gets an SDF condition.
proc earliest_group {pin block} {
  set lines {}
  foreach line [port_group $pin $block min] {
    lappend lines $line
    if {[regexp {^(\s*)timing_type : rising_edge;} $line -> indent]} {
      lappend lines "${indent}sdf_cond : \"earliest\";"
    }
  }
  return $lines
}
