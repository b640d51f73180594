# last fixes on the routed slice
# Hold is repaired with the flow's margin, since the slice's paths lose up to 6 ps in flat timing. Setup
# needs none: the views carry whatever slack is left.
set ::env(ECO_HOLD_MARGIN) 6
set ::env(ECO_SETUP_MARGIN) 0
set ::env(ECO_ROUNDS) 2
set ::env(ECO_ROUTE_PASSES) 10
set ::env(ECO_CONGESTION_ITERATIONS) 50
source flow/common/eco.tcl
