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
proc read_parasitics {} {
  set spef_file [open $::env(HANDOFF_SPEF)]
  set divider /
  while {[gets $spef_file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $spef_file
  sta::set_path_divider $divider
  read_spef $::env(HANDOFF_SPEF)
  sta::set_path_divider /
}
read_parasitics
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
# The SDC sets the output loads before its at_mean_arrival first times the design, so the port
# nets keep their parasitics here (both of release run 10's tops read the same arrivals and slews
# at every output, in every corner, with the SPEF read again).
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]

# MEAN ARRIVALS
# The port budgets count from each clock's mean register arrival (the SDC's at_mean_arrival), which
# integration adds to the clock's arrival at the pin. Kept for the integration notes.
set clocks_file [open [file rootname $::env(HANDOFF_VIEW_SDC)].clocks.tsv w]
puts $clocks_file "clock\tcorner\tmean_arrival_ps\tmin_rise_ps\tmax_rise_ps"
foreach clock [all_clocks] {
  set mean [mean_clock_arrival [get_full_name $clock]]
  puts [format "top views: %s mean register arrival %.2f ps" [get_full_name $clock] $mean]
  dict set means [get_full_name $clock] $mean
}

# CLOCK PIN SLEW
# The views time each clock from an edge with no slew at its pin. The mean arrivals at the slews
# that the SoC may give are kept for the integration notes, and the pins go back to no slew.
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]]
set slews_file [open [file rootname $::env(HANDOFF_VIEW_SDC)].slews.tsv w]
puts $slews_file "clock\tcorner\tslew_ps\tmean_arrival_ps"
foreach slew {0 20 40 60 80} {
  set_input_transition $slew $clock_ports
  foreach clock [all_clocks] {
    puts $slews_file [format "%s\t%s\t%d\t%.2f" [get_full_name $clock] $corner $slew [mean_clock_arrival [get_full_name $clock]]]
  }
}
close $slews_file
set_input_transition 0 $clock_ports

# TIMING VIEW
# The model is written into the work folder and the view only once every arc is rewritten, so
# that a session that fails leaves no view for make to take as built.
set_clock_latency -source 0 [all_clocks]
set model_lib [file rootname $::env(HANDOFF_VIEW_SDC)].model.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $model_lib

# CLOCK TREE PATHS
# write_timing_model picks each clock's earliest and latest sink by its latency, which at a slice's
# clock pin counts the slice view's own clock tree path, but writes the arrival at that pin alone:
# release run 5's views gave clk a latest path below the earliest (205.8 against 298.3 ps at FF on
# the base top, 283.7 against 447.3 ps at SS narrowed). Both bounds of each clock are computed again
# here, over the top's registers (their clock pin arrivals) and the slices' clock pins (the arrival
# plus the slice view's clock tree path of the same bound and edge), and written into the view.
proc liberty_tree_paths {text pin_name} {
  # {min|max rise|fall} -> ps, from a pin's clock tree path arcs in Liberty text
  if {![regexp -indices "\n\\s*pin\\(\"$pin_name\"\\) ." $text at]} { return {} }
  set body [string range $text [lindex $at 1] [expr {[lindex $at 1] + 2000}]]
  set found {}
  foreach bound {min max} {
    set pattern "timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"\\);\\s*.\\s*cell_fall\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"\\);"
    if {[regexp $pattern $body -> rise fall]} {
      dict set found $bound rise $rise
      dict set found $bound fall $fall
    }
  }
  return $found
}

set slice_lib [get_property [get_libs otoro_slice_$corner] filename]
set file [open $slice_lib]
set slice_trees [liberty_tree_paths [read $file] clk]
close $file
if {[dict size $slice_trees] != 2} {
  error "top views: no clock tree paths on pin clk in $slice_lib"
}

