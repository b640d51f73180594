ci-10: the landing checks with the flow's make run serially
==========================================================

``make ci`` ran on a fresh clone of commit 44199fb with an empty home folder and no build folder,
and printed ``10 passed, 0 failed`` after 447 s. Since ``ci-9`` only the Makefile (the pinned thread
counts, the order of the two detailed routers, and ``-j1`` for the flow's own make) and documents
have changed. The run shared the machine with the slice's detailed routing of ``release-2`` (6
threads), which accounts for the longer time.
