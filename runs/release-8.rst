release-8
=========

The release run of release 2.0, started again after ``release-7`` lost its build folder: ``make -j2
signoff`` on a clean clone of commit 725fd7b beside the project's lock, with an empty build folder,
the slice on 6 threads and the top on 8, started at 08:17 UTC. The flow, constraints and RTL of
725fd7b are those of d8ec0c0, ``release-7``'s commit. The working session's end stopped the run in
the top's ECO stage; the next session went on in the same build folder at 73046ab (the ECO's route
after a pin without access points) and then 1f06c56 (a second ECO pass at the top), whose changes
touch only the ECO stages. Each stage is rebuilt when the content of its inputs changes, so every
stage before the ECO stages was kept. The flat timing script that also judges hold at SS
(007d3a6) is run on this run's final databases.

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

At 73046ab the slice's ECO stage ran again, since its script changed (14:57 to 15:49): its router met
no pin without access points, and every line above came out the same. Its four views are byte for
byte the committed ``views/``, so the top of this run is built against the slice that this run made.

Slice sign-off
--------------

``signoff run signoff/lsq_slice.toml --out build/signoff/slice_r8 -j 3`` ran on the first final slice
from 12:17 to 12:56 without ``--record``: 29 checks passed and only ``record`` failed, because
``runs/signoff.csv`` did not yet hold ``bench_counted_throughput``. On the final slice of 73046ab,
``--record`` (into ``build/signoff_record``, 15:59 to 16:37, 4 threads) and then ``--release`` (into
``build/signoff_release``, 16:38 to 17:15, 4 threads) both passed::

    SIGNOFF PASS lsq_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lsq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The record run wrote 17 figures to ``runs/signoff.csv`` (new there: ``bench_counted_throughput``
2.733; changed from release 1.2: setup 3.432 ps, hold 6.028 ps, cell area 5336.57 um2, power 36.954
mW, wire length 379,994 um). Slack by mode and corner, from the release run's report::

    setup_slack_func_SS_ns 0.003432   hold_slack_func_SS_ns 0.01541
    setup_slack_func_TT_ns 0.128882   hold_slack_func_TT_ns 0.012458
    setup_slack_func_FF_ns 0.190369   hold_slack_func_FF_ns 0.006028
    setup_slack_shift_SS_ns 3.133151  (shift hold equal to func at each corner)
    clock_skew_ns 0.0489  port_skew_ns 0.0220  clock_slew_ps 41.957

The slice's hold at SS is +15.4 ps in sign-off, against +6.0 ps at FF.

Top to its routed database
--------------------------

The top reached global routing at 08:54, with the figures of ``release-7`` (45 spare groups, 765
cells; +1.1 ps setup and +5.1 ps hold after repair, no overflow), and waited there for the slice's
final database, since the two routers need more memory together than the machine has. Its detailed
route started at 10:55 and ended at 12:26 (1 h 31 min, peak 41.8 GB) with no violation.

Top ECO stage at 725fd7b
------------------------

The ECO stage started from the routed database with setup at -26.8 ps and hold at -12.0 ps against
the slices' models, replaced 41 slow drivers, inserted 233 hold buffers and repaired setup to +4.8 ps
on the global router's estimate, and rerouted 591 nets. The router stopped in its third pass on a pin
without access points that the ECO had not touched::

    [ERROR DRT-1231] Pin u_spine/u_l2_arbiter/g_slice\[1\].g_drain\[2\].stored_data\[6\]$_DFF_P_/SE does not have access point

The stage then destroyed the wires of all 40,880 signal nets and routed the top again from the
guides: 1 h 18 min, and 82 violations after 13 passes, a count that stayed the same from the ninth pass on.
Flat timing on that database (round 1's database and extraction, with this run's final slice)
gave setup -4.6 ps at SS in ``func`` (``u_spine/u_l2_arbiter/l2_req_addr[16]``), hold at SS +7.8 ps in
``func`` and +4.2 ps in ``shift``, and hold at FF +1.8 ps. The stage was in its next round when the
session ended.

