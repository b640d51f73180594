ci-4: the landing checks on the new build machine
=================================================

``make ci`` ran on a fresh clone of commit 4c3ca06 with an empty home folder and no build folder, beside
the two levels' ECO stages, and printed ``10 passed, 0 failed`` after 742 s. It covers the top's new
constraints on the scan data ports, whose functional-mode cut path the early check accepts with its
written reason::

    PASS  exceptions   3 of 3 items passed, 93 s
    PASS  constrained  19 of 19 items passed, 93 s
    figures: timed_endpoints=20922 exceptions=7 excepted_endpoints=44 max_delays_ns=11.111

Sign-off's function checks passed at both levels::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  coverage     4 of 4 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 738 s

The new scan input check is not part of CI, because the slice's chains are stitched after the global
placement that CI stops at. It passed on both levels' placed databases of this build and failed, as it
must, on a copy of the placed slice with a gate hung on ``scan_in[0]``::

    FAIL scan inputs: scan_in[0] to scan_case_gate/A (AND2x2_ASAP7_75t_R) is not a scan input

The same command on a fresh clone of commit b1fd4c3, after both levels' sign-off runs, with the scan
data ports' multicycle constraint in the functional mode and the slice views of ``slice-run-4``,
printed ``10 passed, 0 failed`` after 736 s, with nothing else running. Its early top check counted
the new constraint among the timed exceptions::

    PASS  constrained  19 of 19 items passed, 90 s
    PASS  exceptions   3 of 3 items passed, 90 s
    figures: timed_endpoints=20954 exceptions=8 excepted_endpoints=76 max_delays_ns=11.111 multicycles=17
