# SETTINGS
proc abort {message} {
  puts "correlation: ERROR: $message"
  exit 2
}

proc value_of {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {![llength $args]} { abort "$name is not set" }
  return [lindex $args 0]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set step [value_of OTORO_CORRELATION_STEP]
set corner [value_of OTORO_CORNER]
set mode [value_of OTORO_MODE func]
set report_dir [value_of OTORO_REPORT_DIR [pwd]]
set limit [value_of OTORO_CORRELATION_LIMIT 5.0]
set signoff_timing [value_of OTORO_SIGNOFF_TIMING {}]
set flat_dir [value_of OTORO_FLAT_ROWS $report_dir]

if {$step ni {views flat compare}} { abort "OTORO_CORRELATION_STEP must be views, flat or compare, not '$step'" }
if {$corner ni {slow fast}} { abort "OTORO_CORNER must be slow or fast, not '$corner'" }
if {$mode ni {func shift}} { abort "OTORO_MODE must be func or shift, not '$mode'" }
if {![string is double -strict $limit]} { abort "OTORO_CORRELATION_LIMIT must be a number of ps" }

set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set tag [dict get {slow SS fast FF} $corner]
set check_name {max setup min hold}
set views_rows [file join $report_dir views_${mode}_${corner}.tsv]
set views_pins [file join $report_dir views_pins_${mode}_${corner}.tsv]
set flat_rows [file join $flat_dir flat_${mode}_${corner}.tsv]
set comparison [file join $report_dir correlation_${mode}_${corner}.tsv]
puts "correlation: $step, mode $mode, corner $corner"

# COMPARISON
# Views against flat timing, group by group and at flat timing's worst slice pin. A group that
# only the views time is reported and passes: flat timing has no such path, for example behind a
# case analysis inside the slice. A group that only flat timing has means a missing arc.
proc read_rows {file} {
  if {![file readable $file]} { abort "no rows $file" }
  set rows {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 7} { abort "$file: line not understood: '$line'" }
    dict set rows [lrange $fields 0 1] [lrange $fields 2 end]
  }
  close $stream
  if {![dict size $rows]} { abort "$file holds no row" }
  return $rows
}

if {$step eq "compare"} {
  set views [read_rows $views_rows]
  set flat [read_rows $flat_rows]
  if {[lsort [dict keys $views]] ne [lsort [dict keys $flat]]} { abort "$views_rows and $flat_rows hold other groups" }
  set pin_slack {}
  set stream [open $views_pins]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] pin max min
    dict set pin_slack $pin [dict create max $max min $min]
  }
  close $stream

  set misses 0
  set stream [open $comparison w]
  puts [format "%-34s %-5s %8s %8s %6s %7s  %-28s %8s %7s" "path group" check views flat budget diff "flat worst pin" views diff]
  dict for {key flat_row} $flat {
    lassign $key label type
    lassign $flat_row slack pin start end launch
    lassign [dict get $views $key] views_slack - - - views_launch
    set difference -
    set at_pin -
    set pin_difference -
    set result ok

    # The flat SDC picks its reference register among the slices' registers too, so a path from a
    # port is compared with that budget's offset taken out.
    set shift 0.0
    if {[string is double -strict $launch] && [string is double -strict $views_launch]} {
      set shift [expr {($views_launch - $launch) * ($type eq "max" ? 1 : -1)}]
    }
    if {$views_slack eq "none" && $slack eq "none"} {
      abort "path group '$label' ([dict get $check_name $type]) has no path either way"
    } elseif {$views_slack eq "none"} {
      set result MISS
    } elseif {$slack eq "none"} {
      set result "views only"
    } else {
      set difference [format %.1f [expr {$views_slack - $slack + $shift}]]
      if {[dict exists $pin_slack $pin]} {
        set at_pin [dict get $pin_slack $pin $type]
        if {![string is double -strict $at_pin]} { abort "the views give no slack at $pin" }
        set pin_difference [format %.1f [expr {$at_pin - $slack + $shift}]]
        set at_pin [format %.1f $at_pin]
      }
      if {$difference > $limit || ($pin_difference ne "-" && $pin_difference > $limit)} { set result MISS }
    }
    if {$result eq "MISS"} { incr misses }
    foreach name {views_slack slack} {
      if {[set $name] ne "none"} { set $name [format %.1f [set $name]] }
    }
    set shift [format %.1f $shift]
    puts $stream [join [list $label $type $views_slack $slack $shift $difference $pin $at_pin $pin_difference $start $end $result] \t]
    puts [format "%-34s %-5s %8s %8s %6s %7s  %-28s %8s %7s  %s" $label [dict get $check_name $type] \
      $views_slack $slack $shift $difference $pin $at_pin $pin_difference $result]
  }
  close $stream
  puts "correlation: rows in $comparison"

  if {$misses} {
    puts "correlation: MISS, $misses rows where the views are kinder than flat timing by more than $limit ps, mode $mode, corner $corner"
    exit 1
  }
  puts "correlation: PASS, the views are within $limit ps of flat timing or harder, mode $mode, corner $corner"
  exit 0
}

