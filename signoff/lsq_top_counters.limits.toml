# lsq_top_counters: the top level after the counter ECO, held to the top's own limits
include = "signoff/lsq_top.limits.toml"

# the counters read over AXI4-Lite show the sustained rate of the workload
[[goal]]
figure = "bench_counted_throughput"
min = 2.4

[[goal]]
figure = "cells_added"
max = 2000
