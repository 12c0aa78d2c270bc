# Hailstone-CT bank partition (hailstone_bank): the specification's limits

kind = "block"
kit = "asap7"

# planned size, twice the estimate of 24,000 cells
cells = 48000

[limits]
# 2% of the 3% flat budget falls inside the partition
ir_drop_pct = 2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 3.0 }

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
