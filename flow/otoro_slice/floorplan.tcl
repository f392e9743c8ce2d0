set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS
# One column flush with the west edge. The kit's SRAMs have every signal pin on their west edge,
# so each is mirrored (MY) to face the PE column. A y on the 0.048 um grid keeps the M4 pins on track.
proc otoro_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# place_macro refuses a macro outside the core, and the core stops 0.108 um short of the west
# edge, so the macros are placed by odb.
proc otoro_place_macro {inst y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {int(floor($y / 0.048 + 1e-6)) * int(round(0.048 * $dbu))}]
  $inst setOrient MY
  $inst setLocation 0 $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-45s %-20s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

set context [otoro_macros fakeram7_64x256]
set banks [otoro_macros fakeram_256x64]
set accumulator [otoro_macros fakeregfile_128x64]
if {[llength $context] != 1 || [llength $banks] != 2 || [llength $accumulator] != 1} {
  error "slice macros: expected 1 context, 2 bank and 1 accumulator SRAMs, found\
    [llength $context], [llength $banks] and [llength $accumulator]"
}

# Context memory at the north, accumulator at the south, banks A and B evenly between.
# Bank A is taken as the first of the two by instance name.
set context_height [expr {[[[lindex $context 0] getMaster] getHeight] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set accumulator_height [expr {[[[lindex $accumulator 0] getMaster] getHeight] / double($dbu)}]
set context_y [expr {$core_top - $context_height}]
set accumulator_y [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
set gap [expr {($context_y - $accumulator_y - $accumulator_height - 2 * $bank_height) / 3.0}]
otoro_place_macro [lindex $context 0] $context_y
otoro_place_macro [lindex $banks 0] [expr {$context_y - $gap - $bank_height}]
otoro_place_macro [lindex $banks 1] [expr {$context_y - 2 * ($gap + $bank_height)}]
otoro_place_macro [lindex $accumulator 0] $accumulator_y

# PINS
# Supply straps from OTORO_STRAPS_M5 and _M6 (width spacing pitch offset), the same values that the
# grid is built from. pdngen centres the first strap of a pair on the offset. Signal pins on those
# layers keep 0.2 um from each pair.
proc otoro_free {position layer_variable origin} {
  lassign $::env($layer_variable) width spacing pitch offset
  set from [expr {fmod($position - $origin - $offset + $width / 2.0, $pitch)}]
  if {$from < 0} { set from [expr {$from + $pitch}] }
  return [expr {$from > 2 * $width + $spacing + 0.2 && $from < $pitch - 0.2}]
}

# Free tracks between low and high, on a layer's pitch and offset.
proc otoro_tracks {low high track_offset track_pitch layer_variable origin} {
  set tracks {}
  set first [expr {int(ceil(($low - $track_offset) / $track_pitch))}]
  for {set k $first} {$track_offset + $k * $track_pitch <= $high} {incr k} {
    set position [expr {$track_offset + $k * $track_pitch}]
    if {[otoro_free $position $layer_variable $origin]} { lappend tracks $position }
  }
  return $tracks
}

# count positions spread evenly over the tracks
proc otoro_spread {tracks count} {
  set available [llength $tracks]
  if {$available < $count} { error "slice pins: $count pins, only $available free tracks" }
  if {$count == 1} { return [list [lindex $tracks [expr {$available / 2}]]] }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $tracks [expr {int(round($i * ($available - 1) / double($count - 1)))}]]
  }
  return $picked
}

# Bits of a bus by name, in bit order; a scalar port is its own single bit.
proc otoro_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern $name]} continue
    set base $name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    lappend found [list $base $bit $name]
  }
  if {![llength $found]} { error "slice pins: no port matches $pattern" }
  set found [lsort -dictionary -index 0 [lsort -integer -index 1 $found]]
  return [lmap item $found { lindex $item 2 }]
}

proc otoro_pin {name layer x y} {
  if {$layer eq "M6"} { set size {0.192 0.032} } else { set size {0.024 0.192} }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  dict set ::otoro_placed $name 1
}
set ::otoro_placed {}
set core_left [expr {[$core xMin] / double($dbu)}]

