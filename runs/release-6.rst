release-6
=========

The release run of release 1.2 at commit 868a597: ``make -j2 release`` on a clean clone beside the
project's lock, with an empty build folder, the slice on 6 threads and the top on 8. The run started
at 09:15 UTC. It was stopped at 15:10 by the end of the working session, in ``make signoff``'s
sign-off of the top, so the counter ECO's stage and sign-off did not run, and release 1.2 is not
declared from it. The commit differs from fb9ab7d, on which ``eco-trial-5`` was judged, only in
documents.

This machine routes about 2.3 times slower than the one that ran ``release-5``, with the same
results. The slice's detailed route took 56 min on 6 threads (24 min in ``slice-run-8``), the top's
1 h 31 min on 8 threads (40 min in ``release-5``), both at the same peak memory (15.5 and 41.1 GB).
Synthesis, placement and the trees took about as long as before::

    5_2_route (slice)  Elapsed time: 56:35.53  Peak memory: 15.5 GB
    5_2_route (top)    Elapsed time: 1:31:06   Peak memory: 41105300KB

Build
-----

Both levels repeated ``release-5``. The slice's ECO stage ended as in ``slice-run-8``, and its four
written views are byte for byte the committed ones::

    eco before: setup -21.9 ps, hold 3.3 ps, setup TNS -235.0 ps, 6 slew, 0 capacitance
    eco after round 2: setup 3.8 ps, hold 6.2 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance

The top's detailed route left the same two faults on M3 at the spine's strap via stacks (a spacing
fault between VSS and ``net6717``, a short between VSS and ``u_spine/u_request_xbar/_04478_``). The
ECO stage moved the same three cells and ended with the same figures::

    eco: 2 supply faults in 5_route_drc.rpt
    eco round 1: 456 nets of new, resized or moved cells rerouted
    eco: the router left 0 violations after 10 passes
    eco after round 1: setup 2.0 ps, hold 7.7 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance
    eco: 0 supply faults in eco_route_drc_1.rpt

The ECO's patched copy was synthesized and its cone file written beside the run (``make
build/flow/lsq_top_counters/cone.tcl``, 2 min).

Sign-off
--------

``make signoff`` ran the slice's sign-off, with the lock check applicable since the clone stood
beside the lock::

    SIGNOFF PASS lsq_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... setup_slack_ns=0.003845 hold_slack_ns=0.006162 ... power_mw=36.546

Every figure equals ``release-5``'s and ``runs/signoff.csv``. ``signoff run signoff/lsq_top.toml
--release`` ran in its own folder beside ``make``'s sign-off of the top, from 14:06. By the stop it
had passed each of the 27 checks it had ended, and its DRC had not ended::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  structure    7 of 7 items passed, 144 s
    PASS  grid         7 of 7 items passed, 199 s
    PASS  crossings    3 of 3 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  macros       7 of 7 items passed, 391 s
    PASS  bench        16 of 16 items passed, 392 s
    PASS  parasitics   3 of 3 items passed, 440 s
    PASS  electrical   13 of 13 items passed, 440 s
    PASS  slack        30 of 30 items passed, 445 s
    PASS  corners      11 of 11 items passed, 445 s
    PASS  coverage     4 of 4 items passed, 513 s
    PASS  gatesim      24 of 24 items passed, 1122 s
    PASS  power        4 of 4 items passed, 1223 s
    PASS  rtl          7 of 7 items passed, 1468 s
    PASS  mutants      2 of 2 items passed, 1499 s
    PASS  routing      6 of 6 items passed, 1870 s
    PASS  lvs          7 of 7 items passed, 2020 s
    PASS  ir           2 of 2 items passed, 2149 s
    PASS  exceptions   3 of 3 items passed, 2208 s
    PASS  clocks       16 of 16 items passed, 2208 s
    PASS  constrained  19 of 19 items passed, 2209 s
    PASS  sdc          21 of 21 items passed, 2213 s

A ``--release`` run of the slice, started beside both at 14:28 with the kernel's out-of-memory
preference set on it, was killed by the kernel at 14:34 with three sign-off runs on the machine
(two of the top), and judged nothing.

Not run: the top's sign-off in ``make signoff`` to its end, flat timing, scan shift, scan inputs,
layout and reset checks on these databases, the counter ECO's stage (``make eco-top``), its frozen
comparison, sign-off and checks, and ``make handoff``.

Time of the release run
-----------------------

On this machine the run cannot end within six hours. Its measured and estimated parts:

.. list-table::
   :header-rows: 1

   * - part
     - ``release-5`` and ``eco-trial-5``
     - ``release-6``
   * - slice to its final database and views
     - 1 h 19 min
     - 2 h 14 min
   * - top to its final database (waits for the slice, since the two routers need 56 GB together)
     - 2 h 18 min
     - 4 h 50 min
   * - sign-off of both levels and the project's checks
     - 57 min
     - about 1 h 30 min (estimate)
   * - counter ECO stage, its sign-off and checks
     - 2 h 11 min
     - about 4 h (estimate, at 2.3 times the routing time)
   * - whole run
     - about 4 h 30 min
     - about 10 h (estimate)

The run's results do not depend on the machine, so the build folder of this run, where a later
session has it back, holds release 1.1's databases as ``make`` builds them, and ``make release``
then reruns only the sign-off and the ECO.
