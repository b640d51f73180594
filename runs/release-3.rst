release-3
=========

The release run of commit 57903f6: ``make -j2 signoff`` on a clean clone, with the top on 8 threads.
The top's floorplan and tree step are those of ``top-run-6`` again (commit 3067900), and its ECO
stage loads the extracted wires ahead of the project's SDC. The build folder was not empty: it held
``release-2``'s databases, built from an empty folder at commit 44199fb, whose slice inputs are the
same. The stage stamps hash their inputs' content, so ``make`` kept every slice stage and the top's
synthesis, and built the top again from its floorplan. The run started at 16:59 UTC and ended at
19:17 with status 0 after 2 h 18 min; the top was final at 18:30. ``make signoff`` returns 0 on an open verdict, whose items stand in the pending list.

Top build
---------

The top repeated ``top-run-6`` up to its detailed route: the same cell counts after placement
(38,269) and the tree (42,569), the same delay buffers at the slices' clock pins, and the same two
markers left by the router on M3 at the spine's strap via stacks. The ECO stage, now reading the
port budgets on the extracted tree, began 0.6 ps worse on hold than in ``top-run-6`` and ended::

    eco before: setup -43.5 ps, hold -7.4 ps, setup TNS -143.3 ps, 16 slew, 0 capacitance
    eco: 32 slow drivers replaced
    eco round 1: 441 nets of new, resized or moved cells rerouted
    eco: the router left 2 violations after 10 passes
    eco after round 1: setup 2.1 ps, hold 7.7 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance

Sign-off then read hold at +7.0 ps and setup at +1.6 ps, so the stage's last slack and sign-off's
agree within 0.7 ps on both, where ``release-2`` was 7.8 ps apart on hold.

Sign-off
--------

::

    SIGNOFF PASS lsq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    OPEN  lvs          shorts: 1 shorts: VSS to u_spine/u_request_xbar/_04478_
    OPEN  routing      rules/Metal_Spacing/M3: VSS and net6717 at 163.053 99.924 um
                       rules/Short/M3: VSS and u_spine/u_request_xbar/_04478_ at 179.253 186.300 um
    SIGNOFF OPEN lsq_top (not signed off): 28 passed; open: routing, lvs; not applicable: lock, frozen, antenna, faults

``signoff run --release`` was then run on each level, with its own output folder. The slice's ran
on the same databases, in ``release-3``'s folder, while the top was being built.

::

    SIGNOFF PASS lsq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    FAIL  lvs          6 of 7 items passed, 475 s
    FAIL  routing      4 of 7 items passed, 982 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lsq_top (not signed off): 28 passed; failed: routing, lvs; not applicable: lock, frozen, antenna, faults

The top's release run fails on exactly the two items that the pending list holds open, and its
figures stand within those recorded from ``top-run-6``. ``make handoff`` then built 42 files from
these databases in 311 s, with a manifest naming commit 57903f6 and each file's checksum, and
found the slice's model and abstract written again from its final database equal to the committed
views.

The lock check is not applicable in the release folder, which lies outside the project's working
tree. The project's own checks passed: flat timing in both modes at both corners, every scan chain
of both levels, the scan inputs, the layout figures and the four-state reset check.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-run-6`` and ``slice-run-8``
     - ``release-3``
   * - top setup at SS, sign-off
     - +4.1 ps
     - +1.6 ps
   * - top hold at FF, sign-off
     - +6.7 ps
     - +7.0 ps
   * - top clock slew at TT, port-register skew, insertion delay
     - passed
     - 43.5 ps, 42.4 ps, 547 ps
   * - top static drop, VDD and VSS
     - 1.20%, 1.17%
     - 1.20%, 1.17%
   * - slice setup and hold, sign-off
     - +3.8 ps, +6.2 ps
     - +3.8 ps, +6.2 ps
   * - flat setup at SS, ``func`` and ``shift``
     - +3.8 ps, +5,372.8 ps
     - +2.1 ps, +5,372.9 ps
   * - flat hold at FF, both modes
     - +1.5 ps
     - +1.5 ps (``u_slice2/u_queue/evt_overflow`` to ``u_commit_seq/report_overflow[2]``)
   * - top cells of its own, final
     - 43,048
     - 43,054 (2,564 hold buffers)
   * - router markers and LVS shorts at the top
     - 2 and 1
     - 2 and 1, the same nets
