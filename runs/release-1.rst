release-1
=========

The release run, ``make -j2 signoff`` from a clean checkout of commit e536398 and an empty build
folder, with the slice on 6 threads and the top on 8. It stopped after 18 minutes, at 08:40 UTC,
with both levels through placement and the top through its clock tree::

    cp build/flow/lsq_slice/results/asap7/lsq_slice/base/3_5_place_dp.odb build/flow/lsq_slice/results/asap7/lsq_slice/base/3_place.odb
    cp: cannot stat 'build/flow/lsq_slice/results/asap7/lsq_slice/base/3_5_place_dp.odb': No such file or directory
    make[1]: *** [/opt/orfs/flow/Makefile:473: do-3_place] Error 1

The slice's detailed placement step did finish and write ``3_5_place_dp.odb`` (its log ends
with the ``write_db`` line and 106 s), but the flow's own make copied the database before that.
Its stage targets do not order their steps, and the ``-j2`` of the outer make reached it through the
job server, so the copy ran in parallel with the step. Earlier runs built one level at a time
without ``-j``, which hid it. The flow's make is now called with ``-j1``, so each level's steps run
in order while the two levels still build side by side.

Nothing of this run was judged by sign-off. The run was not started again in this session, so the
release run, its verdicts and the hand-off views built from it are still to come.
