# Top level with its four bank instances
include = "signoff/hailstone_ct.limits.toml"
design = "designs/hailstone_ct.json"
patience = 3

[files]
synth = "build/synth/hailstone_ct/synth.v"
def = "build/layout/hailstone_ct/final.def"
gds = "build/layout/hailstone_ct/final.gds"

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

[[mode]]
name = "shift"
sdc = ["constraints/hailstone_ct_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# asynchronous inputs and the register handshake
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, released through two-flop synchronizers"

# scan ports in functional mode, where scan_en is low and the chains carry no data
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
