flat-route-4
============

Flat timing of both levels (``make check-flat-timing``) on the final databases of ``slice-run-8``
and ``top-run-6``, with the extracted parasitics of each and the slice's read once per copy, in
``func`` and ``shift`` at SS and FF. Every driver with a load has parasitics::

    annotation: 2543 drivers without parasitics, 2543 of them without a load; 0 with loads; 0 partially annotated

All four checks pass, and the flat timing target of the hand-over is met for the first time.

.. list-table::
   :header-rows: 1

   * - check
     - ``flat-route-3``
     - ``flat-route-4``
   * - setup at SS, ``func``
     - +2.8 ps
     - +3.8 ps, inside slice 1 (``u_drain/phase_q[0]`` to ``u_queue/replay_token_q[5]``)
   * - setup at SS, ``shift``
     - +5,408.4 ps
     - +5,372.8 ps
   * - hold at FF, ``func``
     - -4.9 ps slice to spine
     - +1.5 ps, slice 2 to spine (``u_queue/evt_overflow`` to ``u_commit_seq/report_overflow[2]``)
   * - hold at FF, ``shift``
     - -0.1 ps slice to spine
     - +1.5 ps, the same path
   * - worst across the boundary, setup at SS
     - +126.7 ps spine to slice, +267.3 ps slice to spine
     - +324.3 ps spine to slice 1, +274.0 ps slice 0 to spine
   * - worst across the boundary, hold at FF
     - +22.8 ps spine to slice, -4.9 ps slice to spine
     - +40.6 ps spine to slice 0, +1.5 ps slice 2 to spine

The top's ECO stage repaired hold with 8 ps of margin against the slices' timing models, and flat
timing, which reads the slices' own netlists, still finds the slice-to-spine paths 6 to 7 ps shorter
than the models give, so 1.5 ps is left. Slice 3 is clocked 45 ps after the spine (``top-run-6``),
which the flat figures include.
