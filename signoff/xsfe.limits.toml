kind = "block"
kit = "ihp-sg13g2"

# twice the planned 105,000 cells, as a ceiling
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.45

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# codestream from the link layer
[[timing.port]]
name = "cs_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# lane ports to the dequantizer
[[timing.port]]
name = "lane_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 30

# scan ports take half the period of their clock, as the ring does at 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 30

# lowest lane's code groups a cycle over the sustained run
[[goal]]
figure = "bench_lane_groups_per_cycle"
min = 0.75

# bank read request to the lane's first code group, without contention
[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 9

# outline frozen with the RTL: die 1849.44 x 2766.96 um (core 1829.28 x 2744.28 um at 62% and 1.5:1)
[[goal]]
figure = "die_area_um2"
max = 5117330
