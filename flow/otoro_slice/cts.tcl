# SCAN CHAINS
source $::env(OTORO_SCRIPTS)/scan_stitch.tcl
otoro_scan_stitch 2 $::env(OTORO_SCAN_ORDER)
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."

# SRAM CLOCK PINS
source $::env(OTORO_SCRIPTS)/sram_clock.tcl
otoro_sram_clock_detach clk

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed high, and M5 has 19.
set_wire_rc -clock -layer M5
