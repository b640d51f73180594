ci-15: the landing checks on release 2.0's flow
===============================================

``.ci/run`` ran at a lower priority on a fresh clone of commit 3968ec7, with an empty home folder and
no build folder, beside the release run ``release-7`` (the slice's detailed route on 6 threads and
the top's flow on 8). It printed ``12 passed, 0 failed`` after 891 s, against 607 s for ``ci-14``
beside one slice route. The commit differs from ``ci-14``'s by the tie nets' names, the metal-only
trial's targets and configurations, and documents. The clone did not stand beside the lock folder,
so sign-off gave the lock check as not applicable there.
