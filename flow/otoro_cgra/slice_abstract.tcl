source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session: with several loaded, every view gets the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "slice abstract: CORNERS must name exactly one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

read_db $::env(SLICE_ODB)

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model would count the driving cell of the clock port into every arc.
set sdc_in [open $::env(SLICE_SDC)]
set sdc_out [open $::env(ABSTRACT_SDC) w]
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
puts "slice abstract: dropped $dropped set_driving_cell lines from $::env(SLICE_SDC)"
read_sdc $::env(ABSTRACT_SDC)

if {[env_var_exists_and_non_empty SLICE_SPEF]} {
  read_spef $::env(SLICE_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(ABSTRACT_LIB)

# PHYSICAL VIEW
if {[env_var_exists_and_non_empty ABSTRACT_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