Top ECO stage at 73046ab: first pass
------------------------------------

At 73046ab the route destroys the wires of the failing pin's net only and runs the same passes again.
The stage repeated the same repair (41 drivers, 233 hold buffers, 591 nets) and met the same
DRT-1231 on the same pin; with net6770's wires destroyed, the second route ended after its 10
passes::

    eco: wires of net6770 destroyed
    eco: the router left 82 violations after 10 passes
    eco after round 1: setup -6.6 ps, hold 4.9 ps, setup TNS -6.6 ps, 1 slew, 0 capacitance

The 82 violations are the same, at the same places and on the same nets, as those left by the
rerouting of every net at 725fd7b, and as the router counted when it stopped on DRT-1231 (82 at 90%
of its third pass). The written database has no wire at them: net
``u_spine/u_store_tracker/_0205_``, named in eight M3 shorts to VSS at x = 146.664 um, y = 98.26 to
100.42 um, has its M3 at x = 145.872 um there. The router's report after a stop on DRT-1231 in the
same session therefore holds markers of the stopped route, and its count is not the database's.
The second round of the pass, which moves cells away from supply faults that the report names,
acted on 25 of them.

The pass's setup of -6.6 ps on its extracted wires, where its repair had read +4.8 ps, is what the
second ECO pass of 1f06c56 repairs.

Top ECO stage at 1f06c56: second pass
-------------------------------------

``make -j2 top`` at 1f06c56 kept every stage before (their inputs' content unchanged) and ran the
second pass, variant ``eco2``, in a session of its own from 17:57 to 18:42: it read the first pass's
final database, SDC and extraction, replaced one slow driver, inserted 17 hold buffers, swapped one
cell's threshold voltage for setup (-6.9 ps to +3.3 ps on the estimate) and rerouted 40 nets. Its
router met no pin without access points and ended clean (129 violations after the first pass, which
checks the whole database, then 4, 1 and 0; 29 min 47 s, peak 27.0 GB)::

    eco before: setup -6.9 ps, hold 4.9 ps, setup TNS -6.9 ps, 1 slew, 0 capacitance
    eco: the router left 0 violations after 10 passes
    eco after round 1: setup 3.3 ps, hold 8.0 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance

Its final report and GDS made the top's final files at 18:42. After the top's 1 h 31 min of
detailed route, the ECO stage at 725fd7b ran for about two hours until the session's end and was
thrown away; at 73046ab the slice's ECO stage ran again first (14:57 to 15:49, 52 min), then the
top's first pass (15:49 to 17:49, 2 h) and its second (17:57 to 18:42, 45 min).

Flat timing on the first pass
-----------------------------

Flat timing with the first pass's final database (``eco/6_final``) and this run's final slice::

    func SS   setup -6.9 ps (FAIL)   hold +5.9 ps
    shift SS  setup +5,371.2 ps      hold +7.1 ps
    func FF                          hold +4.8 ps
    shift FF                         hold +4.9 ps

Flat timing on the final databases
----------------------------------

``make check-flat-timing`` at 1f06c56 (the script of 007d3a6) in each mode and corner, four sessions
side by side from 18:43, on both levels' final netlists and extracted parasitics. Every session
passed; 5079 drivers without parasitics, all of them without a load::

    func SS   setup +3.4 ps   hold +5.9 ps   PASS flat timing: setup and hold at SS in func
    shift SS  setup +5,370.9  hold +6.8 ps   PASS flat timing: setup and hold at SS in shift
    func FF                   hold +4.8 ps   PASS flat timing: hold at FF in func
    shift FF                  hold +5.0 ps   PASS flat timing: hold at FF in shift

The worst hold at SS, in both modes, is ``scan_in[39]`` to ``u_spine/u_axi_regs/s_axi_rdata[8]``'s
scan input; the worst setup at SS is inside ``u_slice0`` (``u_input/head_valid_q`` to
``u_queue/e3_select_q[28]``). Across the slice boundary, hold at SS is at least +9.4 ps slice to spine
(``u_slice3/u_drain/drain_token[3]`` to the L2 arbiter) and +95.4 ps spine to slice; at FF at least
+7.6 ps (the same path) and +28.7 ps. So hold at SS across both levels is met with +5.9 ps to spare,
and no repair was made for it.

Top sign-off
------------

``signoff run signoff/lsq_top.toml --record --out build/signoff_record/lsq_top -j 10`` on the final
top, 18:42 to 19:41, beside flat timing and the project's checks::

    PASS  slack        30 of 30 items passed, 268 s
    PASS  routing      6 of 6 items passed, 1047 s
    PASS  lvs          7 of 7 items passed, 1176 s
    PASS  mutants      2 of 2 items passed, 1785 s
    PASS  drc          3 of 3 items passed, 3146 s
            note: the deck ran on 195 of the die's 975 windows; --seed draws others
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsq_top: 30 passed; not applicable: frozen, antenna, faults, record

Sign-off's routing check found no open and no short on the final top, so the second pass's database
carries none of the 82 markers of the first pass's report. Slack by mode and corner, from the
report::

    setup_slack_func_SS_ns 0.003348   hold_slack_func_SS_ns 0.012791
    setup_slack_func_TT_ns 0.159435   hold_slack_func_TT_ns 0.014677
    setup_slack_func_FF_ns 0.246732   hold_slack_func_FF_ns 0.008008
    setup_slack_shift_SS_ns 5.35198   (shift hold equal to func at each corner)
    clock_skew_ns 0.0691  port_skew_ns 0.0329  clock_slew_ps 42.626

The record run wrote the top's 19 figures to ``runs/signoff.csv`` (setup 3.348 ps, hold 8.008 ps,
cell area 7015.6 um2, power 163.78 mW, wire length 608,700 um; synthesised cells 34,243). The top's
hold at SS is +12.8 ps in sign-off, against the slices' timing models, and +8.0 ps at FF.

