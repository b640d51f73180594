# setup repair once placed
# Timing-driven placement leaves the arrival stage short of the period, so setup is repaired on the legal
# placement and the cells are legalized again. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
