ci-9: the landing checks with the spine's strap columns
=======================================================

``make ci`` ran on a fresh clone of commit 7bd5ca5 with an empty home folder and no build folder,
and printed ``10 passed, 0 failed`` after 357 s. The commit keeps a column around each of the
spine's strap pairs free of cells and changes the rule for the clock pins' delay buffers; CI's
floorplan checks passed on the top's floorplan with the seven new blockages.
