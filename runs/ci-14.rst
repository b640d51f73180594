ci-14: the landing checks with the counters in the RTL and the spare stage
===========================================================================

``.ci/run`` ran on a fresh clone of commit c0c8fc4, with an empty home folder and no build folder,
beside the slice's detailed route of ``spare-trial-1`` on 6 threads. It printed ``12 passed, 0
failed`` after 607 s. The clone did not stand beside the lock folder, so sign-off gave the lock check
as not applicable there. The lock check passed in the working checkout.

The counter ECO's three checks left with the ECO (``ci-13`` had 13 checks in 1,403 s under load).
Two checks are new: the spare check on the slice's global placement and its two bad inputs::

    PASS spares: groups: 36 groups of 17 cells each, 0 with other contents
    PASS spares: inputs tied: 972 inputs of 468 gates and flops on their group's tie nets, 0 not
    PASS spares: distance: ... worst 45.9 um (limit 50.0), 95th percentile 19.4 um (limit 22.0)
    FAIL spares: outputs open: 468 outputs unconnected or alone on their nets, 1 loaded (spare_g000_nand2x1_0/Y on spare_case_net)
    FAIL spares: inputs tied: 972 inputs of 468 gates and flops on their group's tie nets, 1 not (spare_g000_nand2x1_0/A open)

The top's function checks passed lock, design, bench (16 items), coverage and mutants, with two
survivors noted by sign-off (an inverted clock of an ingress entry's gate, and bit 29 of
``FLUSHES`` stuck at 0, which the specification lists among the counter bits that no short test
reaches). The slice's passed design, bench (15 items) and coverage. The slice's early check on its
global placement and the top's on its synthesized netlist passed.
