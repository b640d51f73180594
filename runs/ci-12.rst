ci-12: the landing checks at release 1.1
=======================================

``make ci`` ran on a fresh clone of commit e71c303 with an empty home folder and no build folder,
and printed ``10 passed, 0 failed`` after 380 s. Since ``ci-11`` the ECO stage moves cells at supply
faults off the strap via stacks, the pending list lost the top's routing and LVS rows, and the
documents give the figures of ``release-5``. CI does not run the ECO stage, so its checks judged
the same RTL, bench and floorplans as in ``ci-11``.

The lock check is not applicable in the clone, which lies outside the project's working tree.
