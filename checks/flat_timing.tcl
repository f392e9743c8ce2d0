# SETTINGS
proc fail {message} {
  puts "flat timing: ERROR: $message"
  exit 2
}

proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {![llength $args]} { fail "$name is not set" }
  return [lindex $args 0]
}

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/checks/clock_levels.tcl

set corner [setting OTORO_CORNER]
set mode [setting OTORO_MODE func]
set estimate [setting OTORO_ESTIMATE 0]
set top_parasitics [setting OTORO_TOP_PARASITICS extracted]
set pin_delays [setting OTORO_ESTIMATE_PIN_DELAY {}]
set skew_limit [setting OTORO_SKEW_LIMIT 15.0]
set flow_home [setting FLOW_HOME]
set report_dir [setting OTORO_REPORT_DIR [pwd]]
set top_netlist [setting OTORO_TOP_NETLIST]
set top_spef [setting OTORO_TOP_SPEF]
set slice_netlist [setting OTORO_SLICE_NETLIST]
set slice_spef [setting OTORO_SLICE_SPEF]

if {$corner ni {slow fast}} { fail "OTORO_CORNER must be slow or fast, not '$corner'" }
if {$mode ni {func shift}} { fail "OTORO_MODE must be func or shift, not '$mode'" }
if {$estimate ni {0 1}} { fail "OTORO_ESTIMATE must be 0 or 1, not '$estimate'" }
if {$top_parasitics ni {extracted placement}} {
  fail "OTORO_TOP_PARASITICS must be extracted or placement, not '$top_parasitics'"
}

set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set srams {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
set sdc $root/constraints/otoro_cgra.$mode.sdc
set early 0.95
set late 1.05
set check [expr {$corner eq "slow" ? "max" : "min"}]
set other [expr {$corner eq "slow" ? "min" : "max"}]
set check_name {max setup min hold}

if {[llength $pin_delays] % 2} { fail "OTORO_ESTIMATE_PIN_DELAY must hold pairs of slice and ps" }
dict for {slice delay} $pin_delays {
  if {$slice ni $slices || ![string is double -strict $delay]} {
    fail "OTORO_ESTIMATE_PIN_DELAY: no slice and ps in '$slice $delay'"
  }
  if {!$estimate} { fail "OTORO_ESTIMATE_PIN_DELAY applies to the clock estimate only" }
}

puts "flat timing: mode $mode, corner $corner, [dict get $check_name $check] checks"
if {$top_parasitics eq "placement"} {
  puts "flat timing: ESTIMATE, the top's parasitics are estimated from placement"
}
if {$estimate} {
  puts "flat timing: ESTIMATE, the top's clock nets are replaced by an ideal network"
}
set run_label [expr {$estimate || $top_parasitics eq "placement" ? ", estimate" : ""}]

# INPUT FILES
# WC and BC sets of the platform in the three Vts of the flow. The SRAM views are typical only,
# so every corner reads the same ones.
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
      SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
    lappend libs $lib_dir/asap7sc7p5t_$name
  }
}
foreach sram $srams { lappend libs $lib_dir/$sram.lib }

set missing {}
foreach file [concat $libs [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc]] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { fail "missing input files: [join $missing {, }]" }

proc spef_design {file} {
  set stream [open $file]
  set design ""
  for {set line 0} {$line < 20 && [gets $stream text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} break
  }
  close $stream
  return $design
}

foreach {file design} [list $top_spef otoro_cgra $slice_spef otoro_slice] {
  set found [spef_design $file]
  if {$found ne $design} { fail "$file is a SPEF of '$found', not of $design" }
}

# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach file $libs { read_liberty $file }

read_verilog $top_netlist
read_verilog $slice_netlist
if {[catch {link_design -no_black_boxes otoro_cgra} linked] || !$linked} {
  fail "otoro_cgra did not link with $top_netlist and $slice_netlist, a module is missing"
}

