kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# read and write power scale with the clock: 1.1 mW at 1.0625 GHz
[power.macro_mw]
fakeregfile_64x64 = 1.17

# 1.125 GHz grade (112.5 Gb/s lanes)
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# the outline of the 1.0625 GHz grade
[[goal]]
figure = "die_area_um2"
max = 11250
