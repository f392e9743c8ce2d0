# SLICES
# Found by master and placed west to east in name order, all R0 and flush on one row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "otoro_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 901 "otoro_cgra: found [llength $slices] instances of otoro_slice, expected 8"
}

set master [[lindex $slices 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $::env(OTORO_SLICE_WIDTH)) > 0.001 || abs($height - $::env(OTORO_SLICE_HEIGHT)) > 0.001} {
  utl::error FLW 902 "otoro_cgra: slice is $width x $height um, the floorplan was sized for\
    $::env(OTORO_SLICE_WIDTH) x $::env(OTORO_SLICE_HEIGHT)"
}

set column 0
foreach entry [lsort -dictionary -index 0 $slices] {
  lassign $entry name inst
  set x [expr {$::env(OTORO_SLICE_X) + $column * $::env(OTORO_SLICE_PITCH)}]
  set y $::env(OTORO_SLICE_Y)
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "otoro_cgra: %s at (%.3f, %.3f) R0" $name $x $y]
  incr column
}

# PIN TRACKS
# Every signal pin of every slice on a track of its layer, M5 in x and M6 in y.
set off_track {}
foreach entry $slices {
  set inst [lindex $entry 1]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        lassign [$inst getLocation] inst_x inst_y
        if {[$layer getDirection] eq "VERTICAL"} {
          lassign [$grid getGridPatternX 0] origin count step
          set center [expr {$inst_x + ([$box xMin] + [$box xMax]) / 2}]
        } else {
          lassign [$grid getGridPatternY 0] origin count step
          set center [expr {$inst_y + ([$box yMin] + [$box yMax]) / 2}]
        }
        if {($center - $origin) % $step != 0} {
          lappend off_track "[$inst getName]/[[$iterm getMTerm] getName] on [$layer getName]"
        }
      }
    }
  }
}
if {[llength $off_track]} {
  utl::error FLW 903 "otoro_cgra: [llength $off_track] slice pins off track, first [lindex $off_track 0]"
}

# CHANNELS
# Soft blockages keep the placer's logic out of the channels between slices, which then
# hold the links, the supply straps and repair buffers.
set channel_bottom $::env(OTORO_SLICE_Y)
set channel_top [expr {$::env(OTORO_SLICE_Y) + $::env(OTORO_SLICE_HEIGHT)}]
for {set column 0} {$column < 7} {incr column} {
  set left [expr {$::env(OTORO_SLICE_X) + $column * $::env(OTORO_SLICE_PITCH) + $::env(OTORO_SLICE_WIDTH)}]
  set right [expr {$::env(OTORO_SLICE_X) + ($column + 1) * $::env(OTORO_SLICE_PITCH)}]
  create_blockage -region [list $left $channel_bottom $right $channel_top] -soft
}
