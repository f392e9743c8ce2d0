# M6 TRACKS
# The slices sit flush on a row, which is off the 0.064 um M6 grid, so the top's M6 tracks
# move by the same remainder and the slices' M6 pins stay on track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
set slice_y [expr {round($::env(OTORO_SLICE_Y) * $dbu)}]
set y_offset [expr {($y_origin + $slice_y) % $y_step}]
odb::dbTrackGrid_destroy $grid
make_tracks M6 -x_offset [expr {($x_origin % $x_step) / double($dbu)}] -x_pitch [expr {$x_step / double($dbu)}] \
  -y_offset [expr {$y_offset / double($dbu)}] -y_pitch [expr {$y_step / double($dbu)}]
