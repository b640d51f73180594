ci-8: the landing checks on the RTL and flow of slice-run-8 and top-run-6
=========================================================================

``make ci`` ran on a fresh clone of commit 0a81b6f with an empty home folder and no build folder,
beside the top's sign-off run, and printed ``10 passed, 0 failed`` after 464 s. The commit holds the
changed ingress and slice RTL, the slice stages that follow the content of the synthesized netlist,
and both levels' ECO changes. The top's mutant draw left the two survivors that the specification
explains, and the slice's flow through global placement and the top's floorplan passed the
floorplan and scan targets.
