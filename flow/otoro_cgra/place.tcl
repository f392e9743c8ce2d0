# UNLOADED SLICE INPUTS
# The abstract gives an input that reaches nothing inside the slice, such as an unstitched
# scan input, no capacitance, and the resizer's buffering stops on a net with no load
# (RSZ-2008). Each such net gets a buffer of its own, left untouched, so that every net
# the resizer sees has a load.
set unloaded {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == otoro_slice" *] -filter "direction == input"] {
  if {[get_property [$pin liberty_port] capacitance] == 0.0} {
    lappend unloaded $pin
  }
}
set kept {}
foreach pin $unloaded {
  set name [string map {/ _ [ _ ] {}} [get_full_name $pin]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] \
    -buffer_name ${name}_hold -net_name ${name}_held]
  set held [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  lappend kept $buffer $held
}

# global_connect skips dont-touch instances, so the buffers get their supply first.
global_connect
set_dont_touch $kept
puts "otoro_cgra: [llength $unloaded] slice inputs without load behind their own buffer"
