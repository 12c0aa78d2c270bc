# Top level with its four bank instances, 1.1 GHz grade
include = ["signoff/hailstone_ct_1100.limits.toml", "signoff/hailstone_ct.common.toml"]
design = "designs/hailstone_ct_1100.json"
patience = 3

[[macro]]
name = "hailstone_bank"
lef = "build/views/hailstone_bank/hailstone_bank.lef"
gds = "build/layout/hailstone_bank/final.gds"
lib = { slow = "build/views/hailstone_bank/hailstone_bank_slow.lib", fast = "build/views/hailstone_bank/hailstone_bank_fast.lib", typical = "build/views/hailstone_bank/hailstone_bank_typical.lib" }
report = "build/signoff/hailstone_bank_1100/report.json"

# scan ports in functional mode, where scan_en is low and the chains carry no data, at half the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

[[mode]]
name = "func"
sdc = ["constraints/hailstone_ct_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/hailstone_ct_shift.sdc"]
vars = { CORE_PERIOD = "909" }

# Targets of release 1.4 at this grade, with the spares aside as at the 1.0 GHz grade
[[goal]]
figure = "placed_cells_without_spares"
value = "placed_cells - 225"
max = 21100

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 137.0
