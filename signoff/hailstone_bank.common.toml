# Bank partition: what both grades share

[files]
synth = "build/synth/hailstone_bank/synth.v"
def = "build/layout/hailstone_bank/final.def"
gds = "build/layout/hailstone_bank/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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
