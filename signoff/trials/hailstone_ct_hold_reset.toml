# Trial of the metal-only ECO stage at the top: HOLD resets to 0x20 (hold_reset_0x20.patch), made on a copy
# of the top's final layout. A trial, not a release. The limits are the top's.
include = "signoff/hailstone_ct.limits.toml"
design = "designs/hailstone_ct.json"
patience = 3

# The trial copies its start layout's DEF beside itself.
[frozen]
start = "build/trial/hailstone_ct_hold_reset/start.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a fix in metal alone: every cell, fill included, and every pin stay as in the start layout"

[files]
def = "build/trial/hailstone_ct_hold_reset/final.def"
gds = "build/trial/hailstone_ct_hold_reset/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "hailstone_bank"
lef = "build/views/hailstone_bank/hailstone_bank.lef"
gds = "build/layout/hailstone_bank/final.gds"
lib = { slow = "build/views/hailstone_bank/hailstone_bank_slow.lib", fast = "build/views/hailstone_bank/hailstone_bank_fast.lib", typical = "build/views/hailstone_bank/hailstone_bank_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hailstone_ct_func.sdc"]
# The constraints take the period from the grade. The frozen check does not time the layout, so the
# 1.0 GHz grade's period serves.
vars = { CORE_PERIOD = "1000" }
