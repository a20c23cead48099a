kind = "block"
kit = "ihp-sg13g2"
cells = 62000                 # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 1.6             # 2% at 1.25 times the heavier workload, judged at that workload's own power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5            # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["tck"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# PORTS
[[timing.port]]
name = ["bs_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["se_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_*"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_bins_per_cycle"
min = 1.5

[[goal]]
figure = "bench_init_cycles"
max = 239                     # slice-start initialization under 240 cycles

[[goal]]
figure = "bench_pair_start_max"
max = 6                       # pair start to first bin, at most 6 cycles

[[goal]]
figure = "bench_bist_cycles"
max = 19999                   # full BIST run under 20,000 cycles

# OUTLINE
# Fixed at RTL freeze: die 2,602.56 x 1,735.02 um (1.5:1), 53% utilization over the core.
[[goal]]
figure = "die_area_um2"
min = 4515000
max = 4516000
