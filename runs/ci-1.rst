ci-1: the landing checks on a clean checkout
============================================

``make ci`` ran on a fresh clone of commit d9914c3 with an empty home folder and no build folder,
and printed ``10 passed, 0 failed`` after 15 minutes 8 seconds, with the thread counts fixed at 14
in all. The slice was synthesized from that commit's RTL and placed globally at +3.5 ps of worst
setup slack at SS (``slice-ci-1``), and the top level was synthesized and floorplanned on the
committed slice views (``top-ci-1``).

Sign-off's function checks passed at both levels::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 832 s
    figures: bench_load_throughput=2.734 ... bench_hit_latency=7

The early checks (lock, sdc, constrained, exceptions and taps in both modes and at every corner)
gave SIGNOFF PARTIAL with nothing failed at both levels, and the project's floorplan and scan
target script passed every item (slice pins 507 on M4 and M6 of the east edge, 7 macros facing
east in 2 columns with an 8.01 um channel, 8 of 8 chains with 5,623 scan flops; top outline
1.61 to 1, channels 7.85 um, no cell over the monitor box, clk 0.021 um from the spine's middle,
64 of 64 slice scan ports joined). Its bad inputs failed as they must, as did the four-state reset
check's.

The lock check was not applicable in the clone, because the locked limits are not beside it there.

The same command on a fresh clone of commit 8566356, which adds the two directed cases from the
model check, printed ``10 passed, 0 failed`` after 16 minutes 40 seconds.
