# SETUP REPAIR ON THE LEGAL PLACEMENT
# Legalization moves cells after the setup repair in PRE_DETAIL_PLACE_TCL, which cost a few ps
# on the long select trees into the deskew lines. Repair again on the legal placement and
# legalize the cells that repair changed.
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# SUPPLY
source $::env(OTORO_SCRIPTS)/connect_supply.tcl
