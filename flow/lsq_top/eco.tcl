# last fixes on the routed top level
# One round with four route passes, because the first pass reroutes most of the spine and takes about as
# long as the flow's own first pass (top-run-4).
set ::env(ECO_HOLD_MARGIN) 2
set ::env(ECO_SETUP_MARGIN) 0
set ::env(ECO_ROUNDS) 1
set ::env(ECO_ROUTE_PASSES) 4
set ::env(ECO_CONGESTION_ITERATIONS) 5
source flow/common/eco.tcl