# FLAT DESIGN
# The flat check's own setup: both netlists, the top's SPEF with each slice's merged in, its
# derates, the SDC with the tree counted as built.
if {$step eq "flat"} {
  set ::flat_timing_setup_only 1
  source $root/checks/flat_timing.tcl

  set launch_pins [dict create top [dict get $clock_pins top]]
  set capture_pins [dict create top [dict get $data_pins top]]
  foreach slice $slices {
    dict set launch_pins $slice [dict get $clock_pins $slice]
    dict set capture_pins $slice [dict get $data_pins $slice]
  }
}

# TOP WITH SLICE VIEWS
# Read as sign-off reads it: the routed database, the top's SPEF before and again after the SDC,
# the corner's own slice view, the SDC from the project's root with the SIGNOFF_ variables and
# none of the flow's, every clock propagated.
proc spef_divider {file} {
  set stream [open $file]
  set divider ""
  set design ""
  for {set line 0} {$line < 20 && [gets $stream text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
    regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design
  }
  close $stream
  if {$design ne "otoro_cgra"} { abort "$file is a SPEF of '$design', not of otoro_cgra" }
  if {$divider eq ""} { abort "$file has no *DIVIDER line" }
  return $divider
}

proc read_top_parasitics {file} {
  sta::set_path_divider [spef_divider $file]
  read_spef $file
  sta::set_path_divider /
}

proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { abort "annotation report names '$name', which is neither a pin nor a port" }
    set pin [sta::get_port_pin $port]
  }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} { set found 1; break }
  }
  $pins finish
  return $found
}

if {$step eq "views"} {
  set flow_home [value_of FLOW_HOME]
  set top_odb [value_of OTORO_TOP_ODB]
  set top_spef [value_of OTORO_TOP_SPEF]
  set views [value_of OTORO_SLICE_VIEWS]
  set sdc $root/constraints/otoro_cgra.$mode.sdc

  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
        SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      lappend libs $lib_dir/asap7sc7p5t_$name
    }
  }
  foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} { lappend libs $lib_dir/$sram.lib }
  lappend libs $views/otoro_slice_$corner.lib

  set missing {}
  foreach file [concat $libs [list $top_odb $top_spef $sdc /opt/signoff/sdc.tcl]] {
    if {![file readable $file]} { lappend missing $file }
  }
  if {[llength $missing]} { abort "missing input files: [join $missing {, }]" }
  puts "correlation: views from $views/otoro_slice_$corner.lib"

  suppress_message STA 1212
  suppress_message ORD 2056
  foreach file $libs { read_liberty $file }
  read_db $top_odb
  foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {$cell eq "" || [get_property $cell ref_name] ne "otoro_slice" || [$cell liberty_cell] eq "NULL"} {
      abort "$slice is not an otoro_slice with a timing view"
    }
  }

  read_top_parasitics $top_spef

  # Constraints
  foreach {name value} [list SIGNOFF_CORNER $tag SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
  unset -nocomplain ::env(OTORO_SCAN_FREE) ::env(OTORO_INPUT_HOLD_MARGIN) ::env(OTORO_INPUT_SETUP_MARGIN)
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1

  # Sign-off drops a clock latency on a pin, which is meant for the tree builder.
  rename ::sta::set_clock_latency_cmd ::sta::sdc_clock_latency_cmd
  proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} { ::sta::sdc_clock_latency_cmd $clock $pin {*}$args }
  }

  set here [pwd]
  cd $root
  if {[catch { uplevel #0 [list source $sdc] } message]} { abort "$sdc: $message" }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The SDC's arrival search keeps each net's reduced model, so the SPEF is read again.
  read_top_parasitics $top_spef

  with_output_to_variable report_text { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $report_text "\n"] {
    if {[regexp {^ (\S+)$} $line -> name] && [has_load $name]} { lappend unannotated $name }
  }
  if {[regexp -all {Found \d+} $report_text] != 2} { abort "annotation report not understood" }
  if {[llength $unannotated]} {
    abort "[llength $unannotated] drivers with loads are not annotated, first [join [lrange $unannotated 0 4] {, }]"
  }

  set launch_pins [dict create top {}]
  set capture_pins [dict create top {}]
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^u_slice_\d+/} [get_full_name $pin]]} { dict lappend launch_pins top $pin }
  }
  foreach pin [all_registers -data_pins] {
    if {![regexp {^u_slice_\d+/} [get_full_name $pin]]} { dict lappend capture_pins top $pin }
  }
  foreach slice $slices {
    dict set launch_pins $slice [get_pins $slice/clk]
    dict set capture_pins $slice {}
  }
}

