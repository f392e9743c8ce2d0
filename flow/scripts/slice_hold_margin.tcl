# HOLD MARGIN AT THE SLICES' INPUTS, FOR THE TOP'S HOLD REPAIR ON GLOBAL-ROUTE PARASITICS
# On release run 7's narrowed top, the paths from the top's own registers into the slices lost
# about 18 to 53 ps of hold slack at FF (27.5 ps on average at u_slice_0/west_tag_in) between the
# global route's parasitics, on which the flow repairs hold, and sign-off's extraction of the
# routed top, and u_slice_0/west_tag_in[32] missed sign-off by 1.4 ps. Both ends of the clock moved:
# the top's leaves came out earlier once extracted (u_skew/g_row[2].tag_stage[8] at 307.6 ps against
# 329.4: the leaf nets read less capacitance, clkbuf_1_0_0_clk_west's 20.8 fF against 30.4), and the
# slices' trunk later (u_slice_0/clk at 233.5 ps against 226.6: clk_trunk_quad_0 72.7 ps against
# 57.5). The hops from slice to slice, launched and captured on the trunk, moved by 2 ps or less,
# so the loss belongs to the top's tree against the trunk (record "Hold at the slices' inputs").
#
# While the flow repairs hold on global-route parasitics, the checks captured at the slices' clock
# pins therefore take OTORO_SLICE_HOLD_MARGIN ps of hold uncertainty more than the clock's. A pin's
# uncertainty replaces the clock's for both checks, so the clock's setup and hold uncertainty are
# read from the level's SDC (OTORO_TOP_SDC) and set on the pins with the margin added to hold; the
# pins' own values are removed again after the repair, so that no written SDC carries them.
#   otoro_slice_hold_margin on|off
proc otoro_slice_hold_margin {state} {
  set pins {}
  foreach inst [get_cells -filter "ref_name == otoro_slice" *] {
    lappend pins [get_pins [get_full_name $inst]/clk]
  }
  if {[llength $pins] != 8} {
    error "slice hold margin: [llength $pins] slice clock pins found, not 8"
  }
  if {$state eq "off"} {
    unset_clock_uncertainty -setup -hold $pins
    utl::info FLW 12 "Slice hold margin removed from [llength $pins] slice clock pins."
    return
  }
  if {$state ne "on"} { error "slice hold margin: state must be on or off, not '$state'" }
  set margin $::env(OTORO_SLICE_HOLD_MARGIN)
  if {![string is double -strict $margin] || $margin < 0} {
    error "slice hold margin: OTORO_SLICE_HOLD_MARGIN is not a margin in ps: '$margin'"
  }
  set sdc [open $::env(OTORO_TOP_SDC)]
  set text [read $sdc]
  close $sdc
  foreach side {setup hold} {
    set lines [regexp -all -inline -line "^\\s*set_clock_uncertainty\\s+-$side\\s+(\\S+)\\s+\\\[all_clocks\\\]\\s*$" $text]
    if {[llength $lines] != 2} {
      error "slice hold margin: no single 'set_clock_uncertainty -$side N \[all_clocks\]' in $::env(OTORO_TOP_SDC)"
    }
    set base($side) [lindex $lines 1]
    if {![string is double -strict $base($side)]} {
      error "slice hold margin: -$side uncertainty '$base($side)' in $::env(OTORO_TOP_SDC) is not a number"
    }
  }
  set hold [expr {$base(hold) + $margin}]
  set_clock_uncertainty -setup $base(setup) $pins
  set_clock_uncertainty -hold $hold $pins
  utl::info FLW 12 "Slice hold margin: [llength $pins] slice clock pins at setup $base(setup) ps, hold $hold ps ($base(hold) + $margin)."
}
