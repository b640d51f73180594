release-6
=========

The release run of release 1.2 at commit 868a597: ``make -j2 release`` on a clean clone beside the
project's lock, with an empty build folder, the slice on 6 threads and the top on 8. The run started
at 09:15 UTC and was stopped at 15:10 by the end of a working session, in ``make signoff``'s
sign-off of the top. The clone was then brought to commit bd40c92 (documents and the shared scan
tracing script only, which no stage stamp reads) and the rest of ``make release`` was run from
15:33 in the same build folder, in its parts side by side where memory allowed (see Continued), until
every sign-off and check had its verdict. The commit differs from fb9ab7d, on which
``eco-trial-5`` was judged, only in documents.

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

The session's stop ended this ``make signoff`` before its top sign-off, flat timing, scan, layout and
reset checks, and before ``make eco-signoff``.

Continued
---------

From 15:33, in the same build folder, the clone at commit bd40c92, the rest of ``make release`` ran
as its make targets and sign-off runs. No stage stamp changed, so no layout stage of release 1.1 ran
again, and ``make eco-top`` started at the counter ECO stage, since the patched copy's synthesis and
cone file of the first part were current. Release 1.1's checks and sign-offs ran beside the ECO stage
where memory allowed.

Release 1.1's checks on the final databases (``make check-flat-timing`` in both modes and corners,
``make check-scan-shift check-scan-inputs check-layout CHECKS_STAGE=final``, ``make check-reset-x``),
15:38 to 16:00, all passed with ``release-5``'s figures::

    annotation: 2543 drivers without parasitics, 2543 of them without a load; 0 with loads
    worst setup slack: 2.0 ps           PASS flat timing: setup at SS in func
    worst hold slack: 1.5 ps            PASS flat timing: hold at FF in func
    worst setup slack: 5372.8 ps        PASS flat timing: setup at SS in shift
    worst hold slack: 1.5 ps            PASS flat timing: hold at FF in shift
    scan_shift: 40 chains shifted for 1681 cycles, each checked from its length on
    PASS scan_shift: every slice chain delivers
    PASS scan_shift: every top chain delivers
    PASS scan inputs (both levels)
    FIGURE keepout_cells 0, slvt_share_pct 1.3 (slice) and 0.6 (top)
    PASS reset_x: no control output unknown

The slice's sign-off ran twice, from 15:41, first with ``--record`` and then with ``--release``::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsq_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lsq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The record run wrote the same figures as before, so ``runs/signoff.csv`` did not change. A
``--release`` run of the top, started at 16:18 beside the ECO stage's second detailed route with the
kernel's out-of-memory preference set on it, was killed by the kernel at 16:25 and judged nothing;
it ran again from 17:59 (below).

``make eco-top`` ran the counter ECO stage from 15:33 to 17:17 (1 h 44 min on 8 threads, peak
29.0 GB). Every line of its log that gives a figure equals ``eco-trial-5``'s::

    eco before: setup 2.0 ps, hold 7.7 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance
    eco: 774 cells added, 255 gates of the database reused, 36 register inputs reconnected
    eco: 317 cells removed that drive nothing
    eco round 1: 1153 nets of new, resized or moved cells rerouted
    eco after round 1: setup -9.1 ps, hold 4.0 ps, setup TNS -26.8 ps, 199 slew, 0 capacitance
    eco round 2: 64 nets of new, resized or moved cells rerouted
    eco after round 2: setup 5.0 ps, hold 2.5 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance
    eco round 3: 2 nets of new, resized or moved cells rerouted
    eco: the router left 0 violations after 10 passes
    eco after round 3: setup 5.0 ps, hold 8.0 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance
    eco: 0 supply faults in eco_route_drc_3.rpt