set leaf_count 0
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} continue
  incr leaf_count
  if {[$cell liberty_cell] eq "NULL"} { lappend black_boxes [get_full_name $cell] }
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] black boxes after the link, first [lindex $black_boxes 0]"
}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || [get_property $cell ref_name] ne "otoro_slice" || [$cell is_leaf]} {
    fail "$slice is not a linked otoro_slice"
  }
}
puts "flat timing: linked [llength $slices] slices, $leaf_count leaf cells"

# PARASITICS
# The top's SPEF goes first. A slice net that leaves through a pin is then merged into the top's
# net at that pin, so a hop between slices is one RC network from driver to load.
read_spef $top_spef
foreach slice $slices { read_spef -path $slice $slice_spef }

proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { fail "annotation report names '$name', which is neither a pin nor a port" }
    set pin [sta::get_port_pin $port]
  }
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other_pin [$pins next]
    if {$other_pin ne $pin && [$other_pin is_load] && ([$other_pin is_leaf] || [$other_pin is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# Drivers without a load (dummy clock loads, unused SRAM outputs, unused input ports) have no
# net in the SPEF. Every other driver must be annotated in full.
with_output_to_variable report_text { report_parasitic_annotation -report_unannotated }
set section ""
set unloaded 0
set unannotated {}
foreach line [split $report_text "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} { set section full; continue }
  if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} { set section partial; continue }
  if {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    if {[has_load $name]} { lappend unannotated $name } else { incr unloaded }
    continue
  }
  if {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} { lappend unannotated "$name (partly)"; continue }
  if {$section eq "partial" && [regexp {^  \S+$} $line]} continue
  fail "annotation report line not understood: '$line'"
}
if {$section ne "partial"} { fail "annotation report incomplete" }
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers with loads are not annotated, first [join [lrange $unannotated 0 4] {, }]"
}
puts "flat timing: every driver with a load is annotated ($unloaded drivers without a load)"

# ON-CHIP VARIATION
# The SRAM views are typical only, so their arcs get twice the derate.
set_timing_derate -early $early
set_timing_derate -late $late
set sram_cells [get_lib_cells [lmap sram $srams {string cat */ $sram}]]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# REGISTERS
set register_names {}
set clock_pins {}
set data_pins {}
foreach level [concat $slices top] {
  dict set clock_pins $level {}
  dict set data_pins $level {}
}

proc level_of {name} {
  if {[regexp {^(u_slice_\d+)/} $name -> slice]} { return $slice }
  return top
}

foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set register_names $name 1
  dict lappend clock_pins [level_of $name] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend data_pins [level_of [get_full_name $pin]] $pin
}

proc register_clock_pins {level} {
  set pins {}
  foreach pin [dict get $::clock_pins $level] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::srams} { lappend pins $pin }
  }
  return $pins
}

# CLOCK ESTIMATE
# Until the top has a tree, its clock nets are an ideal network. Each slice clock pin gets the
# edge at 0 (or at its OTORO_ESTIMATE_PIN_DELAY), and each register of the top the slices' mean
# register arrival, as the plan balances the top's branches against the slices. Clock gates pass
# the edge with no delay, and every sink gets the slew below.
set estimate_slew 20.0

proc net_loads {pin} {
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {[$load is_leaf] && [$load is_load]} { lappend loads $load }
  }
  $pins finish
  return $loads
}

proc pin_delay {slice} {
  if {[dict exists $::pin_delays $slice]} { return [dict get $::pin_delays $slice] }
  return 0.0
}

