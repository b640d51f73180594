eco-trial-5
===========

The counter ECO stage with setup repaired to 3 ps and three rounds, on the routed top of
``release-5`` (its database, SPEF and SDC as ``make`` builds them at release 1.1), on 8 threads, in
71 minutes beside the ``ci-13`` run and a record run of ``lsq_top``. Then ``signoff run
signoff/lsq_top_counters.toml --record`` on 7 threads, the same with ``--release`` into a folder of
its own on 5, and ``make eco-checks``. This is the ECO of release 1.2 as it stands, on a database
that was not built from an empty folder in the same run.

Stage
-----

::

    eco before: setup 2.0 ps, hold 7.7 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance
    eco: 774 cells added, 255 gates of the database reused, 36 register inputs reconnected
    eco: 317 cells removed that drive nothing
    [INFO RSZ-0032] Inserted 52 hold buffers.
    eco after round 1: setup -9.1 ps, hold 4.0 ps, setup TNS -26.8 ps, 199 slew, 0 capacitance
    [INFO RSZ-0038] Inserted 11 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
    eco after round 2: setup 5.0 ps, hold 2.5 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: the router left 0 violations after 10 passes
    eco after round 3: setup 5.0 ps, hold 8.0 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance

The first round repairs before any new net has a wire, so its result on the extracted wires is the
one to improve: 199 pins over the slew limit and -9.1 ps. The second round, on the extracted wires,
repaired them. The third took the last hold endpoint to the 8 ps margin. Each round's detailed route
ended clean, and the router found every pin.

The new flops went to chain 33 (68 counter flops, 1,548 stages) and chain 36 (4 port flags, 1,484
stages). The frozen table lists 319 removed start cells (the old read multiplexer, response decode and
their buffers, and ``command_seen`` under its old names), 2 moved ones (an ``AND4`` of port 0's
ingress and an inverter of the AXI registers, each resized and shifted under 0.4 um) and 74 added
flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release-5``)
     - ``eco-trial-5``
   * - sign-off setup at SS, ``func``
     - +1.6 ps
     - +5.0 ps
   * - sign-off hold at FF, ``func``
     - +7.1 ps
     - +8.0 ps
   * - flat setup at SS, ``func``
     - +2.0 ps
     - +3.8 ps (inside ``u_slice0``)
   * - flat hold at FF, ``func``
     - +1.5 ps
     - +1.1 ps (``u_slice2``'s overflow report into the commit sequencer)
   * - flat setup at SS, ``shift``
     - +5,372.8 ps
     - +5,227.1 ps
   * - flat hold at FF, ``shift``
     - +1.5 ps
     - +1.1 ps
   * - ``bench_counted_throughput``
     - none
     - 2.733

Sign-off
--------

``signoff run signoff/lsq_top_counters.toml --record`` gave SIGNOFF PASS with 31 checks, after the
slice's whole run of the same day on ``release-5``'s slice. Its frozen figures:

::

    cells_added 859, cells_removed 319, cells_resized 10, cells_moved 2, nets_rerouted 1591
    setup_slack_ns 0.005, hold_slack_ns 0.008, router_violations 0, drc_violations 0
    ir_drop_pct 1.20, clock_slew_ps 53.4, bench_counted_throughput 2.733
    SIGNOFF PASS lsq_top_counters: 31 passed; not applicable: antenna, faults, record

Its figures are recorded in ``runs/signoff.csv``, and the run with ``--release``, in a folder of its
own, gave SIGNOFF PASS with 32 checks, the record check among them. ``make eco-checks`` passed: flat timing in both
modes, scan shift through all 40 chains, the scan inputs, the layout figures (0 cells on the
keep-out, SLVT 0.6% of the spine's cells), the reset check on the patched RTL, and the counter wrap
check, which read ``OPERATIONS`` 0x4, ``CYCLES`` 0x38 and ``FLUSHES`` 0x2 after loading each at
0xFFFFFFFC through the scan chains.

The hand-off script built the ECO top's 42 views from this database and sign-off run in 288 s, with
the slice's views equal to the committed ones. Not run: the release run from an empty build folder.