Project checks
--------------

On the final databases of both levels, at 1f06c56, from 18:43 (``make check-scan-shift
check-scan-inputs check-layout check-spares CHECKS_STAGE=final``, ``make check-reset-x``, ``make
check-counter-wrap``), every check passed::

    PASS scan_shift: every slice chain delivers
    PASS scan_shift: every top chain delivers
    PASS scan inputs (both levels)
    PASS spares: distance: from 35278 logic cell centres to the nearest group centre, worst 44.9 um (limit 50.0), 95th percentile 19.1 um (limit 22.0)
    PASS spares: distance: from 40145 logic cell centres to the nearest group centre, worst 26.9 um (limit 40.0), 95th percentile 20.5 um (limit 22.0)
    PASS reset_x: no control output unknown
    PASS counter_wrap: FLUSHES OPERATIONS CYCLES read as counted across the wrap

Layout figures (``build/checks/layout_figures.txt``)::

    lsq_slice: utilization 40.8% (52.2% with macros), SLVT 414 cells (1.2%), clock insertion 312.1 to 373.2 ps, skew 61.2 ps
    lsq_top:   utilization 25.7% (77.4% with macros), SLVT 316 cells (0.8%), clock insertion 571.2 to 671.9 ps, skew 100.6 ps

The pictures ``runs/top_route.png`` and ``runs/slice_route.png`` were drawn from this run's final
databases and GDS by ``scripts/layout_geometry.py`` and ``scripts/layout_picture.py``.

Top sign-off under the release bars
-----------------------------------

``signoff run signoff/lsq_top.toml --release --out build/signoff_release/lsq_top -j 14``, 19:43 to
20:38, after the record run::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lsq_top: 31 passed; not applicable: frozen, antenna, faults

Not yet run
-----------

The metal-only trial on the routed top (``make spare-trial``; left out this session, since its router and
the sign-off runs would have needed more memory together than the machine has) and ``make handoff``.