set file [open $model_lib]
set view [read $file]
close $file
# write_timing_model times the clock tree paths without the SDC's derates (cell and net delays),
# as the slice's views have them too, so they are set to 1 for this.
foreach {side type} {-early -cell_delay -late -cell_delay -early -net_delay -late -net_delay} {
  set_timing_derate $side $type 1.0
}
sta::worst_slack_cmd max
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set written [liberty_tree_paths $view $port]
  if {[dict size $written] != 2} {
    error "top views: write_timing_model wrote no clock tree paths for $port"
  }
  set sinks {}
  # all_registers counts the slices too, by their views' clock-to-output arcs.
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[string match u_slice_* [get_full_name [get_cells -of_objects $pin]]]} continue
    lappend sinks $pin {min {rise 0 fall 0} max {rise 0 fall 0}}
  }
  if {[get_full_name $clock] eq "clk"} {
    foreach pin [get_pins u_slice_*/clk] { lappend sinks $pin $slice_trees }
  }
  # Arrivals count from the clock's first edge; the paths count from the edge that they carry.
  # Both clocks rise at 0 and fall at half their period (constraints/otoro_cgra.func.sdc).
  set edge_time [dict create rise 0.0 fall [expr {[get_property $clock period] / 2.0}]]
  set bounds {}
  foreach {pin tree} $sinks {
    foreach bound {min max} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${bound}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set time [expr {$arrival - [dict get $edge_time $edge] + [dict get $tree $bound $edge]}]
        set key "$bound $edge"
        if {![dict exists $bounds $key] || ($bound eq "min" ? $time < [dict get $bounds $key] : $time > [dict get $bounds $key])} {
          dict set bounds $key $time
        }
      }
    }
  }
  if {[dict size $bounds] != 4} {
    error "top views: no clock arrival at the sinks of [get_full_name $clock]"
  }
  puts [format "top views: %s clock tree paths, ps (written by write_timing_model -> written here)" $port]
  foreach key {{min rise} {min fall} {max rise} {max fall}} {
    puts [format "top views:   %-8s %9.2f -> %9.2f" $key [dict get $written {*}$key] [dict get $bounds $key]]
  }
  puts $clocks_file [format "%s\t%s\t%.2f\t%.2f\t%.2f" [get_full_name $clock] $corner \
    [dict get $means [get_full_name $clock]] [dict get $bounds "min rise"] [dict get $bounds "max rise"]]
  # Each value in the pin's two clock tree path arcs is replaced in place.
  regexp -indices "\n\\s*pin\\(\"$port\"\\) ." $view at
  set start [lindex $at 1]
  foreach bound {min max} {
    set arc [string first "timing_type : ${bound}_clock_tree_path;" $view $start]
    foreach edge {rise fall} {
      set value [string first "values(\"" $view [string first "cell_$edge\(scalar\)" $view $arc]]
      set first [expr {$value + 8}]
      set last [expr {[string first "\"" $view $first] - 1}]
      set view [string replace $view $first $last [format %.5f [dict get $bounds "$bound $edge"]]]
    }
  }
}
close $clocks_file

# OUTPUT ARCS AT THE PORT
# write_timing_model leaves the wire to the pin out of its output arcs (flow/scripts/port_arcs.tcl).
# On release run 10's base top at FF the scan outputs read up to 47 ps less slew in the view than at
# the pin (scan_out[4], 28.9 against 76.2 ps). Every clock-to-output arc is therefore timed again at the port, with the
# SPEF read again at each load, and followed by an earliest arc for hold. An output arc that cannot
# be rewritten stops the session.
source $::env(OTORO_SCRIPTS)/port_arcs.tcl
set port_arcs_label "top views"
unset_timing_derate
set loads [output_loads $view]
set port_timing [port_timing $loads read_parasitics]

set outputs [lmap port [all_outputs] { get_full_name $port }]
set timed [lsort -unique [lmap key [dict keys $port_timing] { lindex $key 0 }]]
set lines {}
set pin ""
set direction ""
set depth 0
set rewritten {}
set output_pins 0
set outputs_seen 0
foreach line [split [string trimright $view \n] \n] {
  if {$depth} {
    lappend block $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth} continue
    regexp {timing_type : (\w+);} [join $block \n] -> type
    if {$direction ne "output"} {
      lappend lines {*}$block
    } elseif {$type eq "rising_edge"} {
      lappend lines {*}[port_group $pin $block max] {*}[earliest_group $pin $block]
      lappend rewritten $pin
    } else {
      error "top views: $pin has a $type arc, which is not timed at the port"
    }
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set block [list $line]
    set type ""
    set depth 1
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set direction "" }
  if {[regexp {^\s*direction : (\w+);} $line -> direction] && $direction eq "output"} { incr outputs_seen }
  # The model gives an output the capacitance of its own net, which the arcs now drive, and a
  # reader adds it to the load that it looks the arcs up at (OpenSTA read scan_out[5] at 17.6 fF
  # for the SDC's 10 fF).
  if {$direction eq "output" && [regexp {^(\s*capacitance : )[-0-9.e]+;} $line -> head]} {
    set line "${head}0;"
    incr output_pins
  }
  lappend lines $line
}
if {$depth} { error "top views: $model_lib not understood" }
if {!$outputs_seen || $output_pins != $outputs_seen} {
  error "top views: $output_pins of $outputs_seen outputs had their capacitance set to 0"
}
if {[lsort $rewritten] ne $timed} {
  error "top views: [llength $timed] outputs are timed at the port and [llength $rewritten] arcs rewritten"
}
set view [join $lines \n]\n
puts "top views: [llength $rewritten] output arcs timed at the port over [llength $loads] loads, each with an earliest arc"
puts "top views: [expr {[llength $outputs] - [llength $timed]}] outputs with no clocked path keep no arc"

if {$view eq ""} { error "top views: the view came out empty" }
set file [open $::env(HANDOFF_LIB) w]
puts -nonewline $file $view
close $file

# PHYSICAL VIEW
if {[env_var_exists_and_non_empty HANDOFF_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