# PORT GROUPS
# Each row: label, launching level, exit pins of the launching slice, entry pins of the capturing
# slice, capturing level. A level is top, a slice, "slices" or "any".
set east_out {east_act_out* east_valid_out* east_tag_out*}
set west_in {west_act_in* west_valid_in* west_tag_in*}
set north_control {cfg_* loop_start loop_run iter_valid rst}

proc slice_pins {levels patterns} {
  if {$levels eq "slices"} { set levels $::slices }
  set names {}
  foreach level $levels {
    foreach pattern $patterns { lappend names $level/$pattern }
  }
  return [get_pins $names]
}

set groups {}
foreach west_slice [lrange $slices 0 end-1] east_slice [lrange $slices 1 end] {
  lappend groups [list "east $west_slice > $east_slice" $west_slice $east_out $west_in $east_slice]
}
foreach west_slice [lrange $slices 0 end-1] east_slice [lrange $slices 1 end] {
  lappend groups [list "west $east_slice > $west_slice" $east_slice {west_result_out*} {east_result_in*} $west_slice]
}
lappend groups [list "activation link top > u_slice_0" top {} $west_in u_slice_0]
lappend groups [list "north load bus top > slices" top {} {load_*} slices]
lappend groups [list "north control top > slices" top {} $north_control slices]
lappend groups [list "south result bus slices > top" slices {result_*} {} top]
lappend groups [list "scan in > slices" any {} {scan_in*} slices]
lappend groups [list "scan out slices >" slices {scan_out*} {} any]

proc level_pins {table level} {
  if {$level eq "slices"} {
    set pins {}
    foreach slice $::slices { lappend pins {*}[dict get $table $slice] }
    return $pins
  }
  return [dict get $table $level]
}

# With views a path into a slice ends at its pin; flat it goes on to a register inside.
proc group_arguments {launch exit entry capture} {
  set arguments {}
  if {$launch ne "any"} { lappend arguments -from [level_pins $::launch_pins $launch] }
  if {[llength $exit]} { lappend arguments -through [slice_pins $launch $exit] }
  if {[llength $entry]} {
    if {$::step eq "views"} {
      lappend arguments -to [slice_pins $capture $entry]
      return $arguments
    }
    lappend arguments -through [slice_pins $capture $entry]
  }
  if {$capture ne "any"} { lappend arguments -to [level_pins $::capture_pins $capture] }
  return $arguments
}

proc point_name {pin} {
  if {[$pin is_top_level_port]} { return [get_full_name $pin] }
  return [get_full_name [get_cells -of_objects $pin]]
}

