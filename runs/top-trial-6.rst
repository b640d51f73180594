top-trial-6
===========

The top's ECO stage of commit 0590e1f on the routed top of ``release-3`` (its ``6_final.odb``, SPEF
and route report copied to a folder of its own, with the slice of ``release-3``), on 8 threads, then
``signoff run signoff/lsq_top.toml`` on 4. The stage is the fourth attempt at the short and the
spacing fault that the router leaves on M3 at the spine's strap via stacks.

Cause
-----

Both faults lie over a spine rail, under the stacks that join the rails to the M7 straps. Each stack
carries pads on M3 to M6 over the rail. The fault of ``net6717`` is an access via to the SE pin of
``u_spine/u_l2_arbiter/g_slice[2].g_drain[0].stored_data[23]``, whose M1 pin runs from x 162.211 to
163.250 um under the VSS stack at x 163.000. The short of ``u_spine/u_request_xbar/_04478_`` joins
an ``OR3x1`` input just above the rail at x 179.09 to an ``AO222x2`` output just below it, and both
pins lie under the VSS stack at x 179.200. The flow's router and the ECO stage's reroute each left
the same two faults after every pass (``top-run-6``, ``release-3``).

Fix
---

The ECO stage reads the router's report of the routed database. For each fault between a signal net
and VDD or VSS, the cells of that net with a pin within 0.3 um of the fault are moved. A hard
blockage over the strap pair's stacks, ten rows either side, is held while the stage legalizes its new
and resized cells, so that the legalizer puts the moved cells beside the pair. Their nets are then
rerouted with the rest of the stage's changes. A later round does the same for faults that the
stage's own reroute leaves. The slice's route leaves none, so its stage is unchanged.

::

    eco before: setup -43.5 ps, hold -7.4 ps, setup TNS -143.3 ps, 16 slew, 0 capacitance
    eco: 2 supply faults in 5_route_drc.rpt
    eco: u_spine/u_l2_arbiter/g_slice\[2\].g_drain\[0\].stored_data\[23\]$_DFF_P_ now at (161.298, 100.980) um
    eco: u_spine/u_request_xbar/_10578_ now at (178.524, 186.300) um
    eco: u_spine/u_request_xbar/_10575_ now at (178.146, 185.490) um
    eco round 1: 456 nets of new, resized or moved cells rerouted
    eco: the router left 0 violations after 10 passes
    eco after round 1: setup 2.0 ps, hold 7.7 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance
    eco: 0 supply faults in eco_route_drc_1.rpt

Sign-off
--------

Sign-off's router check and LVS pass on the new database. Both failed only because the pending list
still held their rows, which commit 0590e1f removes::

    FAIL  lvs          7 of 8 items passed, 494 s
            fail pending/*: nothing fails under the pending row lsq_top:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 914 s
            fail pending/*: nothing fails under the pending row lsq_top:routing: remove the row

Every other check that judges the layout passed: ``drc`` on its 195 windows, ``slack`` at setup
+1.6 ps (SS) and hold +7.1 ps (FF), ``electrical``, ``clocks`` (clock slew 43.5 ps at TT, port skew
42.4 ps), ``ir`` (1.12%), ``placement`` and ``macros``. Two checks failed only for the trial's
folder, which held no sign-off run of the slice: ``levels`` (no run of its own judged the slice's
GDS) and ``record``, whose power of 15.2 mW is the spine's alone without the slices' 36.6 mW each::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lsq_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 15.208, recorded as 161.39 (within 3.23)
    SIGNOFF FAIL lsq_top (not signed off): 26 passed; failed: routing, lvs, levels, record; not applicable: lock, frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-3``
     - ``top-trial-6``
   * - router violations after the ECO stage
     - 2
     - 0
   * - sign-off ``routing`` markers, ``lvs`` shorts
     - 2, 1
     - 0, 0
   * - ECO stage setup and hold
     - +2.1 ps, +7.7 ps
     - +2.0 ps, +7.7 ps
   * - nets rerouted by the ECO stage
     - 441
     - 456
   * - sign-off setup at SS, hold at FF
     - +1.6 ps, +7.0 ps
     - +1.6 ps, +7.1 ps

In a trial of the move alone on the same database, the legalizer displaced the three cells by at
most 1.8 um. The trial's database is not a release: the
release run ``release-5`` builds the design of commit 0590e1f from an empty folder.
