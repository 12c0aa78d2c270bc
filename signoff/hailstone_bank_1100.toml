# Bank partition, hardened four times at the top, 1.1 GHz grade
include = ["signoff/hailstone_bank_1100.limits.toml", "signoff/hailstone_bank_1100.budgets.toml", "signoff/hailstone_bank.common.toml"]
design = "designs/hailstone_bank_1100.json"

[[mode]]
name = "func"
sdc = ["constraints/hailstone_bank_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/hailstone_bank_shift.sdc"]
vars = { CORE_PERIOD = "909" }

# Targets of release 1.4 at this grade. The placed cells are counted with the spares aside: 16 islands of
# 15 cells (flow/spare_mix.tcl and the bank's settings), which make check-spares counts in the layout.
[[goal]]
figure = "placed_cells_without_spares"
value = "placed_cells - 240"
max = 25722