# The slice pin where the path enters (or leaves) the slice: a pin of the view itself, or flat
# the port whose net the first (or last) pin inside the slice is on.
proc crossing_pin {path slice side} {
  set inside {}
  foreach pin [lreverse [$path pins]] {
    if {[string match $slice/* [get_full_name $pin]]} { lappend inside $pin }
  }
  if {![llength $inside]} { return - }
  set pin [lindex $inside [expr {$side eq "entry" ? 0 : "end"}]]
  set name [get_full_name $pin]
  if {[regexp {^u_slice_\d+/[^/]+$} $name]} { return $name }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return - }
  set local [string range [get_full_name $net] [string length $slice/] end]
  if {[get_pins -quiet $slice/$local] ne ""} { return $slice/$local }
  return -
}

proc worst_path {type arguments} {
  set worst ""
  foreach end [find_timing_paths -path_delay $type -group_path_count 1 -endpoint_path_count 1 {*}$arguments] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst ne "" && $slack >= [lindex $worst 0]} continue
    set path [$end path]
    set start [[$path start_path] pin]
    set finish [$end pin]
    set pin -
    set start_name [get_full_name $start]
    set end_name [get_full_name $finish]
    if {[regexp {^(u_slice_\d+)/} $end_name -> slice]} {
      set pin [crossing_pin $path $slice entry]
    } elseif {[regexp {^(u_slice_\d+)/} $start_name -> slice]} {
      set pin [crossing_pin $path $slice exit]
    }
    # A path from a port starts at its budget, which counts from a reference register of the SDC's choice.
    set launch -
    if {[$start is_top_level_port]} { set launch [sta::time_sta_ui [[$path start_path] arrival]] }
    set worst [list $slack $pin [point_name $start] $end_name $launch]
  }
  return $worst
}

# TIMING
# A group with no path is kept as "none", and the comparison judges it.
set rows {}
set paths_report [file join $report_dir paths_${step}_${mode}_${corner}.rpt]
close [open $paths_report w]
foreach group $groups {
  lassign $group label launch exit entry capture
  set arguments [group_arguments $launch $exit $entry $capture]
  foreach type {max min} {
    set worst [worst_path $type $arguments]
    if {$worst eq ""} { set worst {none - - - -} }
    lappend rows [list $label $type {*}$worst]

    set stream [open $paths_report a]
    puts $stream "# $label, [dict get $check_name $type]"
    close $stream
    report_checks -path_delay $type -format full_clock_expanded -fields {slew cap} -digits 1 {*}$arguments \
      >> $paths_report
  }
}

proc write_rows {file} {
  set stream [open $file w]
  foreach row $::rows { puts $stream [join $row \t] }
  close $stream
}

if {$step eq "flat"} {
  set flat_output [file join $report_dir flat_${mode}_${corner}.tsv]
  write_rows $flat_output
  puts "correlation: flat done, rows in $flat_output"
  exit 0
}

# VIEWS: RESULTS
# Slack at every data pin of every slice, so that the comparison can read the views at flat
# timing's own worst pin. Sign-off's slack at the same endpoints, if its timing folder is given.
set signoff {}
if {$signoff_timing ne ""} {
  set facts $signoff_timing/$mode/$tag/sta.tsv
  if {![file readable $facts]} { abort "no sign-off timing facts $facts" }
  set stream [open $facts]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] kind type role port slack end
    if {$kind ne "slack"} continue
    set slack [expr {$slack * 1000.0}]
    set key [list $type $end]
    if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} { dict set signoff $key $slack }
  }
  close $stream
  if {![dict size $signoff]} { abort "no slack line in $facts" }
}

write_rows $views_rows
set mismatches 0
set compared 0
puts [format "%-34s %-5s %8s %8s  %-28s %s" "path group" check views signoff pin end]
foreach row $rows {
  lassign $row label type slack pin start end launch
  set reference -
  set key [list $type $end]
  if {[dict exists $signoff $key]} {
    set reference [format %.1f [dict get $signoff $key]]
    incr compared
    if {$slack eq "none" || abs([dict get $signoff $key] - $slack) > 0.05} { incr mismatches }
  }
  if {$slack ne "none"} { set slack [format %.1f $slack] }
  puts [format "%-34s %-5s %8s %8s  %-28s %s" $label [dict get $check_name $type] $slack $reference $pin $end]
}

set stream [open $views_pins w]
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_full_name $pin] eq "$slice/clk" || [get_property $pin direction] ni {input output}} continue
    puts $stream [join [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] \t]
  }
}
close $stream

if {$signoff_timing ne ""} {
  puts "correlation: $compared worst endpoints found in sign-off's facts, $mismatches at another slack"
  if {$mismatches || !$compared} { exit 1 }
}
puts "correlation: views done, rows in $views_rows"
exit 0
