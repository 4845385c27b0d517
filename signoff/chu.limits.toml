# chu: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 68000                       # ceiling: twice the planned 34,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0      # estimated power of each SRAM

# Core clock, 1.40 GHz in functional mode, 100 MHz scan shift and capture
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Ring clock, 100 MHz and asynchronous in every mode
[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# L1 fill, rays and hits in functional mode
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["ray_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Ring ports, 40% of the ring period in every mode
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# Test ports in every mode, and every port in scan shift and capture
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of the neighbouring partitions
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency of the sustained and uncontended bench runs
[[goal]]
figure = "bench_refined_pairs_per_cycle"
min = 2.66                          # 8N/6 = 2.667 at N = 2, less the steady-state window's ends

[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 160

# Outline frozen at RTL freeze: the 2:1 rectangle of 964.440 x 482.220 um
[[goal]]
figure = "die_area_um2"
min = 465071.5
max = 465073.0
