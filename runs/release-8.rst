release-8
=========

The release run of release 2.0, started again after ``release-7`` lost its build folder: ``make -j2
signoff`` on a clean clone of commit 725fd7b beside the project's lock, with an empty build folder,
the slice on 6 threads and the top on 8, started at 08:17 UTC. The flow, constraints and RTL of
725fd7b are those of d8ec0c0, ``release-7``'s commit. The run stays on 725fd7b. The flat timing
script that also judges hold at SS came later (007d3a6); it is run from that commit on this run's
final databases, and its figures are recorded beside the run's own.

Slice
-----

The slice reached its final database at 10:49 and its views at 10:51 (2 h 34 min; 1 h 43 min in
``release-7``, whose detailed route took 30 min against 1 h 2 min here on the same thread count).
Every figure equals ``release-7``'s::

    spares: 36 groups (25 on the grid, 11 beside the dense units), 612 cells, 1.88% of 32587 logic cells, 5 points without room
    5_2_route  Elapsed time: 1:01:34  Peak memory: 15799220KB
    eco before: setup -31.7 ps, hold -3.0 ps, setup TNS -551.4 ps, 13 slew, 0 capacitance
    eco after round 1: setup -1.5 ps, hold 4.3 ps, setup TNS -1.6 ps, 0 slew, 0 capacitance
    eco after round 2: setup 3.4 ps, hold 6.0 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance

Its four views are byte for byte the committed ``views/``, so the top of this run is built against
the slice that this run made.

Slice sign-off
--------------

``signoff run signoff/lsq_slice.toml --out build/signoff/slice_r8 -j 3`` ran on the final slice from
12:17 to 12:56, beside the top's route, without ``--record``: 29 checks passed and only ``record``
failed, because ``runs/signoff.csv`` does not yet hold ``bench_counted_throughput`` (2.733)::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_counted_throughput
    SIGNOFF FAIL lsq_slice (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Its slack by mode and corner, from its report::

    setup_slack_func_SS_ns 0.003432   hold_slack_func_SS_ns 0.01541
    setup_slack_func_TT_ns 0.128882   hold_slack_func_TT_ns 0.012458
    setup_slack_func_FF_ns 0.190369   hold_slack_func_FF_ns 0.006028
    (shift: setup +3,133.2 ps at SS; hold equal to func at each corner)
    clock_skew_ns 0.0489  port_skew_ns 0.0220  clock_slew_ps 41.957

The slice's hold at SS is +15.4 ps in sign-off, against +6.0 ps at FF.

Top
---

The top reached global routing at 08:54, with the figures of ``release-7`` (45 spare groups, 765
cells; +1.1 ps setup and +5.1 ps hold after repair, no overflow), and waited there for the slice's
final database, since the two routers need more memory together than the machine has. Its detailed
route started at 10:55 and ended at 12:26 (1 h 31 min, peak 41.8 GB). The ECO stage started from
its final database with setup at -26.8 ps and hold at -12.0 ps against the slices' models, replaced
41 slow drivers and rerouted 591 nets in its first round. Its first reroute stopped on a pin
without access points (DRT-1231), and the stage routed every net again from the guides, which left
82 router violations after 13 passes; the stage was still running (its next round) when the working
session ended, which stopped the run. It goes on in the same build folder at 725fd7b.

Flat timing ahead of the top's route
------------------------------------

``flat-grt-1`` timed the final slice of this run with the top at global routing, hold at SS
included: every session passed, with hold at SS +5.7 ps in ``func`` and +6.9 ps in ``shift``, and
slice-to-spine hold at SS +15.1 ps at the worst copy.

Not yet run
-----------

The top's final stage and ECO stage, the slice's sign-off with ``--record`` and with ``--release``,
the top's sign-offs, flat timing on the final databases, scan shift, scan inputs, layout, spare, reset and
counter wrap checks, ``make handoff`` and the pictures.
