Runs
====

Each row is one run of the flow that decided something. Timing is at SS (0.63 V, 100 C) with 5%
derates and the specification's uncertainty, with the placer's parasitic estimate before routing.
WNS and TNS are setup, hold is the worst hold slack at FF, and overflow is the share of global-route
tiles over capacity (the placer's estimate where no global route ran). The records beside this
table give the tool's lines, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area
   * - ``slice-trial-1``
     - ``lsq_slice``
     - detailed placement
     - -57.3, then 0.0 after repair
     - -10.8, then 0.0
     - not timed
     - 3.3% (estimate)
     - not run
     - 34,430
     - 150.0 x 110.6 um, 48.3%
   * - ``slice-trial-1``
     - ``lsq_slice``
     - clock tree
     - -0.9 (+0.08 in the flow's last repair)
     - -0.002
     - +9.6 (with 5,840 hold buffers)
     - not run
     - not run
     - 38,972
     - 53.3%
   * - ``top-trial-1``
     - ``lsq_top``
     - detailed placement
     - -197.0, then 0.0 after repair
     - -1.94, then 0.0
     - not valid (see record)
     - 40 to 48% of spine tiles (estimate)
     - not run
     - 35,535 of its own, and 4 slices
     - 370.1 x 229.2 um, 34.4% of the spine
   * - ``slice-ci-1``
     - ``lsq_slice``
     - global placement (the CI flow, commit d9914c3)
     - +3.5
     - 0.0
     - not timed
     - not run
     - not run
     - 34,702
     - 48.3%
   * - ``top-ci-1``
     - ``lsq_top``
     - floorplan (the CI flow, commit d9914c3)
     - +196.7 (ideal clocks, no placement)
     - 0.0
     - not timed
     - not run
     - not run
     - 33,906 of its own
     - 370.1 x 229.2 um
   * - ``slice-run-2``
     - ``lsq_slice``
     - clock tree
     - +3.7 after repair (-133.8 before)
     - 0.0
     - +6.0 (1,727 hold buffers)
     - not run
     - not run
     - 35,079
     - 51.4%
   * - ``slice-run-2``
     - ``lsq_slice``
     - global route, detailed route stopped in its third pass
     - +2.3 at global route
     - 0.0
     - +6.05 at global route (419 more hold buffers)
     - 0 tiles
     - 7,427 router violations, third pass stopped
     - about 35,500
     - 51.4% (after the tree)
   * - ``top-trial-2``
     - ``lsq_top``
     - clock tree against the slice's tree views
     - +0.2 after repair
     - 0.0
     - +5.0 (4,118 hold buffers)
     - not run
     - not run
     - 41,581 of its own, and 4 slices
     - 39.3% of the spine's free area
   * - ``top-trial-2``
     - ``lsq_top``
     - global route, stopped in its extra passes
     - not read
     - not read
     - not read
     - 10,351 tiles over capacity, total 67,926 (fifth pass)
     - not run
     - 41,581 of its own
     - 370.1 x 229.2 um
   * - ``flat-cts-1``
     - both, flat
     - clock trees of both levels, placement parasitics
     - -63.1 (inside the slices); boundary at least +299.8
     - -5.46
     - -41.1 at the top's inputs; -12.5 slice to spine
     - not run
     - not run
     - about 182,000
     - 370.1 x 229.2 um
   * - ``slice-run-3``
     - ``lsq_slice``
     - clock tree, on 140.7 x 117.9 um
     - -19.5 after repair, on a path held constant in sign-off's functional mode
     - -0.02
     - +6.0 (1,440 hold buffers)
     - not run
     - not run
     - 35,069
     - 51.7%
   * - ``slice-run-3``
     - ``lsq_slice``
     - detailed route (the repairs after global routing left to the ECO stage)
     - -180.7 on extracted wires
     - -4.24
     - -92.6
     - 0 tiles
     - 0 router violations after 7 passes
     - 35,069
     - 51.7%
   * - ``top-run-3``
     - ``lsq_top``
     - clock tree, 108 um spine
     - +0.1 after repair
     - 0.0
     - +5.0 (3,667 hold buffers)
     - not run
     - not run
     - 41,120 of its own, and 4 slices
     - 389.4 x 243.8 um, 25.0% of the spine
   * - ``top-run-3``
     - ``lsq_top``
     - global route
     - not read
     - not read
     - not read
     - 0 tiles
     - not run
     - 41,120 of its own
     - 389.4 x 243.8 um
   * - ``slice-run-3``
     - ``lsq_slice``
     - ECO stage and GDS, then a whole sign-off run (SIGNOFF FAIL)
     - -227.1 (sign-off)
     - -1.61 (sign-off)
     - +1.2 (sign-off, 1,190 hold buffers from the ECO stage)
     - not run
     - 257 router violations; 5 DRC markers, 93 LVS shorts (sign-off)
     - 36,304
     - 52.3%
   * - ``top-run-3``
     - ``lsq_top``
     - detailed route, nine passes
     - not read
     - not read
     - not read
     - 0 tiles
     - 2,382 router violations
     - 41,120 of its own
     - 389.4 x 243.8 um
   * - ``flat-route-1``
     - both, flat
     - routed slice after its ECO stage, routed top without its ECO stage, extracted parasitics
     - -419.5 (inside the spine); boundary at least +161.6
     - -129.9
     - -414.3 at the top's inputs; -1.7 slice to spine
     - not run
     - not run
     - about 186,300
     - 389.4 x 243.8 um
   * - ``top-run-3``
     - ``lsq_top``
     - finished by hand without the ECO stage, then a whole sign-off run
     - -419.5 (sign-off)
     - -124.7 (sign-off)
     - -373.1 (sign-off)
     - 0 tiles
     - 2,382 router violations; 209 LVS shorts (sign-off)
     - 41,120 of its own
     - 389.4 x 243.8 um
   * - ``slice-run-4``
     - ``lsq_slice``
     - clock tree (new build machine, empty build folder)
     - -20.0 on the flow-only path from ``test_mode``
     - -0.33
     - +6.0 (1,481 hold buffers)
     - not run
     - not run
     - 35,142
     - 51.8%
   * - ``slice-run-4``
     - ``lsq_slice``
     - detailed route
     - -511.3 on extracted wires (-511.8 on the global router's estimate)
     - -29.24
     - -109.9
     - 36 guides kept, cleared by the detailed router
     - 0 router violations after 5 passes
     - 35,142
     - 51.8%
   * - ``top-run-4``
     - ``lsq_top``
     - clock tree, the slices' clock pins delayed to the spine's mean arrival
     - +0.036 after repair
     - 0.0
     - +5.0 (3,488 hold buffers; 5,621 before the slices were balanced)
     - not run
     - not run
     - 41,246 of its own, and 4 slices
     - 25.2% of the spine
   * - ``top-run-4``
     - ``lsq_top``
     - detailed route, thirteen passes
     - -491.9 on extracted wires
     - -130.88
     - -176.6
     - 26 guides kept
     - 150 router violations
     - 41,246 of its own
     - 389.4 x 243.8 um
   * - ``slice-run-4``
     - ``lsq_slice``
     - ECO stage (one round) and GDS, then a whole sign-off run (SIGNOFF OPEN, every miss on the pending list)
     - -649.3 (sign-off)
     - -33.66 (sign-off)
     - -83.5 (sign-off, 1,655 hold buffers from the ECO stage)
     - not run
     - 898 router violations after the ECO reroute; 160 LVS shorts (sign-off)
     - 36,869
     - 52.5%
   * - ``top-run-4``
     - ``lsq_top``
     - finished by hand without the ECO stage, which stopped in its incremental global route, then a whole sign-off run
     - -491.9 (sign-off)
     - -131.1 (sign-off)
     - -171.9 (sign-off)
     - 26 guides kept
     - 150 router violations; 6,128 DRC markers, 2 LVS shorts (sign-off)
     - 41,251 of its own
     - 389.4 x 243.8 um
   * - ``flat-route-2``
     - both, flat
     - the routed slice after its ECO stage, the routed top without its ECO stage, extracted parasitics
     - -649.3 (inside the slices); boundary at least +130.4
     - -264.76
     - -192.3 at the top's inputs; -39.8 slice to spine; at least +27.9 spine to slice
     - not run
     - not run
     - about 188,700
     - 389.4 x 243.8 um
   * - ``ci-5``
     - both
     - the landing checks on a fresh clone of commit c74b47c (10 passed in 491 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``top-trial-3``
     - ``lsq_top``
     - global routing with repair, in a build folder of its own
     - -63.8 after repair
     - -0.40 after repair
     - +5.0 after repair (786 hold buffers)
     - 0
     - not run
     - not counted
     - 389.4 x 243.8 um
   * - ``slice-run-5``
     - ``lsq_slice``
     - ECO stage and GDS, then a whole sign-off run (SIGNOFF FAIL on a stale pending row; open on slack, clocks, routing, DRC, LVS and the RTL comparison)
     - -0.066 (sign-off)
     - -0.0001 (sign-off)
     - +3.7 (sign-off)
     - 0
     - 0 router violations; 13,742 minimum-area and 8,598 via-enclosure faults from the dropped patches (sign-off)
     - 37,332
     - 51.4%
   * - ``slice-run-6``
     - ``lsq_slice``
     - ECO stage again and GDS, then a whole sign-off run with ``--record`` (SIGNOFF FAIL on VSS drop; open on the RTL comparison)
     - +2.8 (sign-off)
     - 0.0
     - +4.7 (sign-off)
     - 0
     - 0 router violations, 0 DRC markers, no LVS fault (sign-off)
     - 37,335
     - 51.4%
   * - ``top-run-5``
     - ``lsq_top``
     - ECO stage (full reroute after DRT-1231) and GDS, then a whole sign-off run with ``--record``
     - -10.6 (sign-off)
     - -0.011 (sign-off)
     - passing (sign-off)
     - 0
     - 104 router violations after the ECO stage; 34 markers in sign-off's routing check, 1 LVS short, all at the pin rows
     - 43,245 of its own
     - 389.4 x 243.8 um
   * - ``flat-route-3``
     - both, flat
     - ``slice-run-6`` and ``top-run-5``, extracted parasitics, every loaded driver annotated
     - +2.8
     - 0.0
     - -4.9 slice to spine in ``func``, -0.1 in ``shift``
     - not run
     - not run
     - about 192,600
     - 389.4 x 243.8 um
   * - ``ci-6``
     - both
     - the landing checks on a fresh clone of commit 246e216 (10 passed in 428 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``ci-7``
     - both
     - the landing checks on a fresh clone of commit 82f2245 (10 passed in 406 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``slice-run-7``
     - ``lsq_slice``
     - ECO stage again and GDS, then a whole sign-off run with ``--record`` (SIGNOFF OPEN: only the RTL comparison, on the pending list)
     - +3.3 (sign-off)
     - 0.0
     - +1.7 (sign-off)
     - 0
     - 0 router violations, 0 DRC markers, no LVS fault (sign-off)
     - 37,335
     - 51.4%
   * - ``top-trial-4``
     - ``lsq_top``
     - global routing with repair, twice, against the views of ``slice-run-7``
     - -5.7, then +0.06 after repair
     - -0.009, then 0.0 after repair
     - +5.0 after repair
     - 0
     - not run
     - not counted
     - 389.4 x 243.8 um
   * - ``slice-run-8``
     - ``lsq_slice``
     - from synthesis to GDS with the ECO stage's second round, then a whole sign-off run with ``--record`` (SIGNOFF PASS)
     - +3.8 (sign-off)
     - 0.0
     - +6.2 (sign-off)
     - 0
     - 0 router violations, 0 DRC markers, no LVS fault (sign-off)
     - 37,705
     - 51.7%
   * - ``top-run-6``
     - ``lsq_top``
     - from synthesis to GDS with the ECO stage, then a whole sign-off run with ``--record`` (open on routing and LVS)
     - +4.1 (sign-off)
     - 0.0
     - +6.7 (sign-off)
     - 0
     - 2 router violations, 1 short to VSS at the spine's strap via stacks; DRC passes (sign-off)
     - 43,052 of its own
     - 389.4 x 243.8 um
   * - ``flat-route-4``
     - both, flat
     - ``slice-run-8`` and ``top-run-6``, extracted parasitics, every loaded driver annotated
     - +3.8
     - 0.0
     - +1.5 in ``func`` and ``shift``
     - not run
     - not run
     - about 193,900
     - 389.4 x 243.8 um
   * - ``ci-8``
     - both
     - the landing checks on a fresh clone of commit 0a81b6f (10 passed in 464 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``ci-9``
     - both
     - the landing checks on a fresh clone of commit 7bd5ca5 (10 passed in 357 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``top-trial-5``
     - ``lsq_top``
     - global routing with repair, with the spine's strap columns, against the views of ``slice-run-8``
     - +1.2 after repair
     - 0.0 after repair
     - +5.0 after repair (830 and 124 hold buffers)
     - 0
     - not run
     - not counted
     - 389.4 x 243.8 um
   * - ``release-1``
     - both
     - stopped at the slice's placement (flow's make raced under ``-j2``)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``ci-10``
     - both
     - the landing checks on a fresh clone of commit 44199fb (10 passed in 447 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``release-2``
     - ``lsq_slice``
     - sign-off, SIGNOFF PASS (repeats ``slice-run-8``)
     - +3.8 in sign-off
     - 0.0
     - +6.2 in sign-off
     - 0
     - clean
     - 37,705
     - 140.7 x 117.9 um, 51.7%
   * - ``release-2``
     - ``lsq_top``
     - sign-off, SIGNOFF FAIL (hold, clock slew; 2 router markers at u_slice0's edge; 731 n-wells without a tap)
     - +4.5 in sign-off
     - 0.0
     - -6.4 in sign-off
     - 0
     - clean (sign-off's DRC); 2 router markers
     - 44,100 with 4 slices
     - 389.4 x 243.8 um
   * - ``release-3``
     - ``lsq_top``
     - sign-off, SIGNOFF OPEN (2 router markers and 1 short at the spine's strap via stacks); release 1.0
     - +1.6 in sign-off
     - 0.0
     - +7.0 in sign-off
     - 0
     - clean (sign-off's DRC); 2 router markers
     - 43,058 with 4 slices
     - 389.4 x 243.8 um
   * - ``release-3``
     - both
     - flat timing on extracted wires, every loaded driver annotated
     - +2.1 in ``func``, +5,372.9 in ``shift``
     - 0.0
     - +1.5 in both modes
     - not run
     - not run
     - not counted
     - not measured
   * - ``ci-11``
     - both
     - the landing checks on a fresh clone of commit df2290f (10 passed in 385 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``top-trial-6``
     - ``lsq_top``
     - the ECO stage of commit 0590e1f on ``release-3``'s routed top, then sign-off (routing and LVS clean; ``levels`` and ``record`` failed for want of a slice run in its folder)
     - +1.6 in sign-off
     - 0.0
     - +7.1 in sign-off
     - 0
     - clean (sign-off's DRC); 0 router markers
     - not counted
     - 389.4 x 243.8 um
   * - ``release-5``
     - ``lsq_slice``
     - sign-off, SIGNOFF PASS, also under ``--release`` (from an empty folder at commit 0590e1f)
     - +3.8 in sign-off
     - 0.0
     - +6.2 in sign-off
     - 0
     - clean
     - 37,705
     - 140.7 x 117.9 um, 51.7%
   * - ``release-5``
     - ``lsq_top``
     - sign-off, SIGNOFF PASS, also under ``--release``; release 1.1
     - +1.6 in sign-off
     - 0.0
     - +7.1 in sign-off
     - 0
     - clean
     - 43,058 with 4 slices
     - 389.4 x 243.8 um
   * - ``release-5``
     - both
     - flat timing on extracted wires, every loaded driver annotated
     - +2.0 in ``func``, +5,372.8 in ``shift``
     - 0.0
     - +1.5 in both modes
     - not run
     - not run
     - not counted
     - not measured
   * - ``ci-12``
     - both
     - the landing checks on a fresh clone of commit e71c303 (10 passed in 380 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``eco-trial-1``
     - ``lsq_top``, counter ECO
     - detailed route of the ECO stage, stopped at DRT-1231 and the full reroute that followed
     - not timed after routing
     - not timed
     - not timed
     - none (incremental global route)
     - 326 after the second pass
     - 769 added, 844 removed
     - 389.4 x 243.8 um
   * - ``eco-trial-2``
     - ``lsq_top``, counter ECO
     - detailed route, stopped in its second route at the same DRT-1231
     - not timed after routing
     - not timed
     - not timed
     - none
     - 288, then 5,732 after the second route's first pass
     - 774 added, 847 removed
     - 389.4 x 243.8 um
   * - ``eco-trial-3``
     - ``lsq_top``, counter ECO
     - detailed route of round 1, stopped
     - not timed after routing
     - not timed
     - not timed
     - none
     - 251 after 10 passes (clock load cells removed)
     - 774 added, 847 removed
     - 389.4 x 243.8 um
   * - ``eco-trial-4``
     - ``lsq_top``, counter ECO
     - ECO database and GDS, sign-off to its slack checks, flat timing
     - +1.4 in sign-off; -0.2 flat
     - 0.0; -0.0002 flat
     - +3.5 in sign-off; 0.0 flat
     - none
     - 0
     - 774 added, 317 removed, 1 moved
     - 389.4 x 243.8 um
   * - ``ci-13``
     - both and the counter ECO
     - the landing checks on a fresh clone of commit 2090b95 (13 passed in 1,403 s, under load)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``eco-trial-5``
     - ``lsq_top``, counter ECO
     - ECO database, GDS and hand-off views; SIGNOFF PASS (31 checks, 32 under ``--release``); flat timing and the project's checks
     - +5.0 in sign-off; +3.8 flat in ``func``
     - 0.0
     - +8.0 in sign-off; +1.1 flat in ``func`` and ``shift``
     - none
     - 0
     - 859 added, 319 removed, 10 resized, 2 moved (39,866 placed)
     - 389.4 x 243.8 um
   * - ``release-6``
     - both levels and the counter ECO, release 1.2's run
     - final databases of both levels and of the ECO top, hand-off views; SIGNOFF PASS for the slice (29 checks, 30 under ``--release``), the ECO top (31, 32 under ``--release``) and release 1.1's top (31 under ``--release``); every project check; over six hours, ended across two sessions
     - +3.8 slice, +2.0 top after its ECO stage, +5.0 ECO top in sign-off; flat +2.0 (release 1.1) and +3.8 (ECO top) in ``func``
     - 0.0
     - +6.2 slice, +7.7 top after its ECO stage, +8.0 ECO top in sign-off; flat +1.5 and +1.1
     - none
     - 2, then 0 after the top's ECO stage; 0 on the ECO top
     - as ``release-5``; ECO 859 added, 319 removed, 10 resized, 2 moved
     - 389.4 x 243.8 um
   * - ``spare-trial-1``
     - both levels with the spare stage
     - slice final database, views, sign-off (FAIL on the tie nets' names, fixed) and metal-only trial; top global route against release 1.2's slice views
     - slice +3.4 after its ECO stage; top +0.24 after repair at global route
     - 0.0
     - slice +6.0; top +5.0 after repair at global route
     - none at either level
     - slice 0; metal-only trial 0
     - 612 spare cells in the slice, 731 at the top
     - 140.7 x 117.9 um, 389.4 x 243.8 um
   * - ``ci-14``
     - both, counters in the RTL and spares
     - the landing checks on a fresh clone of commit c0c8fc4 (12 passed in 607 s, beside a slice route)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``ci-15``
     - both levels, release 2.0's flow
     - the landing checks on a fresh clone of commit 3968ec7 (12 passed in 891 s, beside the release run)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - ``release-7``
     - both levels, release 2.0's run (ended unfinished: its build folder was lost with the machine)
     - slice final database and views (equal to the committed ones); top global route
     - slice +3.4 after its ECO stage; top +1.1 after repair at global route
     - 0.0
     - slice +6.0; top +5.1 after repair at global route
     - none at either level
     - slice 0; top not yet routed
     - slice 38,462 with 612 spares; top 765 spares
     - 140.7 x 117.9 um, 389.4 x 243.8 um
   * - ``release-8``
     - both levels, release 2.0's run, started at 725fd7b, final databases at 1f06c56
     - final databases of both levels; SIGNOFF PASS at both levels, also under ``--release``
     - slice +3.4, top +3.3 in sign-off; flat +3.4 in ``func``
     - 0.0
     - sign-off at FF: slice +6.0, top +8.0; at SS: slice +15.4, top +12.8; flat at SS +5.9 (``func``), +6.8 (``shift``), at FF +4.8, +5.0
     - none at either level
     - 0 at both levels (the top's first ECO pass reported 82 markers of a stopped route, not in its database)
     - slice 612 spares; top 765 spares
     - 140.7 x 117.9 um, 389.4 x 243.8 um
   * - ``flat-grt-1``
     - both, flat, hold at SS judged too
     - ``release-8``'s final slice with the top at global route (placer's estimate for the top), every loaded driver annotated
     - +3.4 in ``func``
     - 0.0
     - at SS +5.7 in ``func``, +6.9 in ``shift``; at FF +4.3 and +5.4
     - not run
     - not run
     - not counted
     - 389.4 x 243.8 um
