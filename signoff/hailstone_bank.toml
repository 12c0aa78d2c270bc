# Bank partition, hardened four times at the top
include = ["signoff/hailstone_bank.limits.toml", "signoff/hailstone_bank.budgets.toml"]
design = "designs/hailstone_bank.json"

[files]
synth = "build/synth/hailstone_bank/synth.v"
def = "build/layout/hailstone_bank/final.def"
gds = "build/layout/hailstone_bank/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hailstone_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hailstone_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare inputs for later metal-only fixes, read by nothing until then and tied low at the top"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare outputs for later metal-only fixes, held low until then and left open at the top"

# Setup floor of release 1.3, which keeps room for a spare gate and its wire in a metal-only fix
[[goal]]
figure = "setup_slack_ns"
min = 0.050
