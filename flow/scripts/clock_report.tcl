# CLOCK FIGURES
# Arrivals are the worst over the loaded corners: late for the slow corner, early for the fast.
# Registers that a port reaches through logic alone, found in the database: forward from the
# data inputs to D pins, backward from the outputs to the registers that drive them.
proc otoro_port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[regexp {^(clk|scan_en|test_mode|scan_in)} [$bterm getName]]} continue
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
        continue
      }
      if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  set seen {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    if {[string match scan_out* [$bterm getName]]} continue
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} { dict set found [$inst getName] 1; continue }
      if {[[$inst getMaster] isBlock]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
      }
    }
  }
  return $found
}

proc otoro_clock_figures {} {
  set register_clocks [all_registers -edge_triggered -clock_pins]
  set port_names [otoro_port_registers]
  puts "clock: [dict size $port_names] port registers"

  foreach side {max min} {
    set arrivals {}
    set port_arrivals {}
    set worst_slew 0
    set slowest ""
    foreach pin $register_clocks {
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} continue
      lappend arrivals $arrival
      if {[dict exists $port_names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
        lappend port_arrivals $arrival
      }
      set slew [get_property $pin slew_max_rise]
      if {$slew > $worst_slew} { set worst_slew $slew; set slowest [get_full_name $pin] }
    }
    if {![llength $arrivals]} { error "clock report: no register clock pin has an arrival" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts [format "clock %s: %d register clock pins, latency mean %.1f min %.1f max %.1f, skew %.1f ps" \
      $side [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    if {[llength $port_arrivals]} {
      puts [format "clock %s: %d port registers, from the mean %+.1f to %+.1f ps" $side \
        [llength $port_arrivals] [expr {[tcl::mathfunc::min {*}$port_arrivals] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$port_arrivals] - $mean}]]
    }
    puts [format "clock %s: worst register clock slew %.1f ps at %s" $side $worst_slew $slowest]
  }

  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      puts [format "clock: macro pin %s late %.1f early %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
}

otoro_clock_figures
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
