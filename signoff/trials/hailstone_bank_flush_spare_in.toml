# Trial of the metal-only ECO stage in the bank: the drain queue also flushes while spare_in[1] is high
# (flush_spare_in.patch), made on a copy of the bank's final layout. A trial, not a release. The limits and
# budgets are the bank's.
include = ["signoff/hailstone_bank.limits.toml", "signoff/hailstone_bank.budgets.toml"]
design = "designs/hailstone_bank.json"

# The trial copies its start layout's DEF beside itself.
[frozen]
start = "build/trial/hailstone_bank_flush_spare_in/start.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a fix in metal alone: every cell, fill included, and every pin stay as in the start layout"

[files]
def = "build/trial/hailstone_bank_flush_spare_in/final.def"
gds = "build/trial/hailstone_bank_flush_spare_in/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hailstone_bank_func.sdc"]
# The constraints take the period from the grade. The frozen check does not time the layout, so the
# 1.0 GHz grade's period serves.
vars = { CORE_PERIOD = "1000" }
