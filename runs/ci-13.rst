ci-13: the landing checks with the counter ECO
==============================================

``.ci/run`` ran on a fresh clone of commit 2090b95, with a copy of the lock folder beside it, an
empty home folder and no build folder, at a lower priority beside the ECO stage of ``eco-trial-5`` on
8 threads. It printed ``13 passed, 0 failed`` after 1,403 s, of which the machine's load took a good
share (``ci-12`` took 380 s alone).

The three new checks are the ECO's synthesis on its patched copy (``counters_flow``), its early
constraint checks on that netlist (``counters_early``) and its function checks
(``counters_function``). The last gave lock, design, bench (12 runs), coverage and mutants of
``signoff/lsq_top_counters.toml`` as passing, with ``bench_counted_throughput=2.733`` and
``bench_load_throughput=2.734``. The lock check ran and passed in this clone, since the lock folder
lay beside it.
