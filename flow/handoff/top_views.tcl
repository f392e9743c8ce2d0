source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session: with several loaded, the fast view gets the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "top views: CORNERS must name exactly one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

# SLICE VIEW OF THIS CORNER
set slice_cells [get_lib_cells */otoro_slice]
if {[llength $slice_cells] != 1 || [get_full_name $slice_cells] ne "otoro_slice_$corner/otoro_slice"} {
  error "top views: otoro_slice must come from otoro_slice_$corner alone, not from [get_full_name $slice_cells]"
}

read_db $::env(HANDOFF_ODB)

# PARASITICS
# The clock tree builder escapes the slashes in the names it makes under a kept module
# (clknet_4_7_0_u_output_fifo\/g_entry[7].entry_clock), and sign-off's SPEF has them plain.
# The names are made plain here too, in this session only, or those nets go unannotated.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "top views: $renamed names with escaped slashes made plain"

# Sign-off writes its SPEF with '|' as the divider. Unless the session's divider is set to it, the
# names with a plain slash are taken as hierarchy and more drivers go unannotated (475 more on
# release run 2's top).
set spef_file [open $::env(HANDOFF_SPEF)]
set divider /
while {[gets $spef_file line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $spef_file
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /
report_parasitic_annotation

# CONSTRAINTS WITHOUT DRIVERS
# The top's config exports the flow's scan and input-hold settings. Dropped here, so that the
# constraints read as sign-off reads them, with scan_en and test_mode held at 0.
unset -nocomplain ::env(OTORO_SCAN_FREE) ::env(OTORO_INPUT_HOLD_MARGIN) ::env(OTORO_INPUT_SETUP_MARGIN)

# write_timing_model would count the driving cell of the clock port into every arc.
set sdc_in [open $::env(HANDOFF_SDC)]
set sdc_out [open $::env(HANDOFF_VIEW_SDC) w]
set dropped 0
while {[gets $sdc_in line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
puts "top views: dropped $dropped set_driving_cell lines from $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(HANDOFF_LIB)

# PHYSICAL VIEW
if {[env_var_exists_and_non_empty HANDOFF_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