# Returns the sinks that hang on the port's own net, which get their latency after the first
# timing update.
proc estimate_clock_net {port} {
  set first_level {}
  set pending [list [list [sta::get_port_pin [get_ports $port]] 1]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] driver level
    set pending [lrange $pending 1 end]
    set loads [net_loads $driver]
    set_assigned_transition $::estimate_slew $loads
    foreach load $loads {
      set name [get_full_name $load]
      if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
        if {$level != 1} { fail "the clock estimate found a slice clock pin behind a top cell: $name" }
        # The net derate applies to assigned delays too.
        set_assigned_delay -net -max -from $driver -to $load [expr {[pin_delay $slice] / $::late}]
        set_assigned_delay -net -min -from $driver -to $load [expr {[pin_delay $slice] / $::early}]
        continue
      }
      set_assigned_delay -net -from $driver -to $load 0.0
      if {$level == 1} { lappend first_level [list $driver $load] }
      if {[dict exists $::register_names $name]} continue
      set cell [get_cells -of_objects $load]
      if {![regexp {^(ICG|BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        fail "the clock estimate can't pass [get_property $cell ref_name] at $name"
      }
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set_assigned_delay -cell -from $load -to $output 0.0
        lappend pending [list $output [expr {$level + 1}]]
      }
    }
  }
  return $first_level
}

set first_level_sinks {}
if {$estimate} {
  foreach port {clk axil_clk} { lappend first_level_sinks {*}[estimate_clock_net $port] }
}

# CONSTRAINTS
# With the tree built, the SDC counts its port budgets from the mean register arrival. The flow's
# variable that leaves scan_en and test_mode free must not reach it.
unset -nocomplain ::env(OTORO_SCAN_FREE) ::env(OTORO_INPUT_HOLD_MARGIN) ::env(OTORO_INPUT_SETUP_MARGIN)
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { set_propagated_clock $clock }
}
set ::sta_crpr_enabled 1

proc mean_arrival {pins property} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [get_property $pin $property]
    if {$time eq "" || abs($time) > 1e6} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} { fail "no register clock pin has an arrival ($property)" }
  return [expr {$sum / $count}]
}

if {$estimate} {
  sta::worst_slack_cmd max
  set slice_registers {}
  foreach slice $slices { lappend slice_registers {*}[register_clock_pins $slice] }
  set latency_late [mean_arrival $slice_registers arrival_max_rise]
  set latency_early [mean_arrival $slice_registers arrival_min_rise]
  puts [format "flat timing: estimate, top registers at late %.1f early %.1f ps, every sink at %.1f ps slew" \
    $latency_late $latency_early $estimate_slew]
  puts [format "flat timing: estimate, mean slew at the slices' register clock pins %.1f ps" \
    [mean_arrival $slice_registers slew_max_rise]]
  foreach pair $first_level_sinks {
    lassign $pair driver load
    set_assigned_delay -net -max -from $driver -to $load [expr {$latency_late / $late}]
    set_assigned_delay -net -min -from $driver -to $load [expr {$latency_early / $early}]
  }

  sta::worst_slack_cmd max
  foreach {pin expected} [list [lindex [register_clock_pins top] 0] $latency_late \
      [lindex [clock_pin_loads u_slice_0] 0] [pin_delay u_slice_0]] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $expected) > 0.5} {
      fail "the clock estimate did not take, [get_full_name $pin] at $arrival ps instead of $expected ps"
    }
  }
}

# Other checks source this file for the flat design alone, and time it themselves.
if {[info exists ::flat_timing_setup_only] && $::flat_timing_setup_only} return

# PATH GROUPS
set rows {}
set misses 0
set paths_report [file join $report_dir paths_${mode}_${corner}.rpt]
close [open $paths_report w]

proc group_of {end} {
  if {[$end is_path_delay]} { return "path delay" }
  if {[$end is_gated_clock]} { return "gated clock" }
  if {[$end check_role] in {recovery removal}} { return asynchronous }
  set clock [$end target_clk]
  if {$clock eq "NULL"} { return unclocked }
  return [sta::get_name $clock]
}

