# chu_tile: the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 76000                       # ceiling: twice the planned 38,000 at N = 2

[limits]
ir_drop_pct = 1.0                   # the tile's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Outline frozen at RTL freeze: 229.824 x 121.500 um, the frozen cell area at 68% utilization
[[goal]]
figure = "die_area_um2"
min = 27923.0
max = 27924.5
