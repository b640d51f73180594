# last fixes on the routed top level
# With design and timing repaired at global routing, the stage has tens of cells to change, and its
# reroute gets as many passes as the slice's, so that it ends clean. Before that repair, one round
# changed 10,354 nets and its incremental global route did not end (top-run-4).
# Hold is repaired to 8 ps against the slices' timing models, because flat timing, which reads the
# slices' own netlists, found slice-to-spine paths 4 to 7 ps shorter than the models give (flat-route-3).
# Setup is repaired to 3 ps, as in the slice, for the ingress paths from the ports that end within a few
# ps of the limit at global routing (top-trial-4).
set ::env(ECO_HOLD_MARGIN) 8
set ::env(ECO_SETUP_MARGIN) 3
set ::env(ECO_ROUTE_PASSES) 10
set ::env(ECO_CONGESTION_ITERATIONS) 30
set ::env(ECO_ROUNDS) 2
source flow/common/eco.tcl