proc point_name {path} {
  set pin [$path pin]
  if {[$pin is_top_level_port]} { return [get_full_name $pin] }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc add_table_row {label type slack start end} {
  lappend ::rows [list $label [dict get $::check_name $type] $slack $start $end]
  if {$slack < 0} { incr ::misses }
}

# The next search frees the path ends, so each is read at once.
proc add_row {label type args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $type -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [point_name [[$end path] start_path]] [get_full_name [$end pin]]]
    }
  }
  if {$worst eq ""} { fail "path group '$label' ([dict get $::check_name $type]) has no path" }
  add_table_row $label $type {*}$worst

  set stream [open $::paths_report a]
  puts $stream "# $label"
  close $stream
  report_checks -path_delay $type -format full_clock_expanded -fields {slew cap} -digits 1 {*}$args \
    >> $::paths_report
}

proc add_clock_groups {type} {
  set worst {}
  foreach end [find_timing_paths -path_delay $type -group_path_count 1 -endpoint_path_count 1] {
    set group [group_of $end]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack [point_name [[$end path] start_path]] [get_full_name [$end pin]]]
    }
  }
  if {[dict exists $worst unclocked]} { fail "a checked path has no capturing clock" }
  foreach clock {clk axil_clk} {
    if {![dict exists $worst $clock]} { fail "clock group $clock has no path" }
  }
  add_row all $type
  foreach group [lsort [dict keys $worst]] {
    add_table_row "group $group" $type {*}[dict get $worst $group]
  }
}

proc slice_pins {slice patterns} {
  return [get_pins [lmap pattern $patterns {string cat $slice / $pattern}]]
}

add_clock_groups $check

# Hops, east then west
set east_out {east_act_out* east_valid_out* east_tag_out*}
set west_in {west_act_in* west_valid_in* west_tag_in*}
foreach west_slice [lrange $slices 0 end-1] east_slice [lrange $slices 1 end] {
  add_row "east $west_slice > $east_slice" $check \
    -from [dict get $clock_pins $west_slice] -through [slice_pins $west_slice $east_out] \
    -through [slice_pins $east_slice $west_in] -to [dict get $data_pins $east_slice]
}
foreach west_slice [lrange $slices 0 end-1] east_slice [lrange $slices 1 end] {
  add_row "west $east_slice > $west_slice" $check \
    -from [dict get $clock_pins $east_slice] -through [slice_pins $east_slice {west_result_out*}] \
    -through [slice_pins $west_slice {east_result_in*}] -to [dict get $data_pins $west_slice]
}

# Top and slice ports
set slice_clock_pins {}
set slice_data_pins {}
foreach slice $slices {
  lappend slice_clock_pins {*}[dict get $clock_pins $slice]
  lappend slice_data_pins {*}[dict get $data_pins $slice]
}
add_row "activation link top > u_slice_0" $check \
  -from [dict get $clock_pins top] -through [slice_pins u_slice_0 $west_in] -to [dict get $data_pins u_slice_0]
add_row "north load bus top > slices" $check \
  -from [dict get $clock_pins top] -through [get_pins u_slice_*/load_*] -to $slice_data_pins
add_row "north control top > slices" $check \
  -from [dict get $clock_pins top] \
  -through [get_pins {u_slice_*/cfg_* u_slice_*/loop_start u_slice_*/loop_run u_slice_*/iter_valid u_slice_*/rst}] \
  -to $slice_data_pins
add_row "south result bus slices > top" $check \
  -from $slice_clock_pins -through [get_pins u_slice_*/result_*] -to [dict get $data_pins top]

add_row all $other

puts ""
puts [format "%-34s %-5s %8s  %-50s %s" "path group" check slack start end]
foreach row $rows {
  puts [format "%-34s %-5s %8.1f  %-50s %s" {*}$row]
}
puts "flat timing: worst path of each group in $paths_report"

# CLOCK LEVELS
if {[catch {clock_levels $slices $srams $skew_limit $estimate} clock_misses]} { fail $clock_misses }
incr misses $clock_misses

if {$misses} {
  puts "flat timing: MISS, $misses items, mode $mode, corner $corner$run_label"
  exit 1
}
puts "flat timing: PASS, mode $mode, corner $corner$run_label"
exit 0
