source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Registers by name: a glob on the instance, from the environment or the RTL's names.
proc otoro_register_pins {variable default pin} {
  set pattern [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found [get_pins [get_full_name $cell]/$pin]
    }
  }
  puts "[llength $found] registers match $pattern"
  if {![llength $found]} {
    error "report_paths: no register matches $pattern"
  }
  return $found
}

proc otoro_report {title args} {
  puts "\n$title"
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 {*}$args
}

# SUMMARY AT SS
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end

# EAST-WEST HOP
set operand_d [otoro_register_pins OTORO_OPERAND_REGS *operand_* D]
set operand_clk [otoro_register_pins OTORO_OPERAND_REGS *operand_* CLK]
otoro_report "HOP IN: east_result_in and west_act_in to the operand registers" \
  -from [get_ports {east_result_in[*] west_act_in[*]}] -to $operand_d
otoro_report "HOP IN, MATRIX: west_valid_in and west_tag_in, any endpoint" \
  -from [get_ports {west_valid_in[*] west_tag_in[*]}]
otoro_report "HOP OUT: operand registers to east_act_out and west_result_out" \
  -from $operand_clk -to [get_ports {east_act_out[*] west_result_out[*]}]
otoro_report "HOP OUT, ANY START: east_act_out and west_result_out" \
  -to [get_ports {east_act_out[*] west_result_out[*]}]

# PSUM ADD
# multiplier stage 2: the carry-save merge with the psum from the north and the 32-bit add
otoro_report "PSUM ADD: into the psum registers" \
  -to [otoro_register_pins OTORO_PSUM_REGS *multiplier/psum* D]
