# The tree builder puts SRAM clock pins on a macro tree of their own, which clocks them well
# ahead of the registers. Their pins are taken off the clock before the tree is built and put on
# the nearest leaf of the register tree after it.
proc otoro_sram_clock_detach {clock_port} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set ::otoro_sram_clock_pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::otoro_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  if {![llength $::otoro_sram_clock_pins]} {
    error "SRAM clocks: no macro pin on $clock_port"
  }
  puts "SRAM clocks: [llength $::otoro_sram_clock_pins] pins taken off $clock_port"
}

# Nets of the tree below the clock port through buffers and inverters only, so that the
# gated branches behind the ICGs are left out.
proc otoro_clock_leaves {clock_port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $clock_port] getNet]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc otoro_sram_clock_attach {clock_port} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [otoro_clock_leaves $clock_port] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend leaves [list $net [$iterm getInst]] }
    }
  }
  if {![llength $leaves]} { error "SRAM clocks: no leaf buffer on the tree of $clock_port" }

  foreach pin $::otoro_sram_clock_pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net driver
      set driver_box [$driver getBBox]
      set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $driver] }
    }
    lassign $best distance net driver
    $iterm connect $net
    puts [format "SRAM clocks: %s/%s on %s (%s, %.1f um away)" $inst_name $pin_name [$net getName] \
      [$driver getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
}
