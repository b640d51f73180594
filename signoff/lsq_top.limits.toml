# lsq_top: Estella-LSQ top level, the spine and four placed slices
kind = "block"
kit = "asap7"
cells = 28000

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# compute-array ports and block control, spine north edge
[[timing.port]]
name = ["req*", "rsp*", "blk_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# L2 request and fill channels, south edge
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# AXI4-Lite, south edge, on axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# scan outputs carry a functional register in func mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# every port at the 100 MHz shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_load_throughput"
min = 2.4

[[goal]]
figure = "bench_hit_latency"
max = 11

# the rate that software reads from OPERATIONS and CYCLES over AXI4-Lite across the workload
[[goal]]
figure = "bench_counted_throughput"
min = 2.4

# outline of four slices at 53% utilisation beside the spine, about 1.6:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 95000
