release-7
=========

The release run of release 2.0: ``make -j2 signoff`` on a clean clone of commit d8ec0c0 beside the
project's lock, with an empty build folder, the slice on 6 threads and the top on 8, started at
00:55 UTC. A first start at 00:33 on commit d0019f3 was stopped in synthesis, when the slice's
sign-off in ``spare-trial-1`` showed the tie nets named like their tie cells, and its folder was
emptied before this start. The run had not ended when the working session ended, in the top's
detailed route. It goes on in the same build folder at the same commit.

Slice
-----

The slice reached its final database and views at 02:38 (1 h 43 min), with the figures of
``spare-trial-1`` throughout::

    spares: 36 groups (25 on the grid, 11 beside the dense units), 612 cells, 1.88% of 32587 logic cells, 5 points without room
    5_2_route  Elapsed time: 30:05.54  Peak memory: 15627328KB   (0 violations)
    eco before: setup -31.7 ps, hold -3.0 ps, setup TNS -551.4 ps, 13 slew, 0 capacitance
    eco after round 2: setup 3.4 ps, hold 6.0 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance

Its four views are byte for byte the committed ``views/`` of d0019f3, which were written from
``spare-trial-1``'s slice before the tie nets were renamed, so the top of this run is built against
the slice that this run made. The spare check passed on the final database (612 cells, 1.73% of
the logic cells after the tree and repairs, worst distance 44.9 um, 95th percentile 19.1 um). Its
cells by class, from ``scripts/cell_classes.tcl``: 29,181 logic, 3,871 buffers, 1,272 clock, 994
hold, 612 spares, 2,525 taps and 7 macros, 38,462 in all (37,705 in ``release-5``).

Top
---

The top's spare stage placed 45 groups, two more than in ``spare-trial-1``, since the new slice
views moved its global placement::

    spares: 45 groups (38 on the grid, 7 beside the dense units), 765 cells, 2.19% of 34941 logic cells, 0 points without room

The spare check passed on its global placement (worst distance 27.0 um, 95th percentile 20.5 um).
The tree step added 2,363 hold buffers, and global routing ended without overflow with setup at
+1.1 ps and hold at +5.1 ps after repair::

    Total          4253145       1046962           24.62%             0 /  0 /  0
    final |  0 |   4 | 0 | 0 | 0 | +0.0% | 1.082 | -69643.2 | 0.0 | 0 | u_spine/u_l2_arbiter/l2_req_data\
    final |  0 | 186 | 0 | +0.0% | 5.064 | 0.000 | u_spine/g_port[0].u_ingress/g_entry[2].stored_data[62]$_DFF_P_/D

The top's detailed route started at 02:40, once the slice's final database was written.

End of the run
--------------

The run ended there. The next working session started on a machine without the run's build folder,
so the run could not go on at its commit, and nothing after the top's global route was made. The
release run starts again as ``release-8``, on commit 725fd7b, whose flow, constraints and RTL are
those of d8ec0c0 (the commits between them change the metal-only trial's make targets, the
documents and the run records).

Not run
-------

The top's detailed route, final stage and ECO stage, both sign-offs (with ``--record`` and with
``--release``), flat timing, scan shift, scan inputs, layout, spare, reset and counter wrap checks,
the metal-only trial on the routed top, ``make handoff`` and the pictures. ``runs/signoff.csv`` does
not yet hold ``bench_counted_throughput``, so a sign-off run without ``--record`` fails its record
check until the run's figures are recorded.
