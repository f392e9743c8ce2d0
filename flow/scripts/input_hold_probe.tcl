# INPUT HOLD PROBE
# Times hold at FF on the paths from the top's input ports, with the functional SDC as sign-off
# reads it (no OTORO_INPUT_HOLD_MARGIN, scan_en held at 0), in a session that loads the corners
# named in PROBE_CORNERS: "fast" as sign-off does, or "slow fast" as the flow does. Prints the
# reference register that the SDC's port budgets count from, its arrival at each loaded corner,
# and the worst hold slack of each input group. Used for the record "Input hold in the flow and
# at sign-off"; not a check.
#   openroad -exit -no_init input_hold_probe.tcl with PROBE_ODB, PROBE_SPEF, PROBE_VIEWS, PROBE_CORNERS
#   and OTORO_ROOT set.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "input hold probe: $name is not set" }
  return $::env($name)
}
set odb [need PROBE_ODB]
set spef [need PROBE_SPEF]
set views [need PROBE_VIEWS]
set corners [need PROBE_CORNERS]
set root [need OTORO_ROOT]
set lib_dir [need FLOW_HOME]/platforms/asap7/lib/NLDM

define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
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
  foreach file $libs { read_liberty -corner $corner $file }
}
read_db $odb
foreach corner $corners { read_spef -corner $corner $spef }

unset -nocomplain ::env(OTORO_SCAN_FREE) ::env(OTORO_INPUT_HOLD_MARGIN) ::env(OTORO_INPUT_SETUP_MARGIN)
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc $root/constraints/otoro_cgra.func.sdc
cd $here
foreach corner $corners { read_spef -corner $corner $spef }

foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  puts "input hold probe: reference $key, rising arrivals $arrivals"
}
lassign [::clock_arrival::measure clk] name pins means
puts "input hold probe: clk mean arrivals $means"

set groups {
  s_axis       {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
  m_axis_ready {m_axis_tready}
  axi4_lite    {s_axil_*}
  scan_in      {scan_in[*]}
}
foreach {name patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} { error "input hold probe: $name matches no input port" }
  set ins {}
  foreach port $ports { if {[get_property $port direction] eq "input"} { lappend ins $port } }
  set ends [find_timing_paths -path_delay min -from $ins -corner fast -group_path_count 1]
  if {![llength $ends]} { puts "input hold probe: $name no path"; continue }
  set end [lindex $ends 0]
  puts [format "input hold probe: corners {%s} %-12s hold %7.1f ps at %s" $corners $name \
    [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
}
