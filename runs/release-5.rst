release-5
=========

The release run of commit 0590e1f: ``make -j2 signoff`` on a clean clone with an empty build folder,
the slice on 6 threads and the top on 8. The commit adds to the ECO stage the move of cells at
supply faults that ``top-trial-6`` tried on ``release-3``'s routed top. The run started at 21:16 UTC
and ended at 00:31 with status 0 after 3 h 14 min. The slice was final at 22:35 and the top at 23:34.
A run of commit 5ff5f75, started an hour earlier as ``release-4``, was stopped in the slice's ECO
stage once ``top-trial-6`` had passed, and judged nothing.

Build
-----

Both levels repeated ``release-3`` cell for cell. The slice's ECO stage ended as in ``slice-run-8``
(setup +3.8 ps, hold +6.2 ps after its second round), its route left no supply fault, and its
written views equal the committed ones. The top's detailed route took 40 min on 8 threads with a
peak of 41.1 GB, and left the same two faults on M3 at the spine's strap via stacks. The ECO stage
moved the three cells at them, as in ``top-trial-6``::

    eco before: setup -43.5 ps, hold -7.4 ps, setup TNS -143.3 ps, 16 slew, 0 capacitance
    eco: 2 supply faults in 5_route_drc.rpt
    eco round 1: 456 nets of new, resized or moved cells rerouted
    eco: the router left 0 violations after 10 passes
    eco after round 1: setup 2.0 ps, hold 7.7 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance
    eco: 0 supply faults in eco_route_drc_1.rpt

Sign-off
--------

``make signoff`` ran both levels' sign-off, then the project's checks::

    SIGNOFF PASS lsq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  lvs          7 of 7 items passed, 653 s
    PASS  routing      6 of 6 items passed, 653 s
    PASS  drc          3 of 3 items passed, 1432 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsq_top: 30 passed; not applicable: lock, frozen, antenna, faults
    PASS flat timing: setup at SS in func
    PASS flat timing: hold at FF in func
    PASS flat timing: setup at SS in shift
    PASS flat timing: hold at FF in shift
    PASS scan_shift: every slice chain delivers
    PASS scan_shift: every top chain delivers
    PASS reset_x: no control output unknown

``signoff run --release`` then ran on each level with its own output folder, the slice's during the
top's detailed route and the top's beside ``make``'s own sign-off of the top::

    SIGNOFF PASS lsq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS lsq_top: 30 passed; not applicable: lock, frozen, antenna, faults

The lock check is not applicable in the release folder, which lies outside the project's working
tree. Run on its own in the working tree at the end of the run (``--only lock``), it passed at both
levels. The antenna check is not applicable because the kit gives no antenna
rules. The DRC deck ran on 195 of the die's 975 windows, as in every run. ``make handoff`` then
built 42 files from these databases in 316 s, with a manifest naming commit 0590e1f and each file's
checksum, and found the slice's model and abstract written again from its final database equal to
the committed views.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-3``
     - ``release-5``
   * - top sign-off verdict
     - SIGNOFF OPEN (routing, lvs)
     - SIGNOFF PASS, also under ``--release``
   * - top router markers, LVS shorts
     - 2, 1
     - 0, 0
   * - top setup at SS, hold at FF, sign-off
     - +1.6 ps, +7.0 ps
     - +1.6 ps, +7.1 ps
   * - slice setup at SS, hold at FF, sign-off
     - +3.8 ps, +6.2 ps
     - +3.8 ps, +6.2 ps
   * - flat setup at SS, ``func`` and ``shift``
     - +2.1 ps, +5,372.9 ps
     - +2.0 ps, +5,372.8 ps
   * - flat hold at FF, both modes
     - +1.5 ps
     - +1.5 ps (``u_slice2/u_queue/evt_overflow`` to ``u_commit_seq/report_overflow[2]``)
   * - top clock slew at TT, port-register skew, insertion delay
     - 43.5 ps, 42.4 ps, 547 ps
     - 43.5 ps, 42.4 ps, 547 ps
   * - slice clock slew at TT, port-register skew
     - 38.3 ps, 20.2 ps
     - 38.3 ps, 20.2 ps
   * - static drop, slice VDD and VSS; top VDD and VSS
     - 0.67%, 0.66%; 1.20%, 1.17%
     - 0.67%, 0.66%; 1.20%, 1.17%
   * - power at TT on the workload, block and spine
     - 161.4 mW, 15.2 mW
     - 161.4 mW, 15.2 mW
   * - slice utilisation with macros, SLVT share
     - 51.7%, 1.3%
     - 51.7%, 1.3% (spine 0.6%)
   * - top cells of its own, final
     - 43,054
     - 43,054 (2,564 hold buffers)
   * - chains delivered by the scan shift check
     - 40 of 40 at the top, 8 of 8 in the slice
     - 40 of 40 at the top, 8 of 8 in the slice
   * - wall time of ``make signoff``
     - 2 h 18 min from release-2's databases
     - 3 h 14 min from an empty folder

Not run: LVS with device extraction, since the kit has no LVS deck and sign-off traces metal and vias
to the cells' pins. Every timing, power and drop figure rests on the memories' typical-only views and
is an estimate. The placed cell count stays above the requirement's estimate and in the pending list.
