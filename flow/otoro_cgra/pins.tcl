# PINS
# Placed after the grid so that no pin lands on a supply strap of its own layer. The
# positions depend only on the die width, the slice row and the straps, so north pins
# keep their x and all other pins their exact place in the narrowed revision.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set slice_bottom $::env(OTORO_SLICE_Y)
set slice_top [expr {$slice_bottom + $::env(OTORO_SLICE_HEIGHT)}]
set row_west $::env(OTORO_SLICE_X)
set row_east [expr {$row_west + 7 * $::env(OTORO_SLICE_PITCH) + $::env(OTORO_SLICE_WIDTH)}]

# Supply shapes on a layer, as intervals across the edge: x for M7, y for M6 near the side.
proc supply_intervals {layer_name axis side_lo side_hi} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set intervals {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$axis eq "x"} {
          lappend intervals [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        } elseif {[$box xMin] / double($dbu) <= $side_hi && [$box xMax] / double($dbu) >= $side_lo} {
          lappend intervals [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }
  return $intervals
}

# Spreads the ports evenly over [lo, hi] on the block's tracks of the layer, clear of the
# intervals; skipped tracks may push the last ones up to the limit.
proc spread_pins {ports layer_name edge lo hi limit fixed intervals} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count track_step
  } else {
    lassign [$grid getGridPatternY 0] origin count track_step
  }
  set pitch [expr {$track_step / double($dbu)}]
  set offset [expr {$origin / double($dbu)}]
  set clearance [expr {[$layer getWidth] / 2.0 / $dbu + $pitch}]
  set count [llength $ports]
  if {$count == 0} {
    utl::error FLW 911 "otoro_cgra: no ports for the $edge edge"
  }
  set step [expr {($hi - $lo) / $count}]
  set previous -1e9
  set index 0
  foreach port $ports {
    set wanted [expr {max($lo + ($index + 0.5) * $step, $previous + $pitch)}]
    set track [expr {int(ceil(($wanted - $offset) / $pitch - 1e-6))}]
    while 1 {
      set position [expr {$offset + $track * $pitch}]
      set clear 1
      foreach interval $intervals {
        if {$position + $clearance > [lindex $interval 0] && $position - $clearance < [lindex $interval 1]} {
          set clear 0
          break
        }
      }
      if {$clear} break
      incr track
    }
    if {$position > $limit} {
      utl::error FLW 912 "otoro_cgra: $edge pins run past $limit um at [get_full_name $port]"
    }
    if {$edge in {north south}} {
      place_pin -pin_name [get_full_name $port] -layer $layer_name -location [list $position $fixed] \
        -pin_size {0.032 0.256} -force_to_die_boundary
    } else {
      place_pin -pin_name [get_full_name $port] -layer $layer_name -location [list $fixed $position] \
        -pin_size {0.256 0.032} -force_to_die_boundary
    }
    set previous $position
    incr index
  }
}

proc ports_named {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    if {![llength $names]} {
      utl::error FLW 913 "otoro_cgra: no port matches $pattern"
    }
    foreach name [lsort -dictionary $names] {
      lappend found [get_ports $name]
    }
  }
  return $found
}

# The slice column that a port reaches through buffers, or -1 for none or several.
proc slice_column {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
  set columns {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "otoro_slice"} {
          set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
          lappend columns [expr {int(round(($x - $::env(OTORO_SLICE_X)) / $::env(OTORO_SLICE_PITCH)))}]
        } elseif {[string match BUF* $master]} {
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && $other_net ne $net && [$other getSigType] eq "SIGNAL"} {
              lappend next $other_net
            }
          }
        }
      }
    }
    set nets $next
  }
  set columns [lsort -unique $columns]
  return [expr {[llength $columns] == 1 ? [lindex $columns 0] : -1}]
}

# NORTH, M7, from the die's center eastwards with clk first
set north [ports_named {clk axil_clk rst_n axil_rst_n s_axil_* irq}]
set north_start [expr {$die_width / 2}]
set north_end [expr {$north_start + [llength $north] * 0.64}]
spread_pins $north M7 north $north_start $north_end [expr {$die_width - 5}] $die_top \
  [supply_intervals M7 x 0 0]

# SOUTH, M7, ordered by the slice that each port reaches; shared ports in the middle
set south {}
foreach port [ports_named {scan_in* scan_out* scan_en test_mode}] {
  set column [slice_column $port]
  lappend south [list [expr {$column < 0 ? 3.5 : $column}] [get_full_name $port]]
}
set south_ports {}
foreach entry [lsort -real -index 0 $south] {
  lappend south_ports [get_ports [lindex $entry 1]]
}
spread_pins $south_ports M7 south $row_west $row_east [expr {$die_width - 5}] 0 \
  [supply_intervals M7 x 0 0]

# WEST AND EAST, M6, along the slice row and below the rows' top, which the narrowed
# revision keeps too, so that none lies in the top 5% of the die
set side_limit [expr {[[$block getCoreArea] yMax] / double($dbu)}]
spread_pins [ports_named {s_axis_*}] M6 west $slice_bottom $slice_top $side_limit 0 \
  [supply_intervals M6 y 0 5]
spread_pins [ports_named {m_axis_*}] M6 east $slice_bottom $slice_top $side_limit $die_width \
  [supply_intervals M6 y [expr {$die_width - 5}] $die_width]

# CHECKS
# Every signal pin placed, and no west or east pin in the top 5% of the full die height.
set unplaced 0
set high {}
set clear_below [expr {0.95 * $::env(OTORO_DIE_HEIGHT)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    utl::warn FLW 914 "otoro_cgra: [$bterm getName] is not placed"
    incr unplaced
    continue
  }
  set box [$bterm getBBox]
  if {([$box xMin] == 0 || [$box xMax] == [[$block getDieArea] xMax]) && [$box yMax] / double($dbu) > $clear_below} {
    lappend high [$bterm getName]
  }
}
if {$unplaced} {
  utl::error FLW 915 "otoro_cgra: $unplaced signal pins without a place"
}
if {[llength $high]} {
  utl::error FLW 916 "otoro_cgra: [llength $high] west or east pins above $clear_below um, first [lindex $high 0]"
}
