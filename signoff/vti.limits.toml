# virtual texture indirection unit, one flat level

kind = "block"
kit = "asap7"

# about 50,000 cells planned; ceiling at twice that
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

# stack ends at M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the drop analysis
[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeram7_256x34 = 2.0

# clocks, function mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# quad input from the adjacent shader address unit
[[timing.port]]
name = "qi_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# texture filter in the notch
[[timing.port]]
name = "fo_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# L2 fabric
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

# page streaming engine
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# one quad per cycle on hits, 4.24 G lookups/s
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 4000

[[goal]]
figure = "lookups_g_per_s"
value = "bench_lookups_per_kcycle / period_core_clk_ns / 1000"
min = 4.24

# fixed schedule of the texture pipe
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 11

# outline fixed at RTL freeze: 244.188 x 225.180 um bounding box, the L at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 54980
max = 54990
