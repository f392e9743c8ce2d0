source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session: with several loaded, every view gets the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "slice abstract: CORNERS must name exactly one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

read_db $::env(SLICE_ODB)

# CONSTRAINTS WITHOUT DRIVERS OR PORT DELAYS
# write_timing_model would count the driving cell of the clock port into every arc. It sets the
# port delays aside anyway, and the check arcs below give the inputs delays of their own.
set sdc_in [open $::env(SLICE_SDC)]
set sdc_out [open $::env(ABSTRACT_SDC) w]
set dropped 0
set port_delays 0
set command ""
while {[gets $sdc_in line] >= 0} {
  append command $line \n
  if {[string index $line end] eq "\\"} continue
  if {[regexp {^\s*set_driving_cell\M} $command]} {
    incr dropped
  } elseif {[regexp {^\s*set_(input|output)_delay\M} $command]} {
    incr port_delays
  } else {
    puts -nonewline $sdc_out $command
  }
  set command ""
}
puts -nonewline $sdc_out $command
close $sdc_in
close $sdc_out
puts "slice abstract: dropped $dropped set_driving_cell and $port_delays port delay lines from $::env(SLICE_SDC)"
read_sdc $::env(ABSTRACT_SDC)

if {[env_var_exists_and_non_empty SLICE_SPEF]} {
  read_spef $::env(SLICE_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# CLOCK SLEW AT THE PORT
# Without a driving cell the clock port has no slew, and the first clock buffer behind it reads
# 6 ps faster at SS than with the top's trunk ahead of it (release run 10's slice: 32.9 ps at 0 ps,
# 39.2 ps at 28.1 ps). Every arc counts that buffer, so the port gets the slew that the top's
# trunk leaves at the slices' clock pins in this corner.
if {![env_var_exists_and_non_empty SLICE_CLOCK_SLEW]} {
  error "slice abstract: SLICE_CLOCK_SLEW (ps, the top's slew at the slices' clock pins) is not set"
}
set_input_transition $::env(SLICE_CLOCK_SLEW) [get_ports clk]

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(ABSTRACT_LIB)

# CHECK ARCS
# write_timing_model leaves the derates aside and times every input from an ideal edge, into one
# number a check, and the top derates no check arc. Each input's setup and hold are therefore
# timed again, derated, at each of these slews (ps) and written as a table over the data pin's slew.
if {[llength [all_clocks]] != 1} {
  error "slice abstract: the check arcs are timed against one clock, not [llength [all_clocks]]"
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set data_inputs [all_inputs -no_clocks]
set check_slews {0 10 20 40 80 160 320}

set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock $data_inputs
set margins {}
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        dict lappend margins [list [get_full_name $port] $check $edge] \
          [expr {$check eq "setup" ? $period - $slack : -$slack}]
      }
    }
  }
}

# PORT TIMING WITHOUT DERATES
# Without input delays the paths from the inputs are unclocked, so only register paths are
# counted at the outputs below.
unset_input_delay -clock $clock $data_inputs
set_input_transition 0 $data_inputs
unset_timing_derate

# OUTPUT ARCS AT THE PORT
# The model leaves the wire to the edge out of its output arcs and gives each output its latest
# delay alone (records "Slice views at the port" and "Slice views: clock slew and output load"),
# so every output is timed again at the port (flow/scripts/port_arcs.tcl).
source $::env(OTORO_SCRIPTS)/port_arcs.tcl
set port_arcs_label "slice abstract"
proc read_parasitics {} {
  if {[env_var_exists_and_non_empty SLICE_SPEF]} {
    read_spef $::env(SLICE_SPEF)
  } else {
    estimate_parasitics -placement
  }
}

proc check_group {pin type related} {
  set check [dict get {setup_rising setup hold_rising hold} $type]
  set lines [list "      timing() \{" $related "        timing_type : $type;"]
  set found 0
  foreach edge {rise fall} {
    set key [list $pin $check $edge]
    if {![dict exists $::margins $key]} continue
    set values [dict get $::margins $key]
    if {[llength $values] != [llength $::check_slews]} {
      error "slice abstract: $pin has a $check margin at [llength $values] of [llength $::check_slews] slews"
    }
    incr found
    lappend lines "        ${edge}_constraint(check_slew) \{" \
      "          index_1(\"[join [lmap slew $::check_slews { format %.5f $slew }] {, }]\");" \
      "          values(\"[join [lmap value $values { format %.5f $value }] {, }]\");" \
      "        \}"
  }
  if {!$found} { error "slice abstract: the model has a $check arc at $pin, which timed no $check check" }
  return [concat $lines [list "      \}"]]
}

# REWRITTEN LIBERTY
set stream [open $::env(ABSTRACT_LIB)]
set text [read $stream]
close $stream
set port_timing [port_timing [output_loads $text] read_parasitics]
set lines {}
set pin ""
set block {}
set depth 0
set template_done 0
set rewritten 0
set second_arcs 0
set direction ""
set output_pins 0
set outputs_seen 0
foreach line [split [string trimright $text \n] \n] {
  if {$depth} {
    lappend block $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth} continue
    regexp {timing_type : (\w+);} [join $block \n] -> type
    if {$type in {setup_rising hold_rising}} {
      lappend lines {*}[check_group $pin $type [lsearch -inline $block {*related_pin*}]]
      incr rewritten
    } elseif {[regexp {^(setup|hold|recovery|removal)_} $type]} {
      error "slice abstract: the model has a $type arc at $pin, which the check arcs do not time"
    } elseif {$type eq "rising_edge"} {
      lappend lines {*}[port_group $pin $block max] {*}[earliest_group $pin $block]
      incr second_arcs
    } else {
      lappend lines {*}$block
    }
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set block [list $line]
    set type ""
    set depth 1
    continue
  }
  if {!$template_done && [regexp {^\s*(lu_table_template|type|cell)\s*\(} $line]} {
    lappend lines "  lu_table_template(check_slew) \{" "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"[join [lmap slew $check_slews { format %.5f $slew }] {, }]\");" "  \}"
    set template_done 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set direction "" }
  if {[regexp {^\s*direction : (\w+);} $line -> direction] && $direction eq "output"} { incr outputs_seen }
  # The model gives an output the capacitance of its own wire, which its arcs already drive, so
  # the top would count that wire twice (2.86 fF at west_result_out[44] in release run 10).
  if {$direction eq "output" && [regexp {^(\s*capacitance : )[-0-9.e]+;} $line -> head]} {
    set line "${head}0;"
    incr output_pins
  }
  lappend lines $line
}
if {$depth || !$template_done} { error "slice abstract: $::env(ABSTRACT_LIB) not understood" }
set stream [open $::env(ABSTRACT_LIB) w]
puts $stream [join $lines \n]
close $stream
if {!$outputs_seen || $output_pins != $outputs_seen} {
  error "slice abstract: $output_pins of $outputs_seen outputs had their capacitance set to 0"
}
puts "slice abstract: $rewritten check arcs derated over [llength $check_slews] slews, $second_arcs outputs with an earliest arc, timed at the port"

# PHYSICAL VIEW
if {[env_var_exists_and_non_empty ABSTRACT_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
