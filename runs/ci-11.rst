ci-11: the landing checks at release 1.0
=======================================

``make ci`` ran on a fresh clone of commit df2290f with an empty home folder and no build folder,
and printed ``10 passed, 0 failed`` after 385 s. Since ``ci-10`` the top's floorplan and tree step
went back to those of ``top-run-6``, its ECO stage loads the extracted wires ahead of the project's
SDC, and the documents give the release run's figures. CI's floorplan checks passed on the top's
floorplan without the strap columns.
