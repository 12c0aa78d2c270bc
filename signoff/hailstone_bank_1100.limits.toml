# Hailstone-CT bank partition, 1.1 GHz grade (hailstone_bank_1100): the specification's limits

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

# core clock at the grade's period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of the 1.0 GHz grade, which the same layout serves: the frozen netlist, scan flops counted, at
# 54% of the core gives 107.46 x 97.74 um (10,503 um2); one row pair more in each direction is allowed.
[[goal]]
figure = "die_area_um2"
max = 10620
