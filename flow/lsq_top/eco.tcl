# last fixes on the routed top level
set ::env(ECO_HOLD_MARGIN) 2
set ::env(ECO_SETUP_MARGIN) 0
set ::env(ECO_ROUTE_PASSES) 10
source flow/common/eco.tcl
