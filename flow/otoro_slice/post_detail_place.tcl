# Legalization moves cells after the setup repair in POST_RESIZE_TCL (about 13 ps of slack on the
# first runs). Repair again on the legal placement and legalize the cells that repair changed.
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# SUPPLY
source $::env(OTORO_SCRIPTS)/connect_supply.tcl
