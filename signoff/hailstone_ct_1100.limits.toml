# Hailstone-CT top level, 1.1 GHz grade (hailstone_ct_1100): the specification's limits

kind = "block"
kit = "asap7"

# planned size of the top's own logic, twice the estimate of 17,000 cells
cells = 34000

[limits]
# 1% of the 3% flat budget falls above the partitions
ir_drop_pct = 1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# The early branch of core_clk, where the constraints declare it, has core_clk's period and uncertainties.
[[timing.clock]]
name = ["core_clk_early"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = ["core_clk_early"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

# register clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# intake, at the requirement's delays
[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# L1 requests
[[timing.port]]
name = ["l1_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["l1_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained intake rate of the workload run
[[goal]]
figure = "bench_beats_per_cycle"
min = 0.99

# Outline of the 1.0 GHz grade, which the same layout serves: four banks at 54% utilization, the spine,
# the channel and the margins give 255.96 x 210.60 um (53,905 um2, 1.22 wide for 1 tall); one bank row
# pair more in each direction is allowed.
[[goal]]
figure = "die_area_um2"
max = 54450
