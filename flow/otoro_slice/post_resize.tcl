# OUTPUT PORT BUFFERS
# An output buffer drives the wire across the macro column or the channel. buffer_ports gives it
# x2 and repair leaves it there, so it is raised to x4 here. Inputs keep x2, whose input pin is
# the lighter load for the neighbor.
set upsized 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] && [regsub {^BUFx2_} $name BUFx4_ larger]} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr upsized
    }
  }
}
puts "output port buffers raised to x4: $upsized"

# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Repair it here too, ahead of detailed
# placement, so that the placed database is timed as it will be built.
repair_timing_helper -setup

# SUPPLY
source $::env(OTORO_SCRIPTS)/connect_supply.tcl