``make eco-frozen`` found the cells that the stage removed, moved and added equal to
``signoff/lsq_top_counters.frozen.toml``. The ECO top's sign-off then ran twice side by side from
17:21, with ``--record`` into ``build/signoff`` and with ``--release`` into a folder of its own,
each on 6 threads, and both ended at 18:29::

    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 321 changes
        note: clock_tree: frozen.except allows 76 changes
    SIGNOFF PASS lsq_top_counters: 31 passed; not applicable: antenna, faults, record
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lsq_top_counters: 32 passed; not applicable: antenna, faults
    figures: bench_counted_throughput=2.733 setup_slack_ns=0.005 hold_slack_ns=0.008011
        cells_added=859 cells_removed=319 cells_resized=10 cells_moved=2 nets_rerouted=1591
        drc_violations=0 router_violations=0 ir_drop_pct=1.20 clock_slew_ps=53.4 power_mw=161.71

The record run wrote ``eco-trial-5``'s figures again, so ``runs/signoff.csv`` holds this run's
figures for all three configurations. ``make eco-checks``, 17:31 to 18:16, passed::

    worst setup slack: 3.8 ps           PASS flat timing: setup at SS in func
    worst hold slack: 1.1 ps            PASS flat timing: hold at FF in func
    worst setup slack: 5227.1 ps        PASS flat timing: setup at SS in shift
    worst hold slack: 1.1 ps            PASS flat timing: hold at FF in shift
    PASS scan_shift: every top chain delivers
    PASS scan inputs (both levels)
    FIGURE keepout_cells 0, slvt_share_pct 0.6 (ECO top)
    PASS reset_x: no control output unknown
    counter_wrap: OPERATIONS start 0xfffffffc increments 8 read 0x00000004 expected 0x00000004
    counter_wrap: CYCLES start 0xfffffffc increments 60 read 0x00000038 expected 0x00000038
    PASS counter_wrap: FLUSHES OPERATIONS CYCLES read as counted across the wrap

Release 1.1's top was signed off once more, from 17:59 beside the ECO top's two runs, with
``--release`` into ``build/signoff``, where ``make handoff`` reads it; ``make signoff``'s own run
without ``--release`` was not run to its end; the ``--release`` run runs the same checks under the release bars. It ended at
20:11 (2 h 12 min on 3 threads)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 6378 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsq_top: 31 passed; not applicable: frozen, antenna, faults

The ECO top's half of ``make handoff`` (``scripts/handoff.sh`` with the target's settings for
``build/handoff_counters``), run from 19:31 once its sign-off and checks had ended, built 42 files
in 745 s, with a manifest naming commit bd40c92 and each file's checksum: the GDS with the slices,
LEF, Liberty at SS, FF and TT, netlists, SPEF, SDC, the slice's pin order and budgets, and the flat
timing and IR reports. The slice's abstract and three timing models in it equal the committed
``views/``. Release 1.1's half, run from 20:21 once the top's sign-off had ended, built its 42 files into
``build/handoff`` in 619 s, ending at 20:32, with a manifest naming the same commit.

The pictures ``runs/top_route.png`` (the ECO top) and ``runs/slice_route.png`` were drawn from this
run's databases and GDS by ``scripts/layout_geometry.py`` and ``scripts/layout_picture.py``. The
slice's is byte for byte the one drawn from ``release-5``.

Time of the release run
-----------------------

The run did not end within six hours. Its parts on this machine:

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
   * - counter ECO stage (``make eco-top``, after the top's final database)
     - 1 h 11 min
     - 1 h 44 min
   * - sign-off runs of the ECO top (two side by side)
     - about 1 h
     - 1 h 8 min
   * - running time, both sessions
     - about 4 h 30 min
     - 5 h 55 min, then 4 h 59 min (15:33 to 20:32), with the sign-off runs side by side

The build to the ECO top's database alone takes 6 h 34 min here (4 h 50 min, then 1 h 44 min), since
the ECO stage starts from the top's final database, so the six hours cannot be met on this machine at
the pinned thread counts, whatever the order of the sign-off runs. Changing the thread counts would
change release 1.1's databases.
