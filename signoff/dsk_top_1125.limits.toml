kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# read and write power scale with the clock: 0.9 mW at 1.0625 GHz
[power.macro_mw]
fakeram_256x64 = 0.96

# 1.125 GHz grade (112.5 Gb/s lanes)
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port delays outside the block stay in time, not in share of the period
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# 16 links of 100-bit words at 1.125 GHz
[[goal]]
figure = "bench_egress_gbps"
min = 1800

[[goal]]
figure = "bench_max_egress_extra_cycles"
max = 6

[[goal]]
figure = "bench_max_lookup_cycles"
max = 4

[[goal]]
figure = "bench_drops"
max = 0

[[goal]]
figure = "bench_late"
max = 0

# the outline of the 1.0625 GHz grade, release 1.2
[[goal]]
figure = "die_area_um2"
max = 76500
