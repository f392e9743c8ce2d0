# SETUP REPAIR
# Placed timing is judged at the slow corner, so setup is repaired on the global
# placement, ahead of legalization. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
