ci-2: the landing checks on a clean checkout
============================================

``make ci`` ran on a fresh clone of commit b4249cf with an empty home folder and no build folder,
and printed ``10 passed, 0 failed`` after 902 s, with the thread counts fixed at 14 in all. The
commit carries the scan stitching by clock gate, the paired M9 straps of the top grid, the slice
views written after the slice's clock tree and the strengthened reset case of the bench.

Sign-off's function checks passed at both levels::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 108 s
    PASS  coverage     4 of 4 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 800 s

The early checks gave SIGNOFF PARTIAL with nothing failed at both levels (24,124 timed endpoints in
the slice, 20,954 at the top). The floorplan and scan target script passed every item, with the
slice at 48.2% before the tree, and its bad inputs and the four-state reset check's failed as they
must. The expected growth of the slice's utilisation through the tree was then still the 5 points
of ``slice-trial-1`` and has since been set to the 3.2 points of ``slice-run-2``.

The same command on a fresh clone of commit 49fa127, which adds the ECO stage's SDC fix, the views'
reading order and the measured tree growth, printed ``10 passed, 0 failed`` after 1,163 s, while a
detailed route of the slice ran beside it on 14 threads.
