# last fixes on the routed slice
# Hold is repaired with the flow's margin, since the slice's paths lose up to 6 ps in flat timing. Setup
# needs none: the views carry whatever slack is left. One round, because each reroute took about half
# an hour with its retries (slice-run-4); a second round waits for a reroute that ends clean.
set ::env(ECO_HOLD_MARGIN) 6
set ::env(ECO_SETUP_MARGIN) 0
set ::env(ECO_ROUNDS) 1
set ::env(ECO_ROUTE_PASSES) 10
set ::env(ECO_CONGESTION_ITERATIONS) 50
source flow/common/eco.tcl