# West and east links, M6. Row r owns the band from 220 - 55 (r + 1) to 220 - 55 r um. A lane bit
# leaves the west neighbor on east_* at the same height as it enters here on west_*, and the
# westward result does the same, so each hop is one straight wire.
set rows 4
set band [expr {$die_height / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  set west {}
  set east {}
  foreach {west_pattern east_pattern} {
    west_act_in* east_act_out*
    west_valid_in* east_valid_out*
    west_tag_in* east_tag_out*
    west_result_out* east_result_in*
  } {
    set west_bits [otoro_bits $west_pattern]
    set east_bits [otoro_bits $east_pattern]
    set width [expr {[llength $west_bits] / $rows}]
    if {[llength $east_bits] != [llength $west_bits] || $width * $rows != [llength $west_bits]} {
      error "slice pins: $west_pattern and $east_pattern don't split into $rows equal rows"
    }
    lappend west {*}[lrange $west_bits [expr {$row * $width}] [expr {($row + 1) * $width - 1}]]
    lappend east {*}[lrange $east_bits [expr {$row * $width}] [expr {($row + 1) * $width - 1}]]
  }
  set top [expr {$die_height - $row * $band - 1.0}]
  set bottom [expr {$die_height - ($row + 1) * $band + 1.0}]
  set heights [lreverse [otoro_spread [otoro_tracks $bottom $top 0.016 0.064 OTORO_STRAPS_M6 $core_bottom] \
    [llength $west]]]
  foreach west_name $west east_name $east y $heights {
    otoro_pin $west_name M6 0 $y
    otoro_pin $east_name M6 $die_width $y
  }
}

# North edge, M5: clk in the middle, the load bus to its west, reset, configuration, loop control
# and the rest of the load bus to its east.
set middle {}
foreach x [otoro_tracks [expr {$die_width / 2 - 2.0}] [expr {$die_width / 2 + 2.0}] 0.012 0.048 \
  OTORO_STRAPS_M5 $core_left] {
  if {$middle eq "" || abs($x - $die_width / 2) < abs($middle - $die_width / 2)} { set middle $x }
}
if {$middle eq ""} {
  error "slice pins: no free M5 track near the middle of the north edge"
}
otoro_pin clk M5 $middle $die_height
set north [concat [otoro_bits load_data*] [otoro_bits load_addr*] [otoro_bits load_quarter*] \
  [otoro_bits load_target*] [otoro_bits load_en] [otoro_bits rst] [otoro_bits cfg_*] \
  [otoro_bits loop_*] [otoro_bits iter_valid]]
set north_west [lrange $north 0 [expr {[llength $north] / 2}]]
set north_east [lrange $north [expr {[llength $north] / 2 + 1}] end]
foreach name $north_west x [otoro_spread [otoro_tracks 1.0 [expr {$middle - 0.5}] 0.012 0.048 \
  OTORO_STRAPS_M5 $core_left] [llength $north_west]] {
  otoro_pin $name M5 $x $die_height
}
foreach name $north_east x [otoro_spread [otoro_tracks [expr {$middle + 0.5}] [expr {$die_width - 1.0}] \
  0.012 0.048 OTORO_STRAPS_M5 $core_left] [llength $north_east]] {
  otoro_pin $name M5 $x $die_height
}

# South edge, M5: the result port, then scan.
set south [concat [otoro_bits result_*] [otoro_bits scan_*] [otoro_bits test_mode]]
foreach name $south x [otoro_spread [otoro_tracks 1.0 [expr {$die_width - 1.0}] 0.012 0.048 \
  OTORO_STRAPS_M5 $core_left] [llength $south]] {
  otoro_pin $name M5 $x 0
}

# every signal port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $::otoro_placed [$bterm getName]]} {
    error "slice pins: port [$bterm getName] belongs to no pin group"
  }
}
puts "slice pins: [dict size $::otoro_placed] placed"
